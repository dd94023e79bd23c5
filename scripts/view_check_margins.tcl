namespace eval view_margins {
  variable derates {}
  variable loads {}
}

# Reads constraints and keeps every derate command, so that the nominal
# clock-to-output delays can be measured with the derates taken off and put
# back afterwards, and the external load of each output.
proc view_margins::read_sdc {path} {
  variable derates
  variable loads
  set derates {}
  set loads {}
  rename ::set_timing_derate ::view_margins::set_timing_derate_real
  rename ::set_load ::view_margins::set_load_real
  proc ::set_timing_derate {args} {
    lappend ::view_margins::derates $args
    uplevel 1 [list ::view_margins::set_timing_derate_real {*}$args]
  }
  proc ::set_load {args} {
    uplevel 1 [list ::view_margins::set_load_real {*}$args]
    foreach port [get_ports -quiet [lindex $args end]] {
      dict set ::view_margins::loads [get_name $port] [lindex $args end-1]
    }
  }
  set status [catch {uplevel #0 [list read_sdc $path]} message]
  rename ::set_timing_derate {}
  rename ::set_load {}
  rename ::view_margins::set_timing_derate_real ::set_timing_derate
  rename ::view_margins::set_load_real ::set_load
  if {$status} {
    error $message
  }
  if {![llength $derates]} {
    error "$path sets no timing derate"
  }
}

proc view_margins::external_load {port} {
  variable loads
  if {[dict exists $loads $port]} {
    return [dict get $loads $port]
  }
  return 0
}

# The slew range of the kit's cell libraries: the first index of their delay
# tables (the sharp edge) and their least max_transition (the slow edge).
proc view_margins::kit_slews {libraries} {
  set sharp {}
  set slow {}
  foreach library $libraries {
    set text [exec zcat -f $library]
    foreach {match value} [regexp -all -inline {max_transition\s*:\s*([0-9.]+)} $text] {
      if {$slow eq {} || $value < $slow} {
        set slow $value
      }
    }
    foreach {match value} [regexp -all -inline {variable_1\s*:\s*input_net_transition\s*;\s*variable_2\s*:\s*total_output_net_capacitance\s*;\s*index_1\s*\(\s*"\s*([0-9.]+)} $text] {
      if {$sharp eq {} || $value < $sharp} {
        set sharp $value
      }
    }
  }
  if {$sharp eq {} || $slow eq {}} {
    error "no delay table index or max_transition in [join $libraries {, }]"
  }
  return [list $sharp $slow]
}

proc view_margins::time_ui {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc view_margins::clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_name $source]
    }
  }
  return [lsort -unique $ports]
}

proc view_margins::data_inputs {} {
  set clocks [clock_ports]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni $clocks} {
      lappend inputs $port
    }
  }
  return $inputs
}

proc view_margins::set_slews {clock_slew data_slew} {
  foreach name [clock_ports] {
    set_input_transition $clock_slew [get_ports $name]
  }
  set_input_transition $data_slew [data_inputs]
}

# The worst margin of each input edge against each capturing clock edge,
# defined as write_timing_model defines it: the data delay from the pin, less
# the capture clock's delay, plus the check's own margin (setup), or the
# capture clock's delay less the data delay plus the check's margin (hold).
# Paths bounded by set_max_delay carry no clock check and are left out.
proc view_margins::input_margins {min_max} {
  set margins {}
  set check [dict get {max setup min hold} $min_max]
  foreach port [data_inputs] {
    set name [get_name $port]
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -path_delay $min_max \
        -group_path_count 50 -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_unconstrained] || [$end is_path_delay] || [$end is_output_delay]} {
          continue
        }
        set clock_edge [$end target_clk_edge]
        if {$clock_edge eq "NULL" || $clock_edge eq ""} {
          continue
        }
        set path [$end path]
        set delay [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
        set clock_delay [$end target_clk_delay]
        if {$min_max eq "max"} {
          set margin [expr {$delay - $clock_delay + [$end margin]}]
        } else {
          set margin [expr {$clock_delay - $delay + [$end margin]}]
        }
        set clock [get_name [lindex [get_property [$end target_clk] sources] 0]]
        set clock_edge [dict get {^ rise v fall} [$clock_edge transition]]
        set key [list $name $clock $clock_edge $check $edge]
        set margin [time_ui $margin]
        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
          dict set margins $key $margin
        }
      }
    }
  }
  return $margins
}

