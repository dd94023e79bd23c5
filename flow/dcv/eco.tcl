# ECO ON THE ROUTED TOP
# Register clock pins above the clock slew bound get a buffer of their own
# (flow/dcv/clock_slew.tcl), setup and hold are repaired on the routed database
# with extracted parasitics, and the nets whose pins were added, resized or
# moved are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# The final stage's names (flow/dcv/names.tcl) are given here already, so the
# extracted parasitics name every net as this database does: a cloned clock
# gate's nets named with a '/' had none in the ECO session, whose worst-slack
# figure then read -1,246.3 ps on the clean run (runs/dcv_route.rst).
source $::env(DCV_SCRIPTS)/names.tcl

# Extracted parasitics, written and read back as the final report does:
# extracted in place they left the slow corner at +175 ps of setup slack.
proc eco_parasitics { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
# Parasitics from a session of their own (flow/dcv/extract.tcl): extraction in
# place changes the wires of a database that is then written.
read_spef $::env(RESULTS_DIR)/5_4_before.spef

# The constraints are read after the parasitics, as sign-off reads them: the
# port budgets count from the register whose clock arrival is nearest the mean,
# which the parasitics move.
set ::clock_tree_built 1
read_sdc $::env(DCV_SDC)
source $::env(DCV_SCRIPTS)/clock_slew.tcl

# STATE BEFORE THE REPAIR
proc eco_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
  }
  return $state
}
proc eco_report {} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  clock_slew_worst
}
eco_report

# REPAIR
# No buffer is removed, no gate cloned and no pin swapped, since these change
# nets whose cells keep their masters and places, by which the changed nets are
# found below. The state is taken once the fill is out.
remove_fillers
set before [eco_state]
global_route -start_incremental
clock_slew_repair $::env(DCV_ECO_CLOCK_SLEW) BUFx12f_ASAP7_75t_SL
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(DCV_ECO_HOLD_MARGIN) -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose

# Only new and resized cells move in the legalization.
set changed {}
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on a cell that is new, resized or moved lose their wires.
set nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
foreach removed [dict keys $before] {
  if { [[ord::get_db_block] findInst $removed] eq "NULL" } {
    utl::error FLW 951 "The ECO removed $removed, whose nets it does not reroute."
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed] cells new or resized, [dict size $nets] nets rerouted"
# The detailed wires already fill some global-route tiles beyond the capacity
# that the global router plans with (its layer adjustment), so the incremental
# route reports congestion where the detailed router has found room; it stopped
# the first full ECO run with GRT-0116. The route goes on, the congestion is
# written to a report, and the detailed router's violation count judges it.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

# FILL, DETAILED ROUTE AND SUPPLIES
# Fill goes in ahead of the router, as in the flow (flow/scripts/fill.tcl).
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets after the ECO."
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# STATE AFTER THE REPAIR, once the database is written
eco_parasitics $::env(RESULTS_DIR)/5_4_eco_after.spef
eco_report

