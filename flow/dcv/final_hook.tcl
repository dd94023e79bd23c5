# AHEAD OF THE FINAL REPORT, which writes the database, netlist and SPEF
source $::env(DCV_SCRIPTS)/names.tcl
source $::env(DCV_SCRIPTS)/layer_rc.tcl

# SUPPLIES OF DONT-TOUCH CELLS
# global_connect passes over dont_touch cells; the final report's own call left
# 193 clock balance buffers of the second top run without supplies. Their
# dont_touch is lifted for the connection and set again.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr open
    }
  }
}
if { $open } {
  utl::error FLW 962 "$open supply pins are on no net after global_connect."
}
puts "Supplies: [llength $held] dont_touch cells connected"
