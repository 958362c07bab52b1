# Functional-mode constraints on cells that the shift clock stage adds
# (flow/salmon_gbx/shift_clock.tcl, stage 6_2_shift). They are read after
# constraints/salmon_gbx_func.sdc on the final database, whose cells they
# name, and never by the stages before 6_2_shift.

# Each partition's rxclk clock_mux takes its scan input from the
# partition's own core_clk branch: scan_share_gate_N, a NOR2 of the inverted
# branch clock (pin A) and the mux select, NOT scan_mode (pin B). With
# scan_mode held at 0 the select is 1 and the gate's output a constant 0,
# so no timing path crosses the gate in this mode. The timer's clock
# network passes constants, though, and took core_clk through the gate as a
# second clock at each partition's rxclk pin (check_setup: register pins
# with multiple clocks). Disabling the clock input's arc removes only that:
# the arc is already cut by the case analysis on scan_mode.
set_disable_timing -from A -to Y [get_cells scan_share_gate_*]
