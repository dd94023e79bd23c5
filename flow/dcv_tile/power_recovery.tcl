source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# WIRES
# A cell's flavours share size, pins and obstructions, so no wire may move,
# and the summed wire length of all nets is compared before the database is
# written.
proc recovery_wire_length {} {
  set total 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      set total [expr { $total + [$wire length] }]
    }
  }
  return $total
}
set wire_before [recovery_wire_length]

# Parasitics come from a session of their own, since extraction in place
# changes the database's wires. The flow's constraints are read after them,
# since the port budgets count from the mean clock arrival, which the
# parasitics move. Note that with both corners in one session the budgets take
# the register nearest the mean at both, not at each, so this session's slacks
# differ by a few ps from the stage reports, which time one corner at a time.
read_spef $::env(RESULTS_DIR)/5_4_before.spef
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

# OUTPUT LOADS
# The tile's constraints load every output with 4 fF, but the top's wires on
# them are longer: in the release 1.1 recording build up to 24.5 fF on
# result_data and 5.7 fF on scan_out. A scan output's buffer also drives the
# functional logic behind its chain's last flop, so a path inside the tile can
# carry the top's load. Timed at 4 fF, the recovery slowed such a path in the
# recording build until flat timing at SS read -2.9 ps on it, where the tile
# alone read +10.0 ps (runs/record_11.rst). The recovery therefore times every
# output at a load that bounds the top's wires.
set_load $::env(TILE_POWER_PORT_LOAD) [all_outputs]

# LEAKAGE OF EACH CELL AT THE SLOW CORNER
# The kit gives leakage by state only, one entry for each supply pin, so a
# cell's figure is the mean over its states, which ranks the swaps.
set leakage [dict create]
foreach lib $::env(SLOW_LIB_FILES) {
  set text [exec zcat -f $lib | grep -E {^\s*cell\s*\(|^\s*value\s*:}]
  set cell ""
  foreach line [split $text "\n"] {
    if { [regexp {cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name] } {
      set cell $name
      dict set leakage $cell 0.0
      set entries($cell) 0
    } elseif { $cell ne "" && [regexp {value\s*:\s*([-0-9.eE+]+)} $line -> value] } {
      dict set leakage $cell [expr { [dict get $leakage $cell] + $value }]
      incr entries($cell)
    }
  }
}
dict for {cell total} $leakage {
  if { $entries($cell) > 0 } {
    dict set leakage $cell [expr { 2.0 * $total / $entries($cell) }]
  } else {
    dict unset leakage $cell
  }
}

# Leakage under the timer's default activity, which compares two states of
# this session but is not the power method's figure.
proc recovery_leakage_mw {} {
  set scene [sta::find_scene slow]
  set total 0.0
  foreach inst [get_cells *] {
    set total [expr { $total + [lindex [sta::instance_power $inst $scene] 2] }]
  }
  return [expr { $total * 1e3 }]
}

proc recovery_worst { delay } {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq {} || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq {} } {
    utl::error FLW 961 "Power recovery: no timing path for $delay delay."
  }
  return $worst
}

proc recovery_report { label } {
  puts [format "POWER RECOVERY %s: worst setup %.1f ps, worst hold %.1f ps, leakage at the slow corner %.4f mW" \
    $label [recovery_worst max] [recovery_worst min] [recovery_leakage_mw]]
}

# MARGINS
# A swap must leave TILE_POWER_SETUP_MARGIN of setup at every pin of the cell,
# and the tile's worst hold must not fall below what it was.
set setup_margin $::env(TILE_POWER_SETUP_MARGIN)
set setup_before [recovery_worst max]
set hold_floor [recovery_worst min]
recovery_report "before"
set slew_limit [expr { 320.0 * (100.0 - $::env(SLEW_MARGIN)) / 100.0 }]

# CANDIDATES
# A cell is left where any of its pins carries a clock, which takes out the
# tree's buffers, the clock gates and every register, so the tree's insertion
# delays and every register's clock pin stay as built.
proc recovery_candidates {} {
  global leakage
  set candidates {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if { ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavour] } {
      continue
    }
    set target ${base}[expr { $flavour eq "SL" ? "L" : "R" }]
    if { ![dict exists $leakage $master] || ![dict exists $leakage $target]
         || [[ord::get_db] findMaster $target] eq "NULL" } {
      continue
    }
    set clocked 0
    foreach pin [get_pins -of_objects $inst] {
      if { [sta::is_clock $pin] } {
        set clocked 1
        break
      }
    }
    if { $clocked } {
      continue
    }
    set saved [expr { [dict get $leakage $master] - [dict get $leakage $target] }]
    if { $saved > 0 } {
      lappend candidates [list $saved $inst $master $target]
    }
  }
  return [lsort -real -decreasing -index 0 $candidates]
}

proc recovery_pin_slack { inst side } {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin [expr { $side eq "max" ? "slack_max" : "slack_min" }]]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc recovery_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      set pin [sta::find_pin $name]
      if { $pin eq "NULL" || $pin eq "" } {
        utl::error FLW 963 "Power recovery: slew check names $name, which is no pin"
      }
      lappend pins $pin
    }
  }
  return $pins
}

