# LIBRARIES
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}

# NETLISTS
# The tile's own netlist takes the place of its abstract, so every tile is
# analysed cell by cell with the activity of its own instance.
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design dcv

set tiles [get_cells -filter "ref_name == dcv_tile" *]
if { [llength $tiles] != 16 } {
  error "expected 16 dcv_tile instances, found [llength $tiles]"
}

# PARASITICS
if { $::env(POWER_TOP_SPEF) != "" } {
  read_spef $::env(POWER_TOP_SPEF)
  set ::clock_tree_built 1
}
if { $::env(POWER_TILE_SPEF) != "" } {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
  }
}
report_parasitic_annotation

# CONSTRAINTS
read_sdc $::env(POWER_SDC)

# ANNOTATION POINTS OF THE TOP
# The top's register outputs, clock gate outputs, SRAM read data and input
# ports carry the RTL run's activity. Each point is keyed by its RTL name, in
# which the netlist's hierarchy divider and escapes are replaced by dots. The
# tiles' cells take the activity of their own gate-level runs instead.
proc rtl_name { object } {
  return [string map {\\ "" / .} [get_full_name $object]]
}

set tile_names {}
foreach tile $tiles {
  dict set tile_names [get_full_name $tile] 1
}
proc in_tile { cell } {
  return [dict exists $::tile_names [lindex [split [get_full_name $cell] /] 0]]
}

set points {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  if { [in_tile $cell] } {
    continue
  }
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
  lappend points [list clock_gate [rtl_name $cell].GCLK $pin 0]
}
set srams {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
  dict incr srams [get_property $cell ref_name]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    lappend points [list sram [rtl_name $cell].[get_property $pin lib_pin_name] $pin 0]
  }
}
set flops 0
foreach cell [all_registers -edge_triggered -cells] {
  set master [get_property $cell ref_name]
  if { [string match fakeram* $master] || [in_tile $cell] } {
    continue
  }
  incr flops
  regsub {\$_[A-Za-z0-9_]+$} [rtl_name $cell] "" register
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set inverted [expr { [get_property $pin lib_pin_name] == "QN" }]
    lappend points [list flop $register $pin $inverted]
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [all_inputs] {
  if { [lsearch -exact $clock_ports [get_full_name $port]] < 0 } {
    lappend points [list port [rtl_name $port] $port 0]
  }
}
puts "FLOPS $flops"

# TILE NETS
# In a zero-delay run a cell pin has the activity of its net, so the connected
# leaf pins of each tile are gathered under the tile's own name of their net,
# escapes removed, as the tile's gate-level run names it.
foreach cell [get_cells -hierarchical *] {
  set tile [lindex [split [get_full_name $cell] /] 0]
  if { [dict exists $tile_names $tile] && [get_full_name $cell] != $tile } {
    lappend tile_cells($tile) $cell
  }
}
set tile_pins {}
foreach tile $tiles {
  set name [get_full_name $tile]
  set first [string length $name/]
  set count 0
  foreach pin [get_pins -of_objects $tile_cells($name)] {
    if { [get_property $pin direction] == "internal" || [$pin is_pwr_gnd] || [$pin net] == "NULL" } {
      continue
    }
    set net [string map {\\ ""} [string range [get_full_name [$pin net]] $first end]]
    lappend tile_net_pins($name,$net) $pin
    incr count
  }
  dict set tile_pins $name $count
}
unset tile_cells

dict for {master count} $srams {
  puts "SRAM $master $count"
}

# RUNS
set scene [sta::cmd_scene]
set per_second [sta::time_ui_sta 1.0]
foreach {run activity_file tile_folder} $::env(POWER_RUNS) {
  array unset activity
  set stream [open $activity_file]
  while { [gets $stream line] >= 0 } {
    lassign $line name density duty
    set activity($name) [list $density $duty]
  }
  close $stream

  array unset annotated
  set missed_list [open $::env(POWER_WORK)/$run.missed w]
  foreach point $points {
    lassign $point kind name object inverted
    dict incr totals($run) $kind
    if { ![info exists activity($name)] } {
      puts $missed_list "$kind $name"
      if { $kind == "port" } {
        unset_power_activity -input_ports $object
      } else {
        unset_power_activity -pins $object
      }
      continue
    }
    lassign $activity($name) density duty
    if { $inverted } {
      set duty [expr { 1.0 - $duty }]
    }
    set density [expr { $density * $per_second }]
    if { $kind == "port" } {
      set_power_activity -input_ports $object -density $density -duty $duty
    } else {
      set_power_activity -pins $object -density $density -duty $duty
    }
    dict incr annotated($run) $kind
  }
  close $missed_list
  foreach kind {flop clock_gate sram port} {
    set count 0
    if { [info exists annotated($run)] && [dict exists $annotated($run) $kind] } {
      set count [dict get $annotated($run) $kind]
    }
    puts "ANNOTATED $run $kind $count [dict get $totals($run) $kind]"
  }

  # Every net of the 16 tiles, from their gate-level runs. Each tile net
  # appears once in its file, so the pins set add up to the tile's count
  # only when none is left out.
  foreach tile $tiles {
    set name [get_full_name $tile]
    regexp {\[(\d+)\]} $name -> tile_number
    set stream [open $tile_folder/tile$tile_number.activity]
    set pins_set 0
    while { [gets $stream line] >= 0 } {
      lassign $line net density duty
      if { [info exists tile_net_pins($name,$net)] } {
        foreach pin $tile_net_pins($name,$net) {
          sta::set_power_pin_activity $pin $density $duty
          incr pins_set
        }
      }
    }
    close $stream
    puts "TILE PINS $run $name $pins_set [dict get $tile_pins $name]"
  }

  # Groups in W: internal, switching, leakage and total
  set design [sta::design_power $scene]
  puts "POWER $run total [lrange $design 0 3]"
  puts "POWER $run macro [lrange $design 16 19]"
  set tile_power {0 0 0 0}
  foreach tile $tiles {
    set power [sta::instance_power $tile $scene]
    puts "POWER $run [get_full_name $tile] $power"
    set tile_power [lmap sum $tile_power part $power { expr { $sum + $part } }]
  }
  puts "POWER $run tiles $tile_power"
}
puts "POWER DONE"
