set flat_scripts [file dirname [file normalize [info script]]]
set flat_start [clock seconds]

proc cannot_run {message} {
  puts "FLAT CANNOT RUN: $message"
  exit 2
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    cannot_run "$name is not set"
  }
  return $default
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    cannot_run "cannot read $path"
  }
  return $path
}

# Reading commands fail on an error and on any warning they print, since
# OpenSTA only warns about a net, pin or module that it cannot find.
proc load_step {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} result]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    cannot_run "[lindex $args 0] stops with: $result"
  }
  if {[regexp -line {^(Warning|Error).*$} $log line]} {
    cannot_run "[lindex $args 0] reports: $line"
  }
  return $result
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::flat_start}] s"
}

proc has_loads {pin} {
  set found 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

# The cell libraries come first so that the session takes their ps and fF.
# The SRAMs have only a typical view, which is read at both corners.
proc read_libraries {corner} {
  if {![dict exists {slow SS fast FF} $corner]} {
    cannot_run "unknown corner $corner"
  }
  set library_dir [file join [setting FLOW_HOME] platforms asap7 lib NLDM]
  set tag [dict get {slow SS fast FF} $corner]
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    lappend libraries \
      asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  lappend libraries fakeram_256x128.lib fakeram_256x64.lib
  # Timing groups from output ports in the kit's views, reviewed
  suppress_msg 1212
  foreach library $libraries {
    load_step read_liberty [readable [file join $library_dir $library]]
  }
  if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6
      || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
    cannot_run "the session units are not ps and fF"
  }
}

# The mode's constraints propagate the clocks only once the tree is built.
# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1. A scan enable held at 1 therefore goes to the scan flops' own SE pins
# while the constraints are read, so that the port budgets' reference
# register (at_mean_arrival) is chosen among gated registers too, as
# sign-off chooses it. Read with the enable on the port, the shift mode took
# an ungated cfg_clk register 47 ps before the gated ones and showed hold
# misses on the register port that sign-off does not.
proc read_constraints {path} {
  set ::clock_tree_built 1
  rename ::set_case_analysis ::flat_set_case_analysis
  proc ::set_case_analysis {value objects} {
    set scan_enable [get_ports -quiet scan_en]
    if {$value eq "1" && [llength $scan_enable] && [llength $objects] == 1
        && [get_full_name [lindex $objects 0]] eq "scan_en"} {
      set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
      ::flat_set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
      puts "Scan enable held at the SE pins of [llength $scan_flops] scan flops"
      return
    }
    ::flat_set_case_analysis $value $objects
  }

  # Sign-off opens the top with the tiles and SRAMs as macros, which
  # at_mean_arrival leaves out of its mean. Here they are netlists and Liberty
  # cells, so while the constraints are read the register search returns the
  # top's own registers only. With the tile flops in the mean, the port budgets
  # of release 1.0 counted from a tile flop 8 ps (FF) to 23 ps (SS) earlier
  # than sign-off's reference.
  rename ::sta::all_registers ::sta::flat_all_registers
  proc ::sta::all_registers {args} {
    set found [flat_all_registers {*}$args]
    if {"-clock_pins" ni $args} {
      return $found
    }
    set own {}
    foreach pin $found {
      set instance [$pin instance]
      if {[$instance parent] eq [sta::top_instance]
          && ![get_property [$instance liberty_cell] is_memory]} {
        lappend own $pin
      }
    }
    set ::flat_mean_registers [list [llength $own] [llength $found]]
    return $own
  }

  set status [catch {load_step read_sdc $path} message]
  rename ::set_case_analysis {}
  rename ::flat_set_case_analysis ::set_case_analysis
  rename ::sta::all_registers {}
  rename ::sta::flat_all_registers ::sta::all_registers
  if {$status} {
    return -code error $message
  }
  if {[info exists ::flat_mean_registers]} {
    lassign $::flat_mean_registers own all
    puts "Port budgets count from the mean over $own of $all register clock pins, the top's own"
  }
}

