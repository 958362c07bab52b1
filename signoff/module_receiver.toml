include = "signoff/module_receiver.limits.toml"
design = "designs/module_receiver.json"
patience = 4

# build folder, which -D build=FOLDER moves to a working copy
[vars]
build = "build/module_receiver"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/module_receiver_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/module_receiver_shift.sdc"]

# port budgets of the partition, derived in doc/specification.rst
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rx_data", "rx_valid"]
modes = ["func"]
input_ns = [0.100, 0.350]
against = "pin"

[[timing.port]]
name = ["hf_valid", "hf_data", "hf_second", "hf_lane_error", "status_aligned", "event_realign", "event_overflow"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = ["rx_data", "rx_valid", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["hf_valid", "hf_data", "hf_second", "hf_lane_error", "status_aligned", "event_realign", "event_overflow", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["lane_enable"]
reason = "lane enables come from the configuration clock at the top"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.write_gray", "u_buffer.read_gray"]
reason = "Gray-coded elastic buffer pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.locked", "u_realign_sync.toggle", "u_overflow_sync.toggle"]
reason = "alignment level and event toggles into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_buffer.entries*.even_stored", "u_buffer.entries*.odd_stored", "u_buffer.entries*.second_stored", "u_buffer.entries*.error_stored"]
reason = "buffer entries are read only after the synchronised write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n"]
modes = ["func"]
reason = "raw resets enter only reset_sync chains"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n"]
modes = ["shift"]
reason = "raw resets enter only reset_sync chains"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
