# ONE CORNER
# Each view is written in a session of its own, because with several corners
# loaded every view takes the slow corner's clock to output.
set corner $::env(VIEW_CORNER)
set libraries [dict create slow SLOW_LIB_FILES typical TC_NLDM_LIB_FILES fast FAST_LIB_FILES]
foreach lib $::env([dict get $libraries $corner]) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
source [file join [file dirname [file normalize [info script]]] .. .. scripts view_check_margins.tcl]
view_margins::read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# TIMING MODEL
# The model counts from the tile's clock pin, so no source latency goes in.
set_clock_latency -source 0 [all_clocks]
set view_file $::env(VIEW_DIR)/dcv_tile_$corner.lib
write_timing_model -library_name dcv_tile_$corner -cell_name dcv_tile $view_file

# SLEW RANGE
# The view covers the kit's tables, from their first slew index (the sharp
# edge) to the least max_transition of the corner's cell libraries (the slow
# edge), which is 5 to 320 ps in each of the kit's corners.
lassign [view_margins::kit_slews $::env([dict get $libraries $corner])] sharp_edge slew_limit

# CHECKS AND CLOCK TO OUTPUT
# write_timing_model measures at an ideal edge and sets the derates aside,
# while every input of the tile has a slew-sensitive hold buffer behind it. Each
# check and clock-to-output arc is measured again at the end of the slew range
# where it is worst, with the derates on the checks, and written in place of
# the writer's value. The outputs are measured at each load of the writer's
# tables and with none, because some of their drivers reach the pins over long
# wires (scan_out[1]), whose delay the writer's table does not follow.
set_input_delay 0 -clock clk [view_margins::data_inputs]
set loads [concat 0 [view_margins::output_loads $view_file]]
set measured [view_margins::measure $sharp_edge $slew_limit $loads $::env(VIEW_SPEF)]
set written [view_margins::patch_liberty $view_file $measured]
puts "Checks and clock-to-output values measured from $sharp_edge to $slew_limit ps: $written written into the $corner view"

# INPUT SLEW LIMIT
set inputs [view_margins::limit_input_slews $view_file $slew_limit]
puts "Input slew limit $slew_limit ps on $inputs input pins and buses of the $corner view"

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/dcv_tile.lef
}
