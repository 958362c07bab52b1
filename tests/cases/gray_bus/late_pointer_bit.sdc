# the register of write pointer bit 2 is made five times slower, which puts
# that bit about 270 ps behind the others at its synchronizer (the factor
# also draws a warning, which fails the constraints line as well)
set_timing_derate -late 5.0 -cell_delay [get_cells -hierarchical {*u_buffer.write_gray[2]*}]
