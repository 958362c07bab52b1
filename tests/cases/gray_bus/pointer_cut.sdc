# the read pointer's synchronizer inputs are cut from timing, so the report
# finds no read pointer bus
set_false_path -to [get_pins -hierarchical {*u_read_gray.stage1*/D}]
