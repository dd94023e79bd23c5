set block [ord::get_db_block]
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# CONSTRAINTS AGAINST THE BUILT TREE
set ::clock_tree_built 1
read_sdc $::env(DCV_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The clock channel's blockage is lifted for the balance and delay buffers.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
source $::env(DCV_SCRIPTS)/clock_balance.tcl
estimate_parasitics -placement

# SPINE DELAY
# The tile's own tree adds DCV_TILE_INSERTION after its clock pin (the mean over
# its registers at SS). The spine's tap, or else every tile branch, is delayed
# a buffer a round until the spine registers are clocked within half a buffer
# of the tile registers.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set total [expr {$total + [sta::time_sta_ui [$path arrival]]}]
  }
  return [expr {$total / [llength $pins]}]
}

set tile_pins [get_pins g_tile*/clk]
set spine_pins {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend spine_pins $pin
  }
}
set delay_buffer BUFx4f_ASAP7_75t_SL
set spine_tap [$block findInst clock_spine]
lassign [$spine_tap getLocation] tap_x tap_y
set inserted 0
set step 15.0
for {set round 0} {$round < 40} {incr round} {
  sta::worst_slack -max
  set target [expr {[mean_arrival $tile_pins] + $::env(DCV_TILE_INSERTION)}]
  set spine [mean_arrival $spine_pins]
  set gap [expr {$target - $spine}]
  if {$round == 1} {
    set step [expr {max(abs($last_gap - $gap), 1.0)}]
  }
  if {abs($gap) < $step / 2.0} break
  if {$gap > 0} {
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins clock_spine/A] \
      -location [list [ord::dbu_to_microns $tap_x] [expr {[ord::dbu_to_microns $tap_y] - 0.27 * ($inserted + 1)}]] \
      -buffer_name clock_delay_$inserted -net_name clock_delay
  } else {
    # The spine's tree is the deeper, so the tile branches wait instead.
    foreach leaf [get_cells clock_leaf_*] {
      set inst [sta::sta_to_db_inst $leaf]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [get_full_name $leaf]/A] \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 0.27}]] \
        -buffer_name clock_delay_$inserted -net_name clock_delay
      incr inserted
    }
  }
  incr inserted
  set last_gap $gap
  estimate_parasitics -placement
}
utl::info FLW 942 [format "Spine delay: %d buffers, spine registers at %.1f ps against %.1f ps for tile registers (tile pins %.1f ps)" \
  $inserted $spine $target [expr {$target - $::env(DCV_TILE_INSERTION)}]]
# CLOCK SLEW
# Leaf nets that run along the spine leave their far register clock pins above
# sign-off's slew limit (flow/dcv/clock_slew.tcl): each such net gets a buffer at
# the centre of its slow sinks. The placement estimate read 96 ps where the
# routed third run had 120 ps at SS, so the bound here is DCV_CTS_CLOCK_SLEW.
source $::env(DCV_SCRIPTS)/clock_slew.tcl
clock_slew_repair $::env(DCV_CTS_CLOCK_SLEW) BUFx12f_ASAP7_75t_SL 1
estimate_parasitics -placement
clock_slew_worst

detailed_placement
# Supplies first: global_connect passes over a cell that is already dont_touch,
# which left 193 of these buffers without VDD and VSS on the routed top.
global_connect
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement

# ARRIVALS
proc report_arrivals {label pins} {
  set times [lmap pin $pins {
    sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] arrival]
  }]
  utl::info FLW 943 [format "Clock arrival at SS, %s: %d pins, %.1f to %.1f ps, mean %.1f ps" $label \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
sta::worst_slack -max
report_arrivals "tile clock pins" $tile_pins
report_arrivals "spine registers" $spine_pins
report_arrivals "SRAM clock pins" [get_pins g_*u_sram/u_macro/clk]
orfs_write_db $::env(RESULTS_DIR)/4_1_balanced.odb
report_checks -path_delay min -group_path_count 3 -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1

# TIMING REPAIR
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose

# Repair and delay buffers join no supply net until connected.
global_connect
