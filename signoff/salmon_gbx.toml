include = "signoff/salmon_gbx.limits.toml"
design = "design.json"
patience = 8

# cfg_clk is the divide-by-two of the core_clk generator, rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/salmon_gbx/1_synth.v"
odb = "build/salmon_gbx/6_final.odb"
gds = "build/salmon_gbx/6_final.gds"

# The functional mode reads constraints/salmon_gbx_func.sdc alone. The
# flow's final stage, the own checks and the hand-off views also read
# constraints/salmon_gbx_func_final.sdc, which names cells of the shift
# clock stage that the synthesized netlist of the early run lacks; it only
# disables arcs that the case analysis on scan_mode already cuts. On the
# final database of top_route_16 the constrained, exceptions and sdc checks
# passed with and without it.
[[mode]]
name = "func"
sdc = ["constraints/salmon_gbx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/salmon_gbx_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

[[macro]]
name = "module_receiver"
lef = "build/module_receiver/views/module_receiver.lef"
gds = "build/module_receiver/6_final.gds"
lib = { slow = "build/module_receiver/views/module_receiver_slow.lib", typical = "build/module_receiver/views/module_receiver_typical.lib", fast = "build/module_receiver/views/module_receiver_fast.lib" }

# scan ports in the functional mode, and every port in shift, where
# scan_clk runs at 10 ns and the test equipment allows 3 ns each way
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.050]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# AXI4-Lite slave (doc/interface.rst, AXI4-Lite slave)
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every access is answered OKAY (2'b00)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words at byte addresses, so addr[1:0] is ignored"

# clock-domain crossings
[[crossing]]
scheme = "other"
from = ["core_rst_n", "phy0_rst_n", "phy1_rst_n", "phy2_rst_n", "phy3_rst_n"]
to = ["u_receiver_*.core_rst_n", "u_receiver_*.rx_rst_n"]
modes = ["func"]
reason = "each partition releases its resets through reset_sync chains of its own, which its own crossings check covers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "raw resets enter only reset_sync chains, here and inside the partitions"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "phy0_rst_n", "phy1_rst_n", "phy2_rst_n", "phy3_rst_n"]
to = ["u_receiver_*.core_rst_n", "u_receiver_*.rx_rst_n"]
modes = ["shift"]
reason = "each partition releases its resets through reset_sync chains of its own, which its own crossings check covers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "raw resets enter only reset_sync chains, here and inside the partitions"

[[crossing]]
scheme = "other"
from = ["lane_enable"]
to = ["u_receiver_*.lane_enable*"]
reason = "LANE_ENABLE is an asynchronous level from cfg_clk, written at any time and set to all ones by cfg_rst_n; it reaches only the partitions' lane_enable pins, and each partition synchronizes every bit through a sync_cell of its own on its rxclk, which its own crossings check covers as a synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "the func constraints time no setup from the scan inputs, which are loaded only in shift: with scan_en low every scan flop takes D, and make scan-func-check proves on the final netlists that each scan input reaches only scan flop SI pins and partition scan inputs, whose SE and scan_en pins follow scan_en"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in after the floorplan and stitched after global placement"

# bump feed points, written by flow/salmon_gbx/pdn.tcl into build/salmon_gbx/reports/power_sources.toml
[power]
sources.VDD = [["M9", 8.160, 14.960], ["M9", 8.160, 16.560], ["M9", 8.160, 18.160], ["M9", 8.160, 19.760], ["M9", 8.160, 21.360], ["M9", 8.160, 22.960], ["M9", 8.160, 24.560], ["M9", 8.160, 26.160], ["M9", 8.160, 27.760], ["M9", 8.160, 29.360], ["M9", 8.160, 54.960], ["M9", 8.160, 56.560], ["M9", 8.160, 58.160], ["M9", 8.160, 59.760], ["M9", 8.160, 61.360], ["M9", 8.160, 62.960], ["M9", 8.160, 64.560], ["M9", 8.160, 66.160], ["M9", 8.160, 67.760], ["M9", 8.160, 69.360], ["M9", 8.160, 94.960], ["M9", 8.160, 96.560], ["M9", 8.160, 98.160], ["M9", 8.160, 99.760], ["M9", 8.160, 101.360], ["M9", 8.160, 102.960], ["M9", 8.160, 104.560], ["M9", 8.160, 106.160], ["M9", 8.160, 107.760], ["M9", 8.160, 109.360], ["M9", 8.160, 134.960], ["M9", 8.160, 136.560], ["M9", 8.160, 138.160], ["M9", 8.160, 139.760], ["M9", 8.160, 141.360], ["M9", 8.160, 142.960], ["M9", 8.160, 144.560], ["M9", 8.160, 146.160], ["M9", 8.160, 147.760], ["M9", 8.160, 149.360], ["M9", 51.360, 14.960], ["M9", 51.360, 16.560], ["M9", 51.360, 18.160], ["M9", 51.360, 19.760], ["M9", 51.360, 21.360], ["M9", 51.360, 22.960], ["M9", 51.360, 24.560], ["M9", 51.360, 26.160], ["M9", 51.360, 27.760], ["M9", 51.360, 29.360], ["M9", 51.360, 54.960], ["M9", 51.360, 56.560], ["M9", 51.360, 58.160], ["M9", 51.360, 59.760], ["M9", 51.360, 61.360], ["M9", 51.360, 62.960], ["M9", 51.360, 64.560], ["M9", 51.360, 66.160], ["M9", 51.360, 67.760], ["M9", 51.360, 69.360], ["M9", 51.360, 94.960], ["M9", 51.360, 96.560], ["M9", 51.360, 98.160], ["M9", 51.360, 99.760], ["M9", 51.360, 101.360], ["M9", 51.360, 102.960], ["M9", 51.360, 104.560], ["M9", 51.360, 106.160], ["M9", 51.360, 107.760], ["M9", 51.360, 109.360], ["M9", 51.360, 134.960], ["M9", 51.360, 136.560], ["M9", 51.360, 138.160], ["M9", 51.360, 139.760], ["M9", 51.360, 141.360], ["M9", 51.360, 142.960], ["M9", 51.360, 144.560], ["M9", 51.360, 146.160], ["M9", 51.360, 147.760], ["M9", 51.360, 149.360], ["M9", 94.560, 14.960], ["M9", 94.560, 16.560], ["M9", 94.560, 18.160], ["M9", 94.560, 19.760], ["M9", 94.560, 21.360], ["M9", 94.560, 22.960], ["M9", 94.560, 24.560], ["M9", 94.560, 26.160], ["M9", 94.560, 27.760], ["M9", 94.560, 29.360], ["M9", 94.560, 54.960], ["M9", 94.560, 56.560], ["M9", 94.560, 58.160], ["M9", 94.560, 59.760], ["M9", 94.560, 61.360], ["M9", 94.560, 62.960], ["M9", 94.560, 64.560], ["M9", 94.560, 66.160], ["M9", 94.560, 67.760], ["M9", 94.560, 69.360], ["M9", 94.560, 94.960], ["M9", 94.560, 96.560], ["M9", 94.560, 98.160], ["M9", 94.560, 99.760], ["M9", 94.560, 101.360], ["M9", 94.560, 102.960], ["M9", 94.560, 104.560], ["M9", 94.560, 106.160], ["M9", 94.560, 107.760], ["M9", 94.560, 109.360], ["M9", 94.560, 134.960], ["M9", 94.560, 136.560], ["M9", 94.560, 138.160], ["M9", 94.560, 139.760], ["M9", 94.560, 141.360], ["M9", 94.560, 142.960], ["M9", 94.560, 144.560], ["M9", 94.560, 146.160], ["M9", 94.560, 147.760], ["M9", 94.560, 149.360], ["M9", 137.760, 14.960], ["M9", 137.760, 16.560], ["M9", 137.760, 18.160], ["M9", 137.760, 19.760], ["M9", 137.760, 21.360], ["M9", 137.760, 22.960], ["M9", 137.760, 24.560], ["M9", 137.760, 26.160], ["M9", 137.760, 27.760], ["M9", 137.760, 29.360], ["M9", 137.760, 54.960], ["M9", 137.760, 56.560], ["M9", 137.760, 58.160], ["M9", 137.760, 59.760], ["M9", 137.760, 61.360], ["M9", 137.760, 62.960], ["M9", 137.760, 64.560], ["M9", 137.760, 66.160], ["M9", 137.760, 67.760], ["M9", 137.760, 69.360], ["M9", 137.760, 94.960], ["M9", 137.760, 96.560], ["M9", 137.760, 98.160], ["M9", 137.760, 99.760], ["M9", 137.760, 101.360], ["M9", 137.760, 102.960], ["M9", 137.760, 104.560], ["M9", 137.760, 106.160], ["M9", 137.760, 107.760], ["M9", 137.760, 109.360], ["M9", 137.760, 134.960], ["M9", 137.760, 136.560], ["M9", 137.760, 138.160], ["M9", 137.760, 139.760], ["M9", 137.760, 141.360], ["M9", 137.760, 142.960], ["M9", 137.760, 144.560], ["M9", 137.760, 146.160], ["M9", 137.760, 147.760], ["M9", 137.760, 149.360], ["M9", 180.960, 14.960], ["M9", 180.960, 16.560], ["M9", 180.960, 18.160], ["M9", 180.960, 19.760], ["M9", 180.960, 21.360], ["M9", 180.960, 22.960], ["M9", 180.960, 24.560], ["M9", 180.960, 26.160], ["M9", 180.960, 27.760], ["M9", 180.960, 29.360], ["M9", 180.960, 54.960], ["M9", 180.960, 56.560], ["M9", 180.960, 58.160], ["M9", 180.960, 59.760], ["M9", 180.960, 61.360], ["M9", 180.960, 62.960], ["M9", 180.960, 64.560], ["M9", 180.960, 66.160], ["M9", 180.960, 67.760], ["M9", 180.960, 69.360], ["M9", 180.960, 94.960], ["M9", 180.960, 96.560], ["M9", 180.960, 98.160], ["M9", 180.960, 99.760], ["M9", 180.960, 101.360], ["M9", 180.960, 102.960], ["M9", 180.960, 104.560], ["M9", 180.960, 106.160], ["M9", 180.960, 107.760], ["M9", 180.960, 109.360], ["M9", 180.960, 134.960], ["M9", 180.960, 136.560], ["M9", 180.960, 138.160], ["M9", 180.960, 139.760], ["M9", 180.960, 141.360], ["M9", 180.960, 142.960], ["M9", 180.960, 144.560], ["M9", 180.960, 146.160], ["M9", 180.960, 147.760], ["M9", 180.960, 149.360], ["M9", 224.160, 14.960], ["M9", 224.160, 16.560], ["M9", 224.160, 18.160], ["M9", 224.160, 19.760], ["M9", 224.160, 21.360], ["M9", 224.160, 22.960], ["M9", 224.160, 24.560], ["M9", 224.160, 26.160], ["M9", 224.160, 27.760], ["M9", 224.160, 29.360], ["M9", 224.160, 54.960], ["M9", 224.160, 56.560], ["M9", 224.160, 58.160], ["M9", 224.160, 59.760], ["M9", 224.160, 61.360], ["M9", 224.160, 62.960], ["M9", 224.160, 64.560], ["M9", 224.160, 66.160], ["M9", 224.160, 67.760], ["M9", 224.160, 69.360], ["M9", 224.160, 94.960], ["M9", 224.160, 96.560], ["M9", 224.160, 98.160], ["M9", 224.160, 99.760], ["M9", 224.160, 101.360], ["M9", 224.160, 102.960], ["M9", 224.160, 104.560], ["M9", 224.160, 106.160], ["M9", 224.160, 107.760], ["M9", 224.160, 109.360], ["M9", 224.160, 134.960], ["M9", 224.160, 136.560], ["M9", 224.160, 138.160], ["M9", 224.160, 139.760], ["M9", 224.160, 141.360], ["M9", 224.160, 142.960], ["M9", 224.160, 144.560], ["M9", 224.160, 146.160], ["M9", 224.160, 147.760], ["M9", 224.160, 149.360], ["M9", 267.360, 14.960], ["M9", 267.360, 16.560], ["M9", 267.360, 18.160], ["M9", 267.360, 19.760], ["M9", 267.360, 21.360], ["M9", 267.360, 22.960], ["M9", 267.360, 24.560], ["M9", 267.360, 26.160], ["M9", 267.360, 27.760], ["M9", 267.360, 29.360], ["M9", 267.360, 54.960], ["M9", 267.360, 56.560], ["M9", 267.360, 58.160], ["M9", 267.360, 59.760], ["M9", 267.360, 61.360], ["M9", 267.360, 62.960], ["M9", 267.360, 64.560], ["M9", 267.360, 66.160], ["M9", 267.360, 67.760], ["M9", 267.360, 69.360], ["M9", 267.360, 94.960], ["M9", 267.360, 96.560], ["M9", 267.360, 98.160], ["M9", 267.360, 99.760], ["M9", 267.360, 101.360], ["M9", 267.360, 102.960], ["M9", 267.360, 104.560], ["M9", 267.360, 106.160], ["M9", 267.360, 107.760], ["M9", 267.360, 109.360], ["M9", 267.360, 134.960], ["M9", 267.360, 136.560], ["M9", 267.360, 138.160], ["M9", 267.360, 139.760], ["M9", 267.360, 141.360], ["M9", 267.360, 142.960], ["M9", 267.360, 144.560], ["M9", 267.360, 146.160], ["M9", 267.360, 147.760], ["M9", 267.360, 149.360], ["M9", 310.560, 14.960], ["M9", 310.560, 16.560], ["M9", 310.560, 18.160], ["M9", 310.560, 19.760], ["M9", 310.560, 21.360], ["M9", 310.560, 22.960], ["M9", 310.560, 24.560], ["M9", 310.560, 26.160], ["M9", 310.560, 27.760], ["M9", 310.560, 29.360], ["M9", 310.560, 54.960], ["M9", 310.560, 56.560], ["M9", 310.560, 58.160], ["M9", 310.560, 59.760], ["M9", 310.560, 61.360], ["M9", 310.560, 62.960], ["M9", 310.560, 64.560], ["M9", 310.560, 66.160], ["M9", 310.560, 67.760], ["M9", 310.560, 69.360], ["M9", 310.560, 94.960], ["M9", 310.560, 96.560], ["M9", 310.560, 98.160], ["M9", 310.560, 99.760], ["M9", 310.560, 101.360], ["M9", 310.560, 102.960], ["M9", 310.560, 104.560], ["M9", 310.560, 106.160], ["M9", 310.560, 107.760], ["M9", 310.560, 109.360], ["M9", 310.560, 134.960], ["M9", 310.560, 136.560], ["M9", 310.560, 138.160], ["M9", 310.560, 139.760], ["M9", 310.560, 141.360], ["M9", 310.560, 142.960], ["M9", 310.560, 144.560], ["M9", 310.560, 146.160], ["M9", 310.560, 147.760], ["M9", 310.560, 149.360], ["M9", 353.760, 14.960], ["M9", 353.760, 16.560], ["M9", 353.760, 18.160], ["M9", 353.760, 19.760], ["M9", 353.760, 21.360], ["M9", 353.760, 22.960], ["M9", 353.760, 24.560], ["M9", 353.760, 26.160], ["M9", 353.760, 27.760], ["M9", 353.760, 29.360], ["M9", 353.760, 54.960], ["M9", 353.760, 56.560], ["M9", 353.760, 58.160], ["M9", 353.760, 59.760], ["M9", 353.760, 61.360], ["M9", 353.760, 62.960], ["M9", 353.760, 64.560], ["M9", 353.760, 66.160], ["M9", 353.760, 67.760], ["M9", 353.760, 69.360], ["M9", 353.760, 94.960], ["M9", 353.760, 96.560], ["M9", 353.760, 98.160], ["M9", 353.760, 99.760], ["M9", 353.760, 101.360], ["M9", 353.760, 102.960], ["M9", 353.760, 104.560], ["M9", 353.760, 106.160], ["M9", 353.760, 107.760], ["M9", 353.760, 109.360], ["M9", 353.760, 134.960], ["M9", 353.760, 136.560], ["M9", 353.760, 138.160], ["M9", 353.760, 139.760], ["M9", 353.760, 141.360], ["M9", 353.760, 142.960], ["M9", 353.760, 144.560], ["M9", 353.760, 146.160], ["M9", 353.760, 147.760], ["M9", 353.760, 149.360], ["M9", 396.960, 14.960], ["M9", 396.960, 16.560], ["M9", 396.960, 18.160], ["M9", 396.960, 19.760], ["M9", 396.960, 21.360], ["M9", 396.960, 22.960], ["M9", 396.960, 24.560], ["M9", 396.960, 26.160], ["M9", 396.960, 27.760], ["M9", 396.960, 29.360], ["M9", 396.960, 54.960], ["M9", 396.960, 56.560], ["M9", 396.960, 58.160], ["M9", 396.960, 59.760], ["M9", 396.960, 61.360], ["M9", 396.960, 62.960], ["M9", 396.960, 64.560], ["M9", 396.960, 66.160], ["M9", 396.960, 67.760], ["M9", 396.960, 69.360], ["M9", 396.960, 94.960], ["M9", 396.960, 96.560], ["M9", 396.960, 98.160], ["M9", 396.960, 99.760], ["M9", 396.960, 101.360], ["M9", 396.960, 102.960], ["M9", 396.960, 104.560], ["M9", 396.960, 106.160], ["M9", 396.960, 107.760], ["M9", 396.960, 109.360], ["M9", 396.960, 134.960], ["M9", 396.960, 136.560], ["M9", 396.960, 138.160], ["M9", 396.960, 139.760], ["M9", 396.960, 141.360], ["M9", 396.960, 142.960], ["M9", 396.960, 144.560], ["M9", 396.960, 146.160], ["M9", 396.960, 147.760], ["M9", 396.960, 149.360], ["M9", 440.160, 14.960], ["M9", 440.160, 16.560], ["M9", 440.160, 18.160], ["M9", 440.160, 19.760], ["M9", 440.160, 21.360], ["M9", 440.160, 22.960], ["M9", 440.160, 24.560], ["M9", 440.160, 26.160], ["M9", 440.160, 27.760], ["M9", 440.160, 29.360], ["M9", 440.160, 54.960], ["M9", 440.160, 56.560], ["M9", 440.160, 58.160], ["M9", 440.160, 59.760], ["M9", 440.160, 61.360], ["M9", 440.160, 62.960], ["M9", 440.160, 64.560], ["M9", 440.160, 66.160], ["M9", 440.160, 67.760], ["M9", 440.160, 69.360], ["M9", 440.160, 94.960], ["M9", 440.160, 96.560], ["M9", 440.160, 98.160], ["M9", 440.160, 99.760], ["M9", 440.160, 101.360], ["M9", 440.160, 102.960], ["M9", 440.160, 104.560], ["M9", 440.160, 106.160], ["M9", 440.160, 107.760], ["M9", 440.160, 109.360], ["M9", 440.160, 134.960], ["M9", 440.160, 136.560], ["M9", 440.160, 138.160], ["M9", 440.160, 139.760], ["M9", 440.160, 141.360], ["M9", 440.160, 142.960], ["M9", 440.160, 144.560], ["M9", 440.160, 146.160], ["M9", 440.160, 147.760], ["M9", 440.160, 149.360], ["M9", 483.360, 14.960], ["M9", 483.360, 16.560], ["M9", 483.360, 18.160], ["M9", 483.360, 19.760], ["M9", 483.360, 21.360], ["M9", 483.360, 22.960], ["M9", 483.360, 24.560], ["M9", 483.360, 26.160], ["M9", 483.360, 27.760], ["M9", 483.360, 29.360], ["M9", 483.360, 54.960], ["M9", 483.360, 56.560], ["M9", 483.360, 58.160], ["M9", 483.360, 59.760], ["M9", 483.360, 61.360], ["M9", 483.360, 62.960], ["M9", 483.360, 64.560], ["M9", 483.360, 66.160], ["M9", 483.360, 67.760], ["M9", 483.360, 69.360], ["M9", 483.360, 94.960], ["M9", 483.360, 96.560], ["M9", 483.360, 98.160], ["M9", 483.360, 99.760], ["M9", 483.360, 101.360], ["M9", 483.360, 102.960], ["M9", 483.360, 104.560], ["M9", 483.360, 106.160], ["M9", 483.360, 107.760], ["M9", 483.360, 109.360], ["M9", 483.360, 134.960], ["M9", 483.360, 136.560], ["M9", 483.360, 138.160], ["M9", 483.360, 139.760], ["M9", 483.360, 141.360], ["M9", 483.360, 142.960], ["M9", 483.360, 144.560], ["M9", 483.360, 146.160], ["M9", 483.360, 147.760], ["M9", 483.360, 149.360], ["M9", 526.560, 14.960], ["M9", 526.560, 16.560], ["M9", 526.560, 18.160], ["M9", 526.560, 19.760], ["M9", 526.560, 21.360], ["M9", 526.560, 22.960], ["M9", 526.560, 24.560], ["M9", 526.560, 26.160], ["M9", 526.560, 27.760], ["M9", 526.560, 29.360], ["M9", 526.560, 54.960], ["M9", 526.560, 56.560], ["M9", 526.560, 58.160], ["M9", 526.560, 59.760], ["M9", 526.560, 61.360], ["M9", 526.560, 62.960], ["M9", 526.560, 64.560], ["M9", 526.560, 66.160], ["M9", 526.560, 67.760], ["M9", 526.560, 69.360], ["M9", 526.560, 94.960], ["M9", 526.560, 96.560], ["M9", 526.560, 98.160], ["M9", 526.560, 99.760], ["M9", 526.560, 101.360], ["M9", 526.560, 102.960], ["M9", 526.560, 104.560], ["M9", 526.560, 106.160], ["M9", 526.560, 107.760], ["M9", 526.560, 109.360], ["M9", 526.560, 134.960], ["M9", 526.560, 136.560], ["M9", 526.560, 138.160], ["M9", 526.560, 139.760], ["M9", 526.560, 141.360], ["M9", 526.560, 142.960], ["M9", 526.560, 144.560], ["M9", 526.560, 146.160], ["M9", 526.560, 147.760], ["M9", 526.560, 149.360], ["M9", 569.760, 14.960], ["M9", 569.760, 16.560], ["M9", 569.760, 18.160], ["M9", 569.760, 19.760], ["M9", 569.760, 21.360], ["M9", 569.760, 22.960], ["M9", 569.760, 24.560], ["M9", 569.760, 26.160], ["M9", 569.760, 27.760], ["M9", 569.760, 29.360], ["M9", 569.760, 54.960], ["M9", 569.760, 56.560], ["M9", 569.760, 58.160], ["M9", 569.760, 59.760], ["M9", 569.760, 61.360], ["M9", 569.760, 62.960], ["M9", 569.760, 64.560], ["M9", 569.760, 66.160], ["M9", 569.760, 67.760], ["M9", 569.760, 69.360], ["M9", 569.760, 94.960], ["M9", 569.760, 96.560], ["M9", 569.760, 98.160], ["M9", 569.760, 99.760], ["M9", 569.760, 101.360], ["M9", 569.760, 102.960], ["M9", 569.760, 104.560], ["M9", 569.760, 106.160], ["M9", 569.760, 107.760], ["M9", 569.760, 109.360], ["M9", 569.760, 134.960], ["M9", 569.760, 136.560], ["M9", 569.760, 138.160], ["M9", 569.760, 139.760], ["M9", 569.760, 141.360], ["M9", 569.760, 142.960], ["M9", 569.760, 144.560], ["M9", 569.760, 146.160], ["M9", 569.760, 147.760], ["M9", 569.760, 149.360], ["M9", 612.960, 14.960], ["M9", 612.960, 16.560], ["M9", 612.960, 18.160], ["M9", 612.960, 19.760], ["M9", 612.960, 21.360], ["M9", 612.960, 22.960], ["M9", 612.960, 24.560], ["M9", 612.960, 26.160], ["M9", 612.960, 27.760], ["M9", 612.960, 29.360], ["M9", 612.960, 54.960], ["M9", 612.960, 56.560], ["M9", 612.960, 58.160], ["M9", 612.960, 59.760], ["M9", 612.960, 61.360], ["M9", 612.960, 62.960], ["M9", 612.960, 64.560], ["M9", 612.960, 66.160], ["M9", 612.960, 67.760], ["M9", 612.960, 69.360], ["M9", 612.960, 94.960], ["M9", 612.960, 96.560], ["M9", 612.960, 98.160], ["M9", 612.960, 99.760], ["M9", 612.960, 101.360], ["M9", 612.960, 102.960], ["M9", 612.960, 104.560], ["M9", 612.960, 106.160], ["M9", 612.960, 107.760], ["M9", 612.960, 109.360], ["M9", 612.960, 134.960], ["M9", 612.960, 136.560], ["M9", 612.960, 138.160], ["M9", 612.960, 139.760], ["M9", 612.960, 141.360], ["M9", 612.960, 142.960], ["M9", 612.960, 144.560], ["M9", 612.960, 146.160], ["M9", 612.960, 147.760], ["M9", 612.960, 149.360]]
sources.VSS = [["M9", 27.760, 14.960], ["M9", 27.760, 16.560], ["M9", 27.760, 18.160], ["M9", 27.760, 19.760], ["M9", 27.760, 21.360], ["M9", 27.760, 22.960], ["M9", 27.760, 24.560], ["M9", 27.760, 26.160], ["M9", 27.760, 27.760], ["M9", 27.760, 29.360], ["M9", 27.760, 54.960], ["M9", 27.760, 56.560], ["M9", 27.760, 58.160], ["M9", 27.760, 59.760], ["M9", 27.760, 61.360], ["M9", 27.760, 62.960], ["M9", 27.760, 64.560], ["M9", 27.760, 66.160], ["M9", 27.760, 67.760], ["M9", 27.760, 69.360], ["M9", 27.760, 94.960], ["M9", 27.760, 96.560], ["M9", 27.760, 98.160], ["M9", 27.760, 99.760], ["M9", 27.760, 101.360], ["M9", 27.760, 102.960], ["M9", 27.760, 104.560], ["M9", 27.760, 106.160], ["M9", 27.760, 107.760], ["M9", 27.760, 109.360], ["M9", 27.760, 134.960], ["M9", 27.760, 136.560], ["M9", 27.760, 138.160], ["M9", 27.760, 139.760], ["M9", 27.760, 141.360], ["M9", 27.760, 142.960], ["M9", 27.760, 144.560], ["M9", 27.760, 146.160], ["M9", 27.760, 147.760], ["M9", 27.760, 149.360], ["M9", 70.960, 14.960], ["M9", 70.960, 16.560], ["M9", 70.960, 18.160], ["M9", 70.960, 19.760], ["M9", 70.960, 21.360], ["M9", 70.960, 22.960], ["M9", 70.960, 24.560], ["M9", 70.960, 26.160], ["M9", 70.960, 27.760], ["M9", 70.960, 29.360], ["M9", 70.960, 54.960], ["M9", 70.960, 56.560], ["M9", 70.960, 58.160], ["M9", 70.960, 59.760], ["M9", 70.960, 61.360], ["M9", 70.960, 62.960], ["M9", 70.960, 64.560], ["M9", 70.960, 66.160], ["M9", 70.960, 67.760], ["M9", 70.960, 69.360], ["M9", 70.960, 94.960], ["M9", 70.960, 96.560], ["M9", 70.960, 98.160], ["M9", 70.960, 99.760], ["M9", 70.960, 101.360], ["M9", 70.960, 102.960], ["M9", 70.960, 104.560], ["M9", 70.960, 106.160], ["M9", 70.960, 107.760], ["M9", 70.960, 109.360], ["M9", 70.960, 134.960], ["M9", 70.960, 136.560], ["M9", 70.960, 138.160], ["M9", 70.960, 139.760], ["M9", 70.960, 141.360], ["M9", 70.960, 142.960], ["M9", 70.960, 144.560], ["M9", 70.960, 146.160], ["M9", 70.960, 147.760], ["M9", 70.960, 149.360], ["M9", 114.160, 14.960], ["M9", 114.160, 16.560], ["M9", 114.160, 18.160], ["M9", 114.160, 19.760], ["M9", 114.160, 21.360], ["M9", 114.160, 22.960], ["M9", 114.160, 24.560], ["M9", 114.160, 26.160], ["M9", 114.160, 27.760], ["M9", 114.160, 29.360], ["M9", 114.160, 54.960], ["M9", 114.160, 56.560], ["M9", 114.160, 58.160], ["M9", 114.160, 59.760], ["M9", 114.160, 61.360], ["M9", 114.160, 62.960], ["M9", 114.160, 64.560], ["M9", 114.160, 66.160], ["M9", 114.160, 67.760], ["M9", 114.160, 69.360], ["M9", 114.160, 94.960], ["M9", 114.160, 96.560], ["M9", 114.160, 98.160], ["M9", 114.160, 99.760], ["M9", 114.160, 101.360], ["M9", 114.160, 102.960], ["M9", 114.160, 104.560], ["M9", 114.160, 106.160], ["M9", 114.160, 107.760], ["M9", 114.160, 109.360], ["M9", 114.160, 134.960], ["M9", 114.160, 136.560], ["M9", 114.160, 138.160], ["M9", 114.160, 139.760], ["M9", 114.160, 141.360], ["M9", 114.160, 142.960], ["M9", 114.160, 144.560], ["M9", 114.160, 146.160], ["M9", 114.160, 147.760], ["M9", 114.160, 149.360], ["M9", 157.360, 14.960], ["M9", 157.360, 16.560], ["M9", 157.360, 18.160], ["M9", 157.360, 19.760], ["M9", 157.360, 21.360], ["M9", 157.360, 22.960], ["M9", 157.360, 24.560], ["M9", 157.360, 26.160], ["M9", 157.360, 27.760], ["M9", 157.360, 29.360], ["M9", 157.360, 54.960], ["M9", 157.360, 56.560], ["M9", 157.360, 58.160], ["M9", 157.360, 59.760], ["M9", 157.360, 61.360], ["M9", 157.360, 62.960], ["M9", 157.360, 64.560], ["M9", 157.360, 66.160], ["M9", 157.360, 67.760], ["M9", 157.360, 69.360], ["M9", 157.360, 94.960], ["M9", 157.360, 96.560], ["M9", 157.360, 98.160], ["M9", 157.360, 99.760], ["M9", 157.360, 101.360], ["M9", 157.360, 102.960], ["M9", 157.360, 104.560], ["M9", 157.360, 106.160], ["M9", 157.360, 107.760], ["M9", 157.360, 109.360], ["M9", 157.360, 134.960], ["M9", 157.360, 136.560], ["M9", 157.360, 138.160], ["M9", 157.360, 139.760], ["M9", 157.360, 141.360], ["M9", 157.360, 142.960], ["M9", 157.360, 144.560], ["M9", 157.360, 146.160], ["M9", 157.360, 147.760], ["M9", 157.360, 149.360], ["M9", 200.560, 14.960], ["M9", 200.560, 16.560], ["M9", 200.560, 18.160], ["M9", 200.560, 19.760], ["M9", 200.560, 21.360], ["M9", 200.560, 22.960], ["M9", 200.560, 24.560], ["M9", 200.560, 26.160], ["M9", 200.560, 27.760], ["M9", 200.560, 29.360], ["M9", 200.560, 54.960], ["M9", 200.560, 56.560], ["M9", 200.560, 58.160], ["M9", 200.560, 59.760], ["M9", 200.560, 61.360], ["M9", 200.560, 62.960], ["M9", 200.560, 64.560], ["M9", 200.560, 66.160], ["M9", 200.560, 67.760], ["M9", 200.560, 69.360], ["M9", 200.560, 94.960], ["M9", 200.560, 96.560], ["M9", 200.560, 98.160], ["M9", 200.560, 99.760], ["M9", 200.560, 101.360], ["M9", 200.560, 102.960], ["M9", 200.560, 104.560], ["M9", 200.560, 106.160], ["M9", 200.560, 107.760], ["M9", 200.560, 109.360], ["M9", 200.560, 134.960], ["M9", 200.560, 136.560], ["M9", 200.560, 138.160], ["M9", 200.560, 139.760], ["M9", 200.560, 141.360], ["M9", 200.560, 142.960], ["M9", 200.560, 144.560], ["M9", 200.560, 146.160], ["M9", 200.560, 147.760], ["M9", 200.560, 149.360], ["M9", 243.760, 14.960], ["M9", 243.760, 16.560], ["M9", 243.760, 18.160], ["M9", 243.760, 19.760], ["M9", 243.760, 21.360], ["M9", 243.760, 22.960], ["M9", 243.760, 24.560], ["M9", 243.760, 26.160], ["M9", 243.760, 27.760], ["M9", 243.760, 29.360], ["M9", 243.760, 54.960], ["M9", 243.760, 56.560], ["M9", 243.760, 58.160], ["M9", 243.760, 59.760], ["M9", 243.760, 61.360], ["M9", 243.760, 62.960], ["M9", 243.760, 64.560], ["M9", 243.760, 66.160], ["M9", 243.760, 67.760], ["M9", 243.760, 69.360], ["M9", 243.760, 94.960], ["M9", 243.760, 96.560], ["M9", 243.760, 98.160], ["M9", 243.760, 99.760], ["M9", 243.760, 101.360], ["M9", 243.760, 102.960], ["M9", 243.760, 104.560], ["M9", 243.760, 106.160], ["M9", 243.760, 107.760], ["M9", 243.760, 109.360], ["M9", 243.760, 134.960], ["M9", 243.760, 136.560], ["M9", 243.760, 138.160], ["M9", 243.760, 139.760], ["M9", 243.760, 141.360], ["M9", 243.760, 142.960], ["M9", 243.760, 144.560], ["M9", 243.760, 146.160], ["M9", 243.760, 147.760], ["M9", 243.760, 149.360], ["M9", 286.960, 14.960], ["M9", 286.960, 16.560], ["M9", 286.960, 18.160], ["M9", 286.960, 19.760], ["M9", 286.960, 21.360], ["M9", 286.960, 22.960], ["M9", 286.960, 24.560], ["M9", 286.960, 26.160], ["M9", 286.960, 27.760], ["M9", 286.960, 29.360], ["M9", 286.960, 54.960], ["M9", 286.960, 56.560], ["M9", 286.960, 58.160], ["M9", 286.960, 59.760], ["M9", 286.960, 61.360], ["M9", 286.960, 62.960], ["M9", 286.960, 64.560], ["M9", 286.960, 66.160], ["M9", 286.960, 67.760], ["M9", 286.960, 69.360], ["M9", 286.960, 94.960], ["M9", 286.960, 96.560], ["M9", 286.960, 98.160], ["M9", 286.960, 99.760], ["M9", 286.960, 101.360], ["M9", 286.960, 102.960], ["M9", 286.960, 104.560], ["M9", 286.960, 106.160], ["M9", 286.960, 107.760], ["M9", 286.960, 109.360], ["M9", 286.960, 134.960], ["M9", 286.960, 136.560], ["M9", 286.960, 138.160], ["M9", 286.960, 139.760], ["M9", 286.960, 141.360], ["M9", 286.960, 142.960], ["M9", 286.960, 144.560], ["M9", 286.960, 146.160], ["M9", 286.960, 147.760], ["M9", 286.960, 149.360], ["M9", 330.160, 14.960], ["M9", 330.160, 16.560], ["M9", 330.160, 18.160], ["M9", 330.160, 19.760], ["M9", 330.160, 21.360], ["M9", 330.160, 22.960], ["M9", 330.160, 24.560], ["M9", 330.160, 26.160], ["M9", 330.160, 27.760], ["M9", 330.160, 29.360], ["M9", 330.160, 54.960], ["M9", 330.160, 56.560], ["M9", 330.160, 58.160], ["M9", 330.160, 59.760], ["M9", 330.160, 61.360], ["M9", 330.160, 62.960], ["M9", 330.160, 64.560], ["M9", 330.160, 66.160], ["M9", 330.160, 67.760], ["M9", 330.160, 69.360], ["M9", 330.160, 94.960], ["M9", 330.160, 96.560], ["M9", 330.160, 98.160], ["M9", 330.160, 99.760], ["M9", 330.160, 101.360], ["M9", 330.160, 102.960], ["M9", 330.160, 104.560], ["M9", 330.160, 106.160], ["M9", 330.160, 107.760], ["M9", 330.160, 109.360], ["M9", 330.160, 134.960], ["M9", 330.160, 136.560], ["M9", 330.160, 138.160], ["M9", 330.160, 139.760], ["M9", 330.160, 141.360], ["M9", 330.160, 142.960], ["M9", 330.160, 144.560], ["M9", 330.160, 146.160], ["M9", 330.160, 147.760], ["M9", 330.160, 149.360], ["M9", 373.360, 14.960], ["M9", 373.360, 16.560], ["M9", 373.360, 18.160], ["M9", 373.360, 19.760], ["M9", 373.360, 21.360], ["M9", 373.360, 22.960], ["M9", 373.360, 24.560], ["M9", 373.360, 26.160], ["M9", 373.360, 27.760], ["M9", 373.360, 29.360], ["M9", 373.360, 54.960], ["M9", 373.360, 56.560], ["M9", 373.360, 58.160], ["M9", 373.360, 59.760], ["M9", 373.360, 61.360], ["M9", 373.360, 62.960], ["M9", 373.360, 64.560], ["M9", 373.360, 66.160], ["M9", 373.360, 67.760], ["M9", 373.360, 69.360], ["M9", 373.360, 94.960], ["M9", 373.360, 96.560], ["M9", 373.360, 98.160], ["M9", 373.360, 99.760], ["M9", 373.360, 101.360], ["M9", 373.360, 102.960], ["M9", 373.360, 104.560], ["M9", 373.360, 106.160], ["M9", 373.360, 107.760], ["M9", 373.360, 109.360], ["M9", 373.360, 134.960], ["M9", 373.360, 136.560], ["M9", 373.360, 138.160], ["M9", 373.360, 139.760], ["M9", 373.360, 141.360], ["M9", 373.360, 142.960], ["M9", 373.360, 144.560], ["M9", 373.360, 146.160], ["M9", 373.360, 147.760], ["M9", 373.360, 149.360], ["M9", 416.560, 14.960], ["M9", 416.560, 16.560], ["M9", 416.560, 18.160], ["M9", 416.560, 19.760], ["M9", 416.560, 21.360], ["M9", 416.560, 22.960], ["M9", 416.560, 24.560], ["M9", 416.560, 26.160], ["M9", 416.560, 27.760], ["M9", 416.560, 29.360], ["M9", 416.560, 54.960], ["M9", 416.560, 56.560], ["M9", 416.560, 58.160], ["M9", 416.560, 59.760], ["M9", 416.560, 61.360], ["M9", 416.560, 62.960], ["M9", 416.560, 64.560], ["M9", 416.560, 66.160], ["M9", 416.560, 67.760], ["M9", 416.560, 69.360], ["M9", 416.560, 94.960], ["M9", 416.560, 96.560], ["M9", 416.560, 98.160], ["M9", 416.560, 99.760], ["M9", 416.560, 101.360], ["M9", 416.560, 102.960], ["M9", 416.560, 104.560], ["M9", 416.560, 106.160], ["M9", 416.560, 107.760], ["M9", 416.560, 109.360], ["M9", 416.560, 134.960], ["M9", 416.560, 136.560], ["M9", 416.560, 138.160], ["M9", 416.560, 139.760], ["M9", 416.560, 141.360], ["M9", 416.560, 142.960], ["M9", 416.560, 144.560], ["M9", 416.560, 146.160], ["M9", 416.560, 147.760], ["M9", 416.560, 149.360], ["M9", 459.760, 14.960], ["M9", 459.760, 16.560], ["M9", 459.760, 18.160], ["M9", 459.760, 19.760], ["M9", 459.760, 21.360], ["M9", 459.760, 22.960], ["M9", 459.760, 24.560], ["M9", 459.760, 26.160], ["M9", 459.760, 27.760], ["M9", 459.760, 29.360], ["M9", 459.760, 54.960], ["M9", 459.760, 56.560], ["M9", 459.760, 58.160], ["M9", 459.760, 59.760], ["M9", 459.760, 61.360], ["M9", 459.760, 62.960], ["M9", 459.760, 64.560], ["M9", 459.760, 66.160], ["M9", 459.760, 67.760], ["M9", 459.760, 69.360], ["M9", 459.760, 94.960], ["M9", 459.760, 96.560], ["M9", 459.760, 98.160], ["M9", 459.760, 99.760], ["M9", 459.760, 101.360], ["M9", 459.760, 102.960], ["M9", 459.760, 104.560], ["M9", 459.760, 106.160], ["M9", 459.760, 107.760], ["M9", 459.760, 109.360], ["M9", 459.760, 134.960], ["M9", 459.760, 136.560], ["M9", 459.760, 138.160], ["M9", 459.760, 139.760], ["M9", 459.760, 141.360], ["M9", 459.760, 142.960], ["M9", 459.760, 144.560], ["M9", 459.760, 146.160], ["M9", 459.760, 147.760], ["M9", 459.760, 149.360], ["M9", 502.960, 14.960], ["M9", 502.960, 16.560], ["M9", 502.960, 18.160], ["M9", 502.960, 19.760], ["M9", 502.960, 21.360], ["M9", 502.960, 22.960], ["M9", 502.960, 24.560], ["M9", 502.960, 26.160], ["M9", 502.960, 27.760], ["M9", 502.960, 29.360], ["M9", 502.960, 54.960], ["M9", 502.960, 56.560], ["M9", 502.960, 58.160], ["M9", 502.960, 59.760], ["M9", 502.960, 61.360], ["M9", 502.960, 62.960], ["M9", 502.960, 64.560], ["M9", 502.960, 66.160], ["M9", 502.960, 67.760], ["M9", 502.960, 69.360], ["M9", 502.960, 94.960], ["M9", 502.960, 96.560], ["M9", 502.960, 98.160], ["M9", 502.960, 99.760], ["M9", 502.960, 101.360], ["M9", 502.960, 102.960], ["M9", 502.960, 104.560], ["M9", 502.960, 106.160], ["M9", 502.960, 107.760], ["M9", 502.960, 109.360], ["M9", 502.960, 134.960], ["M9", 502.960, 136.560], ["M9", 502.960, 138.160], ["M9", 502.960, 139.760], ["M9", 502.960, 141.360], ["M9", 502.960, 142.960], ["M9", 502.960, 144.560], ["M9", 502.960, 146.160], ["M9", 502.960, 147.760], ["M9", 502.960, 149.360], ["M9", 546.160, 14.960], ["M9", 546.160, 16.560], ["M9", 546.160, 18.160], ["M9", 546.160, 19.760], ["M9", 546.160, 21.360], ["M9", 546.160, 22.960], ["M9", 546.160, 24.560], ["M9", 546.160, 26.160], ["M9", 546.160, 27.760], ["M9", 546.160, 29.360], ["M9", 546.160, 54.960], ["M9", 546.160, 56.560], ["M9", 546.160, 58.160], ["M9", 546.160, 59.760], ["M9", 546.160, 61.360], ["M9", 546.160, 62.960], ["M9", 546.160, 64.560], ["M9", 546.160, 66.160], ["M9", 546.160, 67.760], ["M9", 546.160, 69.360], ["M9", 546.160, 94.960], ["M9", 546.160, 96.560], ["M9", 546.160, 98.160], ["M9", 546.160, 99.760], ["M9", 546.160, 101.360], ["M9", 546.160, 102.960], ["M9", 546.160, 104.560], ["M9", 546.160, 106.160], ["M9", 546.160, 107.760], ["M9", 546.160, 109.360], ["M9", 546.160, 134.960], ["M9", 546.160, 136.560], ["M9", 546.160, 138.160], ["M9", 546.160, 139.760], ["M9", 546.160, 141.360], ["M9", 546.160, 142.960], ["M9", 546.160, 144.560], ["M9", 546.160, 146.160], ["M9", 546.160, 147.760], ["M9", 546.160, 149.360], ["M9", 589.360, 14.960], ["M9", 589.360, 16.560], ["M9", 589.360, 18.160], ["M9", 589.360, 19.760], ["M9", 589.360, 21.360], ["M9", 589.360, 22.960], ["M9", 589.360, 24.560], ["M9", 589.360, 26.160], ["M9", 589.360, 27.760], ["M9", 589.360, 29.360], ["M9", 589.360, 54.960], ["M9", 589.360, 56.560], ["M9", 589.360, 58.160], ["M9", 589.360, 59.760], ["M9", 589.360, 61.360], ["M9", 589.360, 62.960], ["M9", 589.360, 64.560], ["M9", 589.360, 66.160], ["M9", 589.360, 67.760], ["M9", 589.360, 69.360], ["M9", 589.360, 94.960], ["M9", 589.360, 96.560], ["M9", 589.360, 98.160], ["M9", 589.360, 99.760], ["M9", 589.360, 101.360], ["M9", 589.360, 102.960], ["M9", 589.360, 104.560], ["M9", 589.360, 106.160], ["M9", 589.360, 107.760], ["M9", 589.360, 109.360], ["M9", 589.360, 134.960], ["M9", 589.360, 136.560], ["M9", 589.360, 138.160], ["M9", 589.360, 139.760], ["M9", 589.360, 141.360], ["M9", 589.360, 142.960], ["M9", 589.360, 144.560], ["M9", 589.360, 146.160], ["M9", 589.360, 147.760], ["M9", 589.360, 149.360], ["M9", 632.560, 14.960], ["M9", 632.560, 16.560], ["M9", 632.560, 18.160], ["M9", 632.560, 19.760], ["M9", 632.560, 21.360], ["M9", 632.560, 22.960], ["M9", 632.560, 24.560], ["M9", 632.560, 26.160], ["M9", 632.560, 27.760], ["M9", 632.560, 29.360], ["M9", 632.560, 54.960], ["M9", 632.560, 56.560], ["M9", 632.560, 58.160], ["M9", 632.560, 59.760], ["M9", 632.560, 61.360], ["M9", 632.560, 62.960], ["M9", 632.560, 64.560], ["M9", 632.560, 66.160], ["M9", 632.560, 67.760], ["M9", 632.560, 69.360], ["M9", 632.560, 94.960], ["M9", 632.560, 96.560], ["M9", 632.560, 98.160], ["M9", 632.560, 99.760], ["M9", 632.560, 101.360], ["M9", 632.560, 102.960], ["M9", 632.560, 104.560], ["M9", 632.560, 106.160], ["M9", 632.560, 107.760], ["M9", 632.560, 109.360], ["M9", 632.560, 134.960], ["M9", 632.560, 136.560], ["M9", 632.560, 138.160], ["M9", 632.560, 139.760], ["M9", 632.560, 141.360], ["M9", 632.560, 142.960], ["M9", 632.560, 144.560], ["M9", 632.560, 146.160], ["M9", 632.560, 147.760], ["M9", 632.560, 149.360]]