proc load_flat_design {corner mode} {
  global flat_scripts top tiles

  # INPUTS
  set top [setting FLAT_TOP dcv]
  set tiles {}
  for {set index 0} {$index < 16} {incr index} {
    lappend tiles "g_tile\[$index\].u_tile"
  }
  set tiles [setting FLAT_TILES $tiles]
  set dcv_netlist [readable [setting FLAT_DCV_V]]
  set tile_netlist [readable [setting FLAT_TILE_V]]
  set dcv_parasitics [setting FLAT_DCV_SPEF]
  if {$dcv_parasitics ne "none"} {
    readable $dcv_parasitics
  }
  set tile_parasitics [readable [setting FLAT_TILE_SPEF]]
  set constraints [readable [setting FLAT_SDC \
    [file normalize [file join $flat_scripts .. flow sdc $top.$mode.sdc]]]]
  puts "Flat $top, corner $corner, mode $mode"
  puts "  top netlist      $dcv_netlist"
  puts "  top parasitics   $dcv_parasitics"
  puts "  tile netlist     $tile_netlist"
  puts "  tile parasitics  $tile_parasitics"
  puts "  constraints      $constraints"

  read_libraries $corner

  # NETLISTS
  load_step read_verilog $dcv_netlist
  load_step read_verilog $tile_netlist
  if {![load_step link_design -no_black_boxes $top]} {
    cannot_run "$top does not link"
  }
  foreach tile $tiles {
    set instance [sta::find_instance $tile]
    if {$instance eq "NULL" || $instance eq ""} {
      cannot_run "no tile instance $tile"
    }
    if {[$instance is_leaf]} {
      cannot_run "$tile is linked to a library cell, not to the tile netlist"
    }
  }
  puts "Linked [sta::network_leaf_instance_count] cells, [llength $tiles] tiles ([elapsed])"

  # PARASITICS
  # The top is read first. A tile net that reaches a tile pin is merged into
  # the top net's network, whereas the top's own read replaces any network
  # that a net already has. For the same reason the networks are not reduced
  # while they are read.
  if {$dcv_parasitics ne "none"} {
    load_step read_spef $dcv_parasitics
  } else {
    puts "No top parasitics: top nets are timed without wires"
  }
  foreach tile $tiles {
    load_step read_spef -path $tile $tile_parasitics
  }
  puts "Parasitics read ([elapsed])"

  # ANNOTATION
  # Drivers without a load (dummy clock loads, unused input ports) carry no
  # parasitics and are left out. Without top parasitics only the tiles are
  # checked.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set tile_prefixes [lmap tile $tiles {
    string cat [string map {\[ \\[ \] \\] / \\/} $tile] /
  }]
  set section ""
  set missing {}
  set partial {}
  set top_missing 0
  foreach line [split [string trimright $annotation "\n"] "\n"] {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
      set section missing
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
      set section partial
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
      lappend partial $name
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
      continue
    } elseif {$section eq "missing" && [regexp {^ (\S+)$} $line -> name]} {
      set in_tile 0
      foreach prefix $tile_prefixes {
        if {[string first $prefix $name] == 0} {
          set in_tile 1
        }
      }
      if {$dcv_parasitics eq "none" && !$in_tile} {
        incr top_missing
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        cannot_run "the annotation report names an unknown pin $name"
      }
      if {[has_loads $pin]} {
        lappend missing $name
      }
    } else {
      cannot_run "unexpected annotation report line: $line"
    }
  }
  if {$section ne "partial"} {
    cannot_run "the annotation report is incomplete"
  }
  if {[llength $missing]} {
    cannot_run "[llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
  }
  if {$dcv_parasitics ne "none" && [llength $partial]} {
    cannot_run "[llength $partial] drivers with part of their loads unannotated, first [lindex $partial 0]"
  }
  if {$dcv_parasitics eq "none"} {
    puts "Annotation: every loaded tile driver; $top_missing top drivers and [llength $partial] partly annotated nets without top wires ([elapsed])"
  } else {
    puts "Annotation: every loaded driver ([elapsed])"
  }

  # CONSTRAINTS
  read_constraints $constraints
  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      cannot_run "clock [get_name $clock] is ideal"
    }
  }
  puts "Constraints read ([elapsed])"

  # SHIFT MODE
  # OpenSTA passes no clock edge through a clock gate whose test enable is held
  # at 1, which leaves nearly every register unclocked. As in the constraint
  # check, the held value moves from the scan enable port to the scan flops'
  # own SE pins, so the gates pass the clock and the shift paths are timed.
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable]
      && [sta::pin_sim_logic_value [sta::get_port_pin $scan_enable]] eq "1"} {
    unset_case_analysis $scan_enable
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
    puts "Scan enable held at the SE pins of [llength $scan_flops] scan flops"
  }

  # CLOCK REACH
  sta::find_timing_cmd 1
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set clocked 0
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      if {$path ne "NULL" && [regexp {\(clock (prop|ideal)\)} [$path tag]]} {
        set clocked 1
      }
    }
    if {!$clocked} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked]} {
    cannot_run "[llength $unclocked] register clock pins see no clock, first [lindex $unclocked 0]"
  }
  puts "Every register clock pin sees a clock ([elapsed])"
}

