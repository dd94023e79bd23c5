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
  if {![dict exists {slow SS fast FF} $corner]} {
    cannot_run "unknown corner $corner"
  }
  puts "Flat $top, corner $corner, mode $mode"
  puts "  top netlist      $dcv_netlist"
  puts "  top parasitics   $dcv_parasitics"
  puts "  tile netlist     $tile_netlist"
  puts "  tile parasitics  $tile_parasitics"
  puts "  constraints      $constraints"

  # LIBERTY
  # The cell libraries come first so that the session takes their ps and fF.
  # The SRAMs have only a typical view, which is read at both corners.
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
  # The mode's constraints propagate the clocks only once the tree is built.
  # OpenSTA passes no clock edge through a clock gate whose test enable is held
  # at 1. A scan enable held at 1 therefore goes to the scan flops' own SE pins
  # while the constraints are read, so that the port budgets' reference
  # register (at_mean_arrival) is chosen among gated registers too, as
  # sign-off chooses it. Read with the enable on the port, the shift mode took
  # an ungated cfg_clk register 47 ps before the gated ones and showed hold
  # misses on the register port that sign-off does not.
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
  set status [catch {load_step read_sdc $constraints} message]
  rename ::set_case_analysis {}
  rename ::flat_set_case_analysis ::set_case_analysis
  if {$status} {
    return -code error $message
  }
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

if {[catch {
  set corner [setting FLAT_CORNER]
  set mode [setting FLAT_MODE]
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
      lappend failed $check
    }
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
  puts "FLAT TIMING FAIL: $corner $mode, negative [join $failed { and }] slack"
  exit 1
}
puts "FLAT TIMING PASS: $corner $mode"
exit 0
