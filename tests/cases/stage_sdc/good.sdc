# An excerpt in the form write_sdc gives, with each exception naming pins or ports
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}]\
    -to [list [get_pins {u_regs/u_cfg/u_ack_sync/meta$_DFF_P_/D}]\
           [get_pins {u_regs/u_core/u_request_sync/meta$_DFF_P_/D}]] 1000.0000
set_max_delay\
    -from [get_ports {scan_en}] 3000.0000
set_false_path -hold\
    -from [list [get_pins {u_regs/u_core/read_hold[0]$_SDFF_PP0_/CLK}]\
           [get_pins {u_regs/u_core/read_hold[1]$_SDFF_PP0_/CLK}]]\
    -to [get_clocks {cfg_clk}]
