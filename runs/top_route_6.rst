top_route_6
===========

top_route_5 on the routed views of module_receiver_route_4, with the
read-select strips widened from 5 to 7 um to spread the gates where bank 2's
strip met the overflow. Placement went wrong::

    [INFO RSZ-0034] Found 4510 slew violations.
    [INFO RSZ-0037] Found 3051 long wires.
    [INFO RSZ-0038] Inserted 12386 buffers in 4593 nets.
    timing 3_3_place_dp     setup core_clk     wns  -1032.7 ps  tns  -602726.0 ps  failing  2013 of  17991
    design 3_3_place_dp     cells  50089  flops  6536  buffers 23193  taps 8772  utilization 56.7%

against 243 buffers and +15.2 ps with 5 um strips on the same partition
views. The wider strips leave the flit writers, which share the channels
with them, too little room, and their registers were placed away from their
SRAM pins. The run was stopped at the tree, and the strips are 5 um again
(top_route_7).
