# ONE CORNER
# Sign-off reads each mode at each corner in a session of its own, and places
# every budget at the register nearest that corner's mean clock arrival. With
# several corners loaded the helper picks one register for all of them, so each
# corner's constraints are written in a session of their own as well.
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
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The mode's SDC places its port budgets at the mean clock arrival of the
# routed tree, through procedures of the sign-off installation. It is read on
# the final database with its parasitics and written out again, so that each
# budget names its reference register pin in plain SDC.
#
# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, so with the scan enable held on its port the gated registers would be
# unclocked and the budgets would count from the ungated registers alone.
# While the shift mode is read, the held value goes instead to the SE pins of
# the scan flops and to the tiles' scan enable pins, as in the flat timing
# check, and the written constraints hold it there.
set ::clock_tree_built 1
rename ::set_case_analysis ::handoff_set_case_analysis
proc ::set_case_analysis {value objects} {
  if {$value eq "1" && [llength $objects] == 1 && [get_full_name [lindex $objects 0]] eq "scan_en"} {
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
    set tiles [get_cells -hierarchical -filter "ref_name == dcv_tile"]
    if {[llength $scan_flops] == 0 || [llength $tiles] == 0} {
      utl::error FLW 981 "No scan flops or tiles to hold the scan enable on."
    }
    set pins [concat [get_pins -of_objects $scan_flops -filter "name == SE"] \
                [get_pins -of_objects $tiles -filter "name == scan_en"]]
    ::handoff_set_case_analysis 1 $pins
    puts "Scan enable held at [llength $pins] pins: SE of [llength $scan_flops] scan flops and scan_en of [llength $tiles] tiles"
    return
  }
  ::handoff_set_case_analysis $value $objects
}
read_sdc $::env(VIEW_SDC)
rename ::set_case_analysis {}
rename ::handoff_set_case_analysis ::set_case_analysis
write_sdc -no_timestamp $::env(VIEW_OUT)
