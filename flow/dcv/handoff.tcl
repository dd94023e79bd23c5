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
read_sdc $sdc
read_spef $::env(VIEW_SPEF)

# TIMING MODEL
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dcv_$corner -cell_name dcv $::env(VIEW_DIR)/dcv_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/dcv.lef
}