# The latest (max) or earliest (min) arrival at each output, counted from the
# edge of the clock that launched it. Paths that start at a data input are
# left out, since they belong to combinational arcs.
proc view_margins::output_arrivals {min_max} {
  set arrivals {}
  set inputs [lmap port [data_inputs] {get_name $port}]
  set timing [dict get {max late min early} $min_max]
  sta::find_timing_cmd 1
  foreach port [all_outputs] {
    set name [get_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[get_full_name [[$path start_path] pin]] in $inputs} {
          continue
        }
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
          continue
        }
        set clock_object [sta::find_clock $clock]
        if {$clock_object eq "NULL" || $clock_object eq ""} {
          continue
        }
        set source [get_name [lindex [get_property $clock_object sources] 0]]
        set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set arrival [time_ui [expr {[$path arrival] - [$clock_object time $clock_edge]}]]
        set key [list $name $source $clock_edge $timing $edge]
        if {![dict exists $arrivals $key]
            || ($min_max eq "max" && $arrival > [dict get $arrivals $key])
            || ($min_max eq "min" && $arrival < [dict get $arrivals $key])} {
          dict set arrivals $key $arrival
        }
      }
      $paths finish
    }
  }
  return $arrivals
}

# The slew at each output in the same state, for the keys of its arrivals
proc view_margins::output_slews {arrivals min_max} {
  set slews {}
  dict for {key value} $arrivals {
    set edge [lindex $key 4]
    dict set slews $key [get_property [get_ports [lindex $key 0]] slew_${min_max}_$edge]
  }
  return $slews
}

# MEASURE
# Setup and the late clock-to-output are taken at the slow edge, hold and the
# early clock-to-output at the sharp one, each where it is worst: the data at
# one end of the range and the capturing or launching clock at the other.
# Checks carry the derates, since the integrating level never derates a check.
# Clock-to-output delays are measured without them, because the integrating
# level derates the view's arcs as it derates any cell's.
#
# With a list of loads, the outputs are measured at each of them instead of
# at the constraints' load, with the parasitics read again after each change,
# since the timer keeps the nets' reduced models from the load before.
proc view_margins::measure {sharp slow {sweep {}} {parasitics {}}} {
  variable derates
  variable loads
  set result [dict create outputs {} slews {}]
  if {![llength $sweep]} {
    set sweep [list {}]
  }

  unset_timing_derate
  foreach load $sweep {
    if {$load ne ""} {
      set_load $load [all_outputs]
      read_spef $parasitics
    }
    foreach {clock_slew min_max} [list $slow max $sharp min] {
      set_slews $clock_slew $clock_slew
      set arrivals [output_arrivals $min_max]
      set slews [output_slews $arrivals $min_max]
      foreach part {outputs slews} values [list $arrivals $slews] {
        dict for {key value} $values {
          dict set result $part [list {*}$key $load] $value
        }
      }
    }
  }
  if {[lindex $sweep 0] ne ""} {
    dict for {port value} $loads {
      set_load $value [get_ports $port]
    }
    read_spef $parasitics
  }
  foreach command $derates {
    set_timing_derate {*}$command
  }

  set_slews $sharp $slow
  dict set result checks [input_margins max]
  set_slews $slow $sharp
  dict set result checks [dict merge [dict get $result checks] [input_margins min]]
  return $result
}

