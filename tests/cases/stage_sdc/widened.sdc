# The same exceptions as good.sdc, written after the flops they name were
# deleted: the emptied ends are left out, so each covers a whole clock
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}] 1000.0000
set_max_delay\
    -from [get_ports {scan_en}] 3000.0000
set_false_path -hold\
    -to [get_clocks {cfg_clk}]
