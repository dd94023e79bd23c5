# CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Scan shift: every flop loads from its scan input, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# CLK: SPINE INTERFACE
# The spine registers and wires are those of functional mode, so every port keeps
# the 550 ps budget derived there.
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]

# The data and control inputs come from spine registers over the spine and M6
# wire. In flat timing of release 1.0 the earliest of them reached its tile 24.7
# ps after the tile's reference register at FF (17.6 ps without the clock
# reconvergence credit), so the tile takes 20 ps in both modes (specification,
# tile input budget). Reset and scan keep 0, since they arrive earlier.
set spine_min 20

# reset
set_input_delay {*}$spine -max 550 [get_ports rst_n]
set_input_delay {*}$spine -min 0 [get_ports rst_n]

# control
set_input_delay {*}$spine -max 550 [get_ports {ctrl[*]}]
set_input_delay {*}$spine -min $spine_min [get_ports {ctrl[*]}]

# activations
set_input_delay {*}$spine -max 550 [get_ports {act_data[*]}]
set_input_delay {*}$spine -min $spine_min [get_ports {act_data[*]}]

# weights and requantization parameters
set_input_delay {*}$spine -max 550 [get_ports {wgt_data[*]}]
set_input_delay {*}$spine -min $spine_min [get_ports {wgt_data[*]}]

# skip voxels
set_input_delay {*}$spine -max 550 [get_ports {skip_data[*]}]
set_input_delay {*}$spine -min $spine_min [get_ports {skip_data[*]}]

# results
set_output_delay {*}$spine -max 550 [get_ports {result_data[*]}]
set_output_delay {*}$spine -min 0 [get_ports {result_data[*]}]

# scan
set_input_delay {*}$spine -max 550 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$spine -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$spine -max 550 [get_ports {scan_out[*]}]
set_output_delay {*}$spine -min 0 [get_ports {scan_out[*]}]
