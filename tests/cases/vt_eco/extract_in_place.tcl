# The threshold-flavour ECO's wire check must fail on a database whose wires
# changed: here the routed database is extracted in place, which is what the
# first run of that stage did before it wrote its database. The script stops
# with the check's error if the count of wire entries moved, and succeeds only if
# it did not (then the check has not been seen to fail, and the test fails).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
proc vt_wire_length {} {
  set total 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      set total [expr { $total + [$wire length] }]
    }
  }
  return $total
}
set wire_before [vt_wire_length]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set wire_after [vt_wire_length]
if { $wire_after != $wire_before } {
  utl::error FLW 952 "VT ECO: the nets' wires changed from $wire_before to $wire_after entries."
}
puts "wire entries unchanged by extraction: $wire_after"