# The pin check misses a cell whose changed input load slows a path that does
# not pass through it, or whose weaker drive slows its net past the slew
# limit. Those paths and nets are searched after the round, and the round's
# cells on their nets go back.
proc recovery_undo { swapped } {
  global setup_margin hold_floor
  set nets [dict create]
  # Each search frees the paths of the last, so each is read in full first.
  foreach {delay limit} [list max $setup_margin min [expr { $hold_floor - 0.05 }]] {
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 1000 -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        if { [$pin is_top_level_port] } {
          continue
        }
        foreach net [get_nets -quiet -of_objects $pin] {
          dict set nets [get_full_name $net] $net
        }
      }
    }
  }
  foreach pin [recovery_slew_pins] {
    if { [$pin is_top_level_port] } {
      # The timer gives a port no net of its own: take the port's net from
      # the database (an output loaded with TILE_POWER_PORT_LOAD can be listed).
      set net [sta::find_net [[[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet] getName]]
      if { $net eq "NULL" || $net eq "" } {
        utl::error FLW 965 "Power recovery: the slew check names port [get_full_name $pin], whose net the timer does not find"
      }
      dict set nets [get_full_name $net] $net
      continue
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      dict set nets [get_full_name $net] $net
    }
  }
  set undone 0
  dict for {name net} $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      set inst [get_full_name [$pin instance]]
      if { [dict exists $swapped $inst] } {
        lassign [dict get $swapped $inst] handle master
        replace_cell $handle $master
        dict unset swapped $inst
        incr undone
      }
    }
  }
  return [list $undone $swapped]
}

# ROUNDS
# A swap checked on its own costs an incremental timing update, about 0.2 s on
# this tile, so cells with TILE_POWER_BATCH_SLACK more than the margin at every
# pin are swapped in batches, each followed by the path and slew search. Cells
# nearer the margin are swapped and checked one at a time.
set batch_slack [expr { $setup_margin + $::env(TILE_POWER_BATCH_SLACK) }]
set batch_size 2000
set_max_transition $slew_limit [current_design]
set slew_before [llength [recovery_slew_pins]]
set total 0
for { set round 0 } { $round < $::env(TILE_POWER_ROUNDS) } { incr round } {
  set roomy {}
  set tight {}
  foreach candidate [recovery_candidates] {
    set slack [recovery_pin_slack [lindex $candidate 1] max]
    if { $slack >= $batch_slack } {
      lappend roomy $candidate
    } elseif { $slack >= $setup_margin } {
      lappend tight $candidate
    }
  }
  set kept 0
  set undone 0
  for { set first 0 } { $first < [llength $roomy] } { incr first $batch_size } {
    set swapped [dict create]
    foreach candidate [lrange $roomy $first [expr { $first + $batch_size - 1 }]] {
      lassign $candidate saved inst master target
      replace_cell $inst $target
      dict set swapped [get_full_name $inst] [list $inst $master]
    }
    for { set pass 0 } { $pass < 20 } { incr pass } {
      lassign [recovery_undo $swapped] count swapped
      incr undone $count
      if { $count == 0 } {
        break
      }
    }
    incr kept [dict size $swapped]
  }
  set swapped [dict create]
  foreach candidate $tight {
    lassign $candidate saved inst master target
    if { [recovery_pin_slack $inst max] < $setup_margin } {
      continue
    }
    replace_cell $inst $target
    if { [recovery_pin_slack $inst max] < $setup_margin || [recovery_pin_slack $inst min] < $hold_floor } {
      replace_cell $inst $master
      continue
    }
    dict set swapped [get_full_name $inst] [list $inst $master]
  }
  for { set pass 0 } { $pass < 20 } { incr pass } {
    lassign [recovery_undo $swapped] count swapped
    incr undone $count
    if { $count == 0 } {
      break
    }
  }
  incr kept [dict size $swapped]
  puts "POWER RECOVERY round $round: [llength $roomy] cells swapped in batches, [llength $tight] one at a time,\
    $kept kept one flavour slower, $undone taken back after the path and slew search"
  incr total $kept
  if { $kept == 0 } {
    break
  }
}
set slew_after [llength [recovery_slew_pins]]
set_max_transition 1e6 [current_design]
puts "POWER RECOVERY slew: $slew_after pins above [format %.0f $slew_limit] ps, $slew_before before"

recovery_report "after $total swaps"
set setup_after [recovery_worst max]
set hold_after [recovery_worst min]
if { $setup_after < min($setup_margin, $setup_before) - 0.05 || $hold_after < $hold_floor - 0.05 } {
  utl::error FLW 964 [format "Power recovery: worst setup %.1f ps and hold %.1f ps, from %.1f and %.1f ps." \
    $setup_after $hold_after $setup_before $hold_floor]
}
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

set wire_after [recovery_wire_length]
if { $wire_after != $wire_before } {
  utl::error FLW 962 "Power recovery: the nets' wires changed from $wire_before to $wire_after."
}
puts "POWER RECOVERY: wires unchanged, length $wire_after"
orfs_write_db $::env(RESULTS_DIR)/5_4_power.odb
