# An exception written with an option and no objects after its pins were deleted
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_max_delay -ignore_clock_latency\
    -from \
    -to [get_clocks {clk}] 1000.0000
set_max_delay\
    -from [get_ports {scan_en}] 3000.0000
