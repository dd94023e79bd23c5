# ONE CORNER
# Each view is written in a session of its own, because with several corners
# loaded every view takes the slow corner's clock to output.
set corner $::env(VIEW_CORNER)
set libraries [dict create slow SLOW_LIB_FILES typical TC_NLDM_LIB_FILES fast FAST_LIB_FILES]
foreach lib $::env([dict get $libraries $corner]) {
  read_liberty $lib
}
if {$corner eq "typical"} {
  foreach lib [list {*}$::env(DCV_SRAM_LIBS) $::env(DCV_TILE_VIEWS)/dcv_tile_typical.lib] {
    read_liberty $lib
  }
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1

# CONSTRAINTS
# The model would count the input driving cell into every arc (25 ps), so the
# functional SDC is read without it; the integrating level drives the pins with
# its own cells.
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] "\n"]
close $source
set sdc $::env(VIEW_DIR)/dcv.views_$corner.sdc
set filtered [open $sdc w]
puts $filtered [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $filtered
source [file join [file dirname [file normalize [info script]]] .. .. scripts view_check_margins.tcl]
view_margins::read_sdc $sdc
read_spef $::env(VIEW_SPEF)

# TIMING MODEL
set_clock_latency -source 0 [all_clocks]
set model $::env(VIEW_DIR)/dcv_$corner.lib
write_timing_model -library_name dcv_$corner -cell_name dcv $model

# CHECKS AND CLOCK TO OUTPUT
# The writer's values come from an ideal edge without the derates. Each check
# and clock-to-output arc is measured again over the kit's slew range, at the
# end where it is worst and with the derates on the checks, and written in
# place of the writer's value. The port budgets' input delays stay, since each
# margin counts from the port. The writer times the outputs without their
# external load and the timer keeps the nets' reduced models from that run,
# which the restored load does not reach, so the parasitics are read again
# first.
read_spef $::env(VIEW_SPEF)
set kit [lsearch -all -inline -glob $::env([dict get $libraries $corner]) */asap7sc7p5t_*]
lassign [view_margins::kit_slews $kit] sharp_edge slew_limit
set measured [view_margins::measure $sharp_edge $slew_limit]
set written [view_margins::patch_liberty $model $measured]
set inputs [view_margins::limit_input_slews $model $slew_limit]
puts "Block model ($corner): $written values measured from $sharp_edge to $slew_limit ps, slew limit on $inputs input pins and buses"

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/dcv.lef
}
