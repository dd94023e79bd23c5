# CLOCK SLEW AT REGISTER CLOCK PINS (sourced by eco.tcl, on parasitics read back)
# Sign-off limits the slew at register clock pins to 60 ps at TT. On the routed
# third run, leaf nets of the spine's tree that run 50 to 80 um along the spine
# (the result path's line clock, the coarse loader's write clock) left their far
# sinks at 61 to 117 ps at TT; at SS the same pins read 4 to 8% more. Each such
# net gets one buffer at the centre of its sinks above DCV_ECO_CLOCK_SLEW (ps,
# at the slow corner), which then drives those sinks alone over a short wire.
# Macro clock pins (the tiles, the SRAMs) are not register pins and are left.

proc clock_slew_pins { limit } {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set slew [get_property -object_type pin $pin slew_max]
    if { $slew > $limit } {
      lappend found [list $pin $slew]
    }
  }
  return $found
}

# The net at the head of a clock net's chain of buffers: the clock gate's or
# the port's net that the tree builder's leaves all come from.
proc clock_slew_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return $net
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return $net
    }
    set net [$input getNet]
  }
  error "clock_slew_root: no root within 64 buffers of [$net getName]"
}

# Slow sinks are grouped by the clock root that their leaf nets share, not by
# leaf net. On the clean build at cbcb351 the tree builder's leaves of the
# result path's line clock left one slow sink on a leaf of its own, 6 um from
# nine slow sinks of another leaf of the same gated clock. It got a buffer of
# its own, whose delay put it 17.6 ps after every other sink of clk and took
# the flat skew to 101.2 ps. Where merge is 1 (the tree stage, before routing)
# a group's sinks on other leaves of the same root are moved onto the leaf
# that holds most of them, and share its buffer. The ECO, on routed wires,
# passes 0 and keeps each group on its own leaf net.
proc clock_slew_repair { limit buffer_cell { merge 0 } } {
  set by_key [dict create]
  set worst 0
  set count_pins 0
  foreach entry [clock_slew_pins $limit] {
    lassign $entry pin slew
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set key [expr { $merge ? [[clock_slew_root $net] getName] : [$net getName] }]
    dict lappend by_key $key [list $pin $net]
    set worst [expr { max($worst, $slew) }]
    incr count_pins
  }
  puts "Clock slew: $count_pins register clock pins on\
    [dict size $by_key] [expr { $merge ? "clock roots" : "nets" }] above $limit ps at the slow corner,\
    worst [format %.1f $worst] ps"
  set count 0
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {key entries} $by_key {
    # Sinks within DCV_CLOCK_SLEW_SPAN um of a group's first sink share its
    # buffer. On the run with the tile at 54%, one buffer at the centre of all
    # of a leaf's slow sinks lay 133 um from one of them, which it then drove
    # at 172.8 ps.
    set groups {}
    foreach entry $entries {
      lassign $entry pin net
      set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
      set x [expr { double([lindex $location 0]) / $micron }]
      set y [expr { double([lindex $location 1]) / $micron }]
      set placed 0
      for { set i 0 } { $i < [llength $groups] } { incr i } {
        lassign [lindex $groups $i] x0 y0 members
        if { abs($x - $x0) + abs($y - $y0) <= $::env(DCV_CLOCK_SLEW_SPAN) } {
          lappend members [list $pin $net $x $y]
          lset groups $i [list $x0 $y0 $members]
          set placed 1
          break
        }
      }
      if { !$placed } {
        lappend groups [list $x $y [list [list $pin $net $x $y]]]
      }
    }
    foreach group $groups {
      set members [lindex $group 2]
      # The leaf that holds most of the group's sinks drives its buffer.
      set on_net [dict create]
      foreach member $members {
        dict incr on_net [[lindex $member 1] getName]
      }
      set leaf ""
      set most 0
      foreach member $members {
        set net [lindex $member 1]
        if { [dict get $on_net [$net getName]] > $most } {
          set most [dict get $on_net [$net getName]]
          set leaf $net
        }
      }
      set xs 0.0
      set ys 0.0
      set group_pins {}
      set moved 0
      foreach member $members {
        lassign $member pin net x y
        if { $net ne $leaf } {
          set iterm [sta::sta_to_db_pin $pin]
          $iterm disconnect
          $iterm connect $leaf
          incr moved
        }
        set xs [expr { $xs + $x }]
        set ys [expr { $ys + $y }]
        lappend group_pins $pin
      }
      # Pins moved in the database leave the parasitics estimate behind them, and
      # insert_buffer then stops with EST-0104, so the estimate is made again.
      if { $moved > 0 } {
        estimate_parasitics -placement
      }
      set x [expr { $xs / [llength $members] }]
      set y [expr { $ys / [llength $members] }]
      set name clock_slew_$count
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$leaf getName]] -load_pins $group_pins \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      puts "Clock slew: $name at ([format %.1f $x], [format %.1f $y]) drives [llength $group_pins] sinks of\
        [$leaf getName] ($moved moved onto it from other leaves of $key)"
      incr count
    }
  }
  return $count
}

proc clock_slew_worst {} {
  set worst 0
  set where ""
  foreach pin [all_registers -clock_pins] {
    if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      continue
    }
    set slew [get_property -object_type pin $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  puts "Clock slew: worst register clock pin [format %.1f $worst] ps at the slow corner, $where"
}
