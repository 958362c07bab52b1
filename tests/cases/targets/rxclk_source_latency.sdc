# 200 ps of source latency ahead of the partition pin puts the rxclk
# insertion past 350 ps
set_clock_latency -source 200 [get_clocks rxclk]