if {[info exists flat_load_only]} {
  return
}

# TILE INPUT BUDGET

# The tile's figure and the ports that take it, read from the tile's
# constraints rather than repeated here
proc tile_budget {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set figures [regexp -all -inline -line {^\s*set\s+spine_min\s+(\S+)\s*$} $text]
  if {[llength $figures] != 2 || ![string is double -strict [lindex $figures 1]]} {
    cannot_run "$path sets no single spine_min"
  }
  set patterns {}
  foreach {line braced bare} [regexp -all -inline -line \
      {^\s*set_input_delay\s.*-min\s+\$spine_min\s+\[get_ports\s+(?:\{([^\}]*)\}|(\S+))\]} $text] {
    lappend patterns {*}$braced {*}$bare
  }
  if {![llength $patterns]} {
    cannot_run "no input in $path takes -min \$spine_min"
  }
  return [list [lindex $figures 1] $patterns]
}

# The clock's latest (max) or earliest (min) arrival at a clock pin, from its
# rising edge, and the pins of that clock path from the clock source on
proc clock_arrival {vertex clock min_max} {
  set found ""
  set paths [$vertex path_iterator rise $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name]
        || $name ne $clock} {
      continue
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {$found eq "" || ($min_max eq "max" ? $time > [lindex $found 0] : $time < [lindex $found 0])} {
      set found [list $time [lreverse [lmap pin [$path pins] {get_full_name $pin}]]]
    }
  }
  $paths finish
  return $found
}

# Every early data arrival at a pin from the clock's rising edge, one for each
# launching clock path, with the pins of that path from the clock source on
proc data_arrivals {vertex clock} {
  set found {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ (?!\(clock)} [$path tag] -> name] && $name eq $clock} {
        lappend found [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}] \
          [[$path start_path] pins]
      }
    }
    $paths finish
  }
  return $found
}

# The credit that the hold check gives for the clock path that the launching
# register shares with the capturing one: the late less the early clock at
# the last pin the two paths have in common
proc reconvergence_credit {launch capture clock} {
  set common ""
  foreach launch_pin $launch capture_pin $capture {
    if {$launch_pin ne $capture_pin} {
      break
    }
    set common $launch_pin
  }
  if {$common eq ""} {
    return [list 0.0 none]
  }
  set vertex [lindex [[sta::find_pin $common] vertices] 0]
  set late [clock_arrival $vertex $clock max]
  set early [clock_arrival $vertex $clock min]
  if {$late eq "" || $early eq ""} {
    cannot_run "no arrival of $clock at $common"
  }
  return [list [expr {[lindex $late 0] - [lindex $early 0]}] $common]
}

proc tile_constraints {mode} {
  return [readable [setting FLAT_TILE_SDC \
    [file normalize [file join $::flat_scripts .. flow sdc dcv_tile.$mode.sdc]]]]
}

# TILE ALONE
# The tile's reference register is the one that at_mean_arrival picks in a
# session of the tile alone at one corner, as sign-off reads the tile's
# constraints. The flat session cannot pick it again, since the registers
# nearest the mean lie within 0.01 ps of each other and the top's clock edge
# at the tile pin reorders them. So the flat session runs this script once
# more, on the tile alone, for the name and the register's early clock latency
# from the tile's clock port, from which the tile alone launches its inputs.
if {[info exists ::env(FLAT_TILE_ALONE)]} {
  if {[catch {
    read_libraries [setting FLAT_CORNER]
    load_step read_verilog [readable [setting FLAT_TILE_V]]
    if {![load_step link_design -no_black_boxes dcv_tile]} {
      cannot_run "dcv_tile does not link"
    }
    load_step read_spef [readable [setting FLAT_TILE_SPEF]]
    read_constraints [tile_constraints [setting FLAT_MODE]]
    set reference [at_mean_arrival clk]
    if {[llength $reference] != 4} {
      cannot_run "the tile's constraints count from no reference register"
    }
    set pin [lindex $reference end]
    set early [clock_arrival [lindex [$pin vertices] 0] clk min]
    if {$early eq ""} {
      cannot_run "no arrival of clk at [get_full_name $pin]"
    }
    puts "Tile reference: [get_full_name $pin] [format %.6e [lindex $early 0]]"
  } message]} {
    cannot_run $message
  }
  exit 0
}

