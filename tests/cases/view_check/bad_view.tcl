set corner $::env(VIEW_CORNER)
set way $::env(BAD_WAY)
set libraries [dict create slow SLOW_LIB_FILES fast FAST_LIB_FILES]
foreach lib $::env([dict get $libraries $corner]) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
source [file join [file dirname [file normalize [info script]]] .. .. .. scripts view_check_margins.tcl]
view_margins::read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# TIMING MODEL
set_clock_latency -source 0 [all_clocks]
set view_file $::env(VIEW_DIR)/dcv_tile_$corner.lib
write_timing_model -library_name dcv_tile_$corner -cell_name dcv_tile $view_file
lassign [view_margins::kit_slews $::env([dict get $libraries $corner])] sharp_edge slew_limit

# BAD VALUES
# BAD_WAY old keeps the writer's values, at an ideal edge and without the
# derates, as the release's views were written. BAD_WAY edge takes hold and
# the early clock-to-output at a 270 ps edge.
set_input_delay 0 -clock clk [view_margins::data_inputs]
if {$way eq "edge"} {
  view_margins::patch_liberty $view_file [view_margins::measure 270 $slew_limit]
} elseif {$way ne "old"} {
  error "unknown way $way"
}
view_margins::limit_input_slews $view_file $slew_limit
puts "Bad view ($way) in $view_file"
