# Constraints with no timing exception at all
create_clock -name clk -period 1000.0000 [get_ports {clk}]