# LIBERTY
proc view_margins::interpolate {axis values load} {
  set count [llength $axis]
  if {$count == 1} {
    return [lindex $values 0]
  }
  set index 0
  while {$index < $count - 2 && $load > [lindex $axis [expr {$index + 1}]]} {
    incr index
  }
  set x0 [lindex $axis $index]
  set x1 [lindex $axis [expr {$index + 1}]]
  set y0 [lindex $values $index]
  set y1 [lindex $values [expr {$index + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc view_margins::numbers {line} {
  regexp {"([^"]*)"} $line -> text
  return [lmap value [split $text ,] {string trim $value}]
}

proc view_margins::format_numbers {values} {
  return [join [lmap value $values {format %.5f $value}] ,]
}

# The writer's clock-to-output group, copied once for the late and once for
# the early arrival; a timer takes the later arc for setup and the earlier for
# hold. OpenSTA keeps only one of two arcs with the same pins, role and
# condition, so the early copy gets an SDF condition of its own, which changes
# no timing.
#
# Measured at each load of the tables, the late copy takes the arrivals and
# slews at that load and the early copy those with no load outside the pin,
# because a lumped load at the pin makes a driver behind a long wire later
# than it is (18 ps on the tile's scan_out[1] at FF). Measured at the
# constraints' load alone, a table is moved along its axis by the pin's own
# capacitance, since the writer indexes by the driver's whole load and a timer
# by the load outside the pin, and its delays are shifted to the arrival.
proc view_margins::edge_groups {group pin load related measured} {
  set result {}
  set external [external_load $pin]
  foreach timing {late early} {
    set copy {}
    set table ""
    foreach line $group {
      if {$timing eq "early" && [regexp {^(\s*)timing_type\s*:} $line -> indent]} {
        lappend copy $line "${indent}min_delay_arc : true;" "${indent}sdf_cond : \"early\";"
        continue
      }
      if {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
        set table outputs
      } elseif {[regexp {^\s*(rise|fall)_transition\(} $line -> edge]} {
        set table slews
      }
      if {$table ne "" && [regexp {^\s*index_1\(} $line]} {
        set axis [numbers $line]
      }
      if {$table ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
        set values [dict get $measured $table]
        set key [list $pin $related rise $timing $edge]
        if {[dict exists $values [list {*}$key {}]]} {
          set written [numbers $line]
          set moved [lmap index $axis {interpolate $axis $written [expr {$index + $load}]}]
          if {$table eq "outputs"} {
            set shift [expr {[dict get $values [list {*}$key {}]] - [interpolate $axis $written [expr {$external + $load}]]}]
            set moved [lmap value $moved {expr {$value + $shift}}]
          }
        } else {
          set moved {}
          foreach index $axis {
            if {$timing eq "early"} {
              set index 0
            }
            if {![dict exists $values [list {*}$key $index]]} {
              error "no $timing $edge value measured at $pin from $related at $index fF"
            }
            lappend moved [dict get $values [list {*}$key $index]]
          }
        }
        set line "${indent}values(\"[format_numbers $moved]\");"
        set table ""
      }
      lappend copy $line
    }
    lappend result {*}$copy
  }
  return $result
}

# The loads of a written model's clock-to-output tables
proc view_margins::output_loads {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set loads {}
  foreach {match axis} [regexp -all -inline {index_1\s*\("([^"]*)"\)} $text] {
    lappend loads {*}[lmap value [split $axis ,] {string trim $value}]
  }
  return [lsort -unique -real $loads]
}

# Rewrites the checks and clock-to-output arcs of a model written by
# write_timing_model with the measured values. A check keeps the larger of the
# writer's and the measured value. Returns the number of values written.
proc view_margins::patch_liberty {path measured} {
  set checks [dict get $measured checks]
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream

  set output {}
  set pin ""
  set load 0
  set group {}
  set depth 0
  set written 0
  set used {}
  foreach line $lines {
    if {$depth > 0} {
      lappend group $line
      incr depth [expr {[string length $line] - [string length [string map {"\{" ""} $line]]}]
      incr depth [expr {[string length [string map {"\}" ""} $line]] - [string length $line]}]
      if {$depth > 0} {
        continue
      }
      set related ""
      set type ""
      foreach item $group {
        regexp {related_pin\s*:\s*"([^"]+)"} $item -> related
        regexp {timing_type\s*:\s*(\w+)\s*;} $item -> type
      }
      if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check clock_edge]} {
        set clock_edge [dict get {rising rise falling fall} $clock_edge]
        set edge ""
        set patched {}
        foreach item $group {
          if {[regexp {^\s*(rise|fall)_constraint\(} $item -> edge]} {
          } elseif {$edge ne "" && [regexp {^(\s*)values\(} $item -> indent]} {
            set key [list $pin $related $clock_edge $check $edge]
            if {[dict exists $checks $key]} {
              set value [tcl::mathfunc::max [lindex [numbers $item] 0] [dict get $checks $key]]
              set item "${indent}values(\"[format_numbers [list $value]]\");"
              dict set used $key 1
              incr written
            }
            set edge ""
          }
          lappend patched $item
        }
        lappend output {*}$patched
      } elseif {$type eq "rising_edge"} {
        lappend output {*}[edge_groups $group $pin $load $related $measured]
        incr written 4
      } elseif {$type eq "falling_edge"} {
        error "$pin has a falling-edge clock-to-output arc, which the model patch does not handle"
      } else {
        lappend output {*}$group
      }
      set group {}
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set load 0
    }
    regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> load
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    lappend output $line
  }

  dict for {key value} $checks {
    if {![dict exists $used $key]} {
      error "the model has no [lindex $key 3] check on [lindex $key 0] against [lindex $key 1] that the measurement found ($value)"
    }
  }
  set stream [open $path w]
  puts -nonewline $stream [join $output "\n"]
  close $stream
  return $written
}

# Every input pin and bus of the model takes the slow end of the range it was
# measured over as its max_transition, which the writer leaves out, so that
# the integrating level's repair and sign-off hold the pins to it.
proc view_margins::limit_input_slews {path limit} {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set inputs 0
  set output {}
  foreach line $lines {
    lappend output $line
    if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
      lappend output "${indent}max_transition : $limit;"
      incr inputs
    }
  }
  if {$inputs == 0} {
    error "$path has no input pin"
  }
  set stream [open $path w]
  puts -nonewline $stream [join $output "\n"]
  close $stream
  return $inputs
}
