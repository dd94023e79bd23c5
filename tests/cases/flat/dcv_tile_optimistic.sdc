# CLOCK
create_clock -name clk -period 400 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# CLK
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]

# About 10 ps more than the top's launch flop gives d at SS.
set spine_min 90
set_input_delay {*}$spine -max 200 [get_ports d]
set_input_delay {*}$spine -min $spine_min [get_ports d]
set_output_delay {*}$spine -max 100 [get_ports q]
set_output_delay {*}$spine -min 0 [get_ports q]
