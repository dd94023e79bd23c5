source $::env(DCV_SCRIPTS)/../sdc/dcv.func.sdc

# Scan enable is left free in the flow so that hold repair also covers the shift
# paths, which sign-off times in its own shift mode.
unset_case_analysis [get_ports scan_en]

# With scan enable free, it reaches the cfg_clk clock gates' test enables as a
# 1 GHz clk input against the 5 ns cfg_clk, a path that exists only in shift
# mode, where both clocks run at 200 MHz and sign-off times it.
set_false_path -from [get_ports scan_en] -to [get_clocks cfg_clk]

# Scan enable changes only in shift mode, whose 200 MHz clock leaves it 3 ns
# after the tester's 2 ns, and it is held at 0 in functional mode. The flow
# times it against 3 ns from the clock edge, with the port's 400 ps input delay
# and clock latency counted, which is 350 ps inside the shift mode's budget.
# Left without setup here, design repair made its net a chain of some 60
# buffers, 7.2 ns from the port to a tile's clock gate (runs/dcv_route.rst).
set_max_delay 3000 -from [get_ports scan_en]