proc tile_alone_reference {} {
  set ::env(FLAT_TILE_ALONE) 1
  catch {
    exec [info nameofexecutable] -no_splash -threads 2 -exit \
      [file join $::flat_scripts flat_sta.tcl] 2>@1
  } output
  unset ::env(FLAT_TILE_ALONE)
  if {[regexp -line {^Tile reference: (\S+) (\S+)$} $output -> name early]} {
    return [list $name $early]
  }
  if {![regexp -line {^FLAT CANNOT RUN: (.*)$} $output -> reason]} {
    set reason [lindex [split [string trim $output] "\n"] end]
  }
  cannot_run "the session of the tile alone stops: $reason"
}

if {[catch {
  set corner [setting FLAT_CORNER]
  set mode [setting FLAT_MODE]
  lassign [tile_alone_reference] tile_reference tile_early
  puts [format "Tile reference register %s, early clock latency %.2f ps, from the tile alone (%s)" \
    $tile_reference [expr {$tile_early * 1e12}] [elapsed]]
  load_flat_design $corner $mode

  # ENDPOINTS
  set timed 0
  foreach pin [sta::endpoints] {
    set vertex [lindex [$pin vertices] 0]
    foreach min_max {max min} {
      set path [sta::vertex_worst_slack_path $vertex $min_max]
      if {$path ne "NULL" && ![string match "* unclocked *" [$path tag]]
          && abs([$path slack]) < 1e20} {
        incr timed
        break
      }
    }
  }
  puts "Timed endpoints: $timed of [sta::endpoint_count] ([elapsed])"
  if {!$timed} {
    cannot_run "no endpoint is timed"
  }

  # SLACK
  set failed {}
  puts ""
  puts [format "%-6s %12s %14s %20s" Check "WNS (ps)" "TNS (ps)" "Violating endpoints"]
  foreach {check min_max} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
    set violating [sta::endpoint_violation_count $min_max]
    puts [format "%-6s %12.1f %14.1f %20d" $check $worst $total $violating]
    if {$worst < 0} {
      lappend failed "negative $check slack"
    }
  }

  # TILE INPUTS
  # The tile alone launches each data and control input spine_min after the
  # early clock at its reference register. Flat timing must deliver at least
  # that. A pin's budget is its earliest data arrival at the loads inside the
  # tile, less the late clock at the tile's clock entry and the reference
  # register's early latency in the tile alone, plus the reconvergence credit
  # of the launching register's clock path and the tile's. OpenSTA keeps one
  # arrival for each launching clock path, so each takes its own credit.
  set tile_constraints [tile_constraints $mode]
  lassign [tile_budget $tile_constraints] spine_min patterns
  set tile_clock clk
  puts ""
  puts "Tile inputs [join $patterns] against spine_min $spine_min ps of $tile_constraints"
  puts [format "%-18s %-34s %9s %12s  %s" Tile "Clock entry" "Late (ps)" "Credit (ps)" "Common clock pins"]
  set tile_budgets [dict create]
  foreach tile $tiles {
    set clock_pin [sta::find_pin $tile/$tile_clock]
    if {$clock_pin eq "NULL" || $clock_pin eq ""} {
      cannot_run "no pin $tile/$tile_clock"
    }
    # The tile's clock pin has no arrival of its own in the flat graph. Every
    # load of its net inside the tile lies behind the pin on the same wire, so
    # the earliest stands in for it, later by no more than its wire delay.
    set entry ""
    set loads [[[$clock_pin term] net] pin_iterator]
    while {[$loads has_next]} {
      set load [$loads next]
      if {![$load is_load] || [$load is_hierarchical]} {
        continue
      }
      set arrival [clock_arrival [lindex [$load vertices] 0] $tile_clock max]
      if {$arrival eq ""} {
        cannot_run "no arrival of $tile_clock at [get_full_name $load]"
      }
      if {$entry eq "" || [lindex $arrival 0] < [lindex $entry 0]} {
        set entry [list {*}$arrival [get_full_name $load]]
      }
    }
    $loads finish
    if {$entry eq ""} {
      cannot_run "$tile/$tile_clock has no load in the tile"
    }
    lassign $entry entry_late entry_path entry_name

    set credits [dict create]
    set tile_least ""
    foreach pattern $patterns {
      set pins [get_pins -quiet "$tile/$pattern"]
      if {![llength $pins]} {
        cannot_run "no pin matches $tile/$pattern"
      }
      foreach pin $pins {
        set least ""
        set loads [[[$pin term] net] pin_iterator]
        while {[$loads has_next]} {
          set load [$loads next]
          if {![$load is_load] || [$load is_hierarchical]} {
            continue
          }
          set arrivals [data_arrivals [lindex [$load vertices] 0] $tile_clock]
          if {![llength $arrivals]} {
            cannot_run "no data arrival from $tile_clock at [get_full_name $load]"
          }
          foreach {time launch_pins} $arrivals {
            set launch [lreverse [lmap launch_pin $launch_pins {get_full_name $launch_pin}]]
            if {![dict exists $credits $launch]} {
              dict set credits $launch [reconvergence_credit $launch $entry_path $tile_clock]
            }
            lassign [dict get $credits $launch] credit
            set budget [expr {$time - $entry_late - $tile_early + $credit}]
            if {$least eq "" || $budget < [lindex $least 0]} {
              set least [list $budget $credit $launch]
            }
          }
        }
        $loads finish
        if {$least eq ""} {
          cannot_run "[get_full_name $pin] has no load in the tile"
        }
        # The launching register's clock pin, or the input port
        lassign $least budget credit launch
        set start [lindex $launch end]
        if {[llength $launch] > 1} {
          set start [lindex $launch end-1]
        }
        dict set tile_budgets [get_full_name $pin] [list $pattern \
          [sta::time_sta_ui $budget] [sta::time_sta_ui $credit] $start]
        if {$tile_least eq "" || $budget < [lindex $tile_least 0]} {
          set tile_least [list $budget $credit $start [get_full_name $pin]]
        }
      }
    }

    # The credit is checked against the hold path that OpenSTA reports
    # from the launching register through the tile's least pin.
    lassign $tile_least budget credit start pin
    sta::redirect_string_begin
    report_checks -from [concat [get_pins -quiet $start] [get_ports -quiet $start]] \
      -through [get_pins $pin] -path_delay min -format json
    set report [sta::redirect_string_end]
    if {![regexp {"crpr": (\S+),} $report -> reported]
        || ![string is double -strict $reported]} {
      cannot_run "no reconvergence figure on the hold path from $start through $pin"
    }
    if {abs(abs($reported) - $credit) > 0.02e-12} {
      cannot_run [format "the credit from %s through %s is %.3f ps, where its hold path takes %.3f ps" \
        $start $pin [sta::time_sta_ui $credit] [sta::time_sta_ui [expr {abs($reported)}]]]
    }

    set figures [lmap item [dict values $credits] {lindex $item 0}]
    set common [lsort -unique [lmap item [dict values $credits] {lindex $item 1}]]
    puts [format "%-18s %-34s %9.1f %5.2f-%-5.2f  %s" $tile $entry_name \
      [sta::time_sta_ui $entry_late] [sta::time_sta_ui [tcl::mathfunc::min {*}$figures]] \
      [sta::time_sta_ui [tcl::mathfunc::max {*}$figures]] [join $common]]
  }

  puts ""
  puts [format "%-14s %6s %12s  %s" Inputs Pins "Least (ps)" Pin]
  set least ""
  foreach pattern $patterns {
    set class_least ""
    set count 0
    dict for {pin entry} $tile_budgets {
      lassign $entry class budget
      if {$class ne $pattern} {
        continue
      }
      incr count
      if {$class_least eq "" || $budget < [lindex $class_least 0]} {
        set class_least [list $budget $pin]
      }
    }
    puts [format "%-14s %6d %12.1f  %s" $pattern $count {*}$class_least]
    if {$least eq "" || [lindex $class_least 0] < [lindex $least 0]} {
      set least $class_least
    }
  }
  lassign $least budget pin
  puts [format "Least tile input budget %.1f ps at %s, spine_min %s ps (%s)" \
    $budget $pin $spine_min [elapsed]]
  if {$budget < $spine_min} {
    lappend failed [format "tile input %s budget %.1f ps, below spine_min %s ps" \
      $pin $budget $spine_min]
  }

  # WORST PATHS
  foreach {check min_max} {setup max hold min} {
    puts ""
    puts "Five worst $check paths of each path group"
    report_checks -path_delay $min_max -group_path_count 5 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
  puts ""
  puts "Reported ([elapsed])"
} message]} {
  puts $::errorInfo
  cannot_run $message
}

if {[llength $failed]} {
  puts "FLAT TIMING FAIL: $corner $mode, [join $failed { and }]"
  exit 1
}
puts "FLAT TIMING PASS: $corner $mode"
exit 0
