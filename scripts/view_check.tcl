set check_scripts [file dirname [file normalize [info script]]]
set check_start [clock seconds]

proc cannot_run {message} {
  puts "VIEW CHECK CANNOT RUN: $message"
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

proc elapsed {} {
  return "[expr {[clock seconds] - $::check_start}] s"
}

# The worst slack of the paths through a pin in ps, or "untimed"
proc pin_slack {pin min_max} {
  set slack [get_property $pin slack_$min_max]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    return untimed
  }
  return $slack
}

proc worst_slack {pins min_max} {
  set worst untimed
  foreach pin $pins {
    set slack [pin_slack $pin $min_max]
    if {$slack ne "untimed" && ($worst eq "untimed" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc slack_text {slack} {
  if {$slack eq "untimed"} {
    return untimed
  }
  return [format %.2f $slack]
}

# The kit's cell libraries and SRAM views, as the flat timing reads them
proc kit_libraries {corner} {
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
  return [lmap library $libraries {readable [file join $library_dir $library]}]
}

set corner [setting VIEW_CHECK_CORNER]
set mode [setting VIEW_CHECK_MODE]
set side [setting VIEW_CHECK_SIDE]
set output [setting VIEW_CHECK_OUT]
if {![dict exists {slow max fast min} $corner]} {
  cannot_run "unknown corner $corner"
}
set min_max [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $min_max]
set constraints [readable [setting VIEW_CHECK_SDC \
  [file normalize [file join $check_scripts .. flow sdc dcv.$mode.sdc]]]]
set lines {}

if {[catch {

# ==============================================================================
# TOP BY THE VIEWS
# ==============================================================================
# The top's final database with the tile's Liberty view, the top's parasitics
# and the mode's constraints, read as sign-off reads them.
if {$side eq "views"} {
  set database [readable [setting VIEW_CHECK_DCV_ODB]]
  set parasitics [readable [setting VIEW_CHECK_DCV_SPEF]]
  set view [readable [file join [setting VIEW_CHECK_TILE_VIEWS] dcv_tile_$corner.lib]]
  puts "Top by the views, corner $corner, mode $mode"
  puts "  database         $database"
  puts "  parasitics       $parasitics"
  puts "  tile view        $view"
  puts "  constraints      $constraints"

  # LIBERTY
  suppress_msg 1212
  foreach library [kit_libraries $corner] {
    read_liberty $library
  }
  read_liberty $view

  # DESIGN
  # As in the flat timing script, a scan enable held at 1 goes to the scan
  # flops' SE pins rather than the port, because OpenSTA passes no clock edge
  # through a clock gate whose test enable is held at 1. Both sides then time
  # the shift mode alike.
  read_db $database
  read_spef $parasitics
  set ::clock_tree_built 1
  rename ::set_case_analysis ::view_check_set_case_analysis
  proc ::set_case_analysis {value objects} {
    if {$value eq "1" && [llength $objects] == 1 && [get_full_name [lindex $objects 0]] eq "scan_en"} {
      set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
      ::view_check_set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
      puts "Scan enable held at the SE pins of [llength $scan_flops] scan flops"
      return
    }
    ::view_check_set_case_analysis $value $objects
  }
  set status [catch {read_sdc $constraints} message]
  rename ::set_case_analysis {}
  rename ::view_check_set_case_analysis ::set_case_analysis
  if {$status} {
    error $message
  }
  puts "Read ([elapsed])"

  # REFERENCES
  # The register that each clock's port budgets count from, for the flat side
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [array names ::clock_arrival::chosen] {
      lassign [split $key ,] clock pin
      lappend lines [join [list reference $clock [string map {\\ ""} $pin]] \t]
    }
  }

  # TILE PINS
  sta::find_timing_cmd 1
  set tiles [get_cells -filter "ref_name == dcv_tile" *]
  if {![llength $tiles]} {
    cannot_run "no dcv_tile instance in $database"
  }
  foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
      if {[$pin is_pwr_gnd]} {
        continue
      }
      set direction [get_property $pin direction]
      if {[get_property $pin is_clock]} {
        set direction clock
      }
      set slack [slack_text [pin_slack $pin $min_max]]
      set name [string map {\\ ""} [get_full_name $pin]]
      lappend lines [join [list pin $name $direction $check $slack] \t]
    }
  }
  puts "[llength $tiles] tiles, [llength $lines] lines ([elapsed])"
}

# ==============================================================================
# FLAT
# ==============================================================================
# The loading of the flat timing script, with the port budgets counted from the
# registers that the top by the views chose. The flat session would otherwise
# choose its own, since its mean takes in the tile flops and the SRAMs.
if {$side eq "flat"} {
  set references {}
  set stream [open [readable [setting VIEW_CHECK_REFERENCES]]]
  foreach line [split [read $stream] "\n"] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
      dict set references [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $stream

  set flat_load_only 1
  source [file join $check_scripts flat_sta.tcl]
  source [file join $check_scripts view_check_margins.tcl]
  set ::env(FLAT_SDC) $constraints

  # The sign-off budget procedure is replaced once the constraints source it.
  rename ::source ::view_check_source
  proc ::source {args} {
    set result [uplevel 1 [list ::view_check_source {*}$args]]
    if {[string match */signoff/sdc.tcl [lindex $args end]]} {
      proc ::at_mean_arrival {clock} {
        if {![dict exists $::references $clock]} {
          error "no reference register for clock $clock"
        }
        set pin [get_pins [dict get $::references $clock]]
        return [list -clock $clock -reference_pin $pin]
      }
    }
    return $result
  }

  # The hand-off model's ports are measured at the kit's slews before the
  # drivers of the constraints go on, so their driving cells wait.
  set block [expr {$mode eq "func"}]
  set drivers {}
  set loads {}
  if {$block} {
    rename ::set_driving_cell ::view_check_set_driving_cell
    proc ::set_driving_cell {args} {
      lappend ::drivers $args
    }
    rename ::set_load ::view_check_set_load
    proc ::set_load {args} {
      uplevel 1 [list ::view_check_set_load {*}$args]
      foreach port [get_ports -quiet [lindex $args end]] {
        dict set ::loads [get_name $port] [lindex $args end-1]
      }
    }
  }
  set status [catch {load_flat_design $corner $mode} message]
  rename ::source {}
  rename ::view_check_source ::source
  if {$block} {
    rename ::set_driving_cell {}
    rename ::view_check_set_driving_cell ::set_driving_cell
    rename ::set_load {}
    rename ::view_check_set_load ::set_load
  }
  if {$status} {
    error $message
  }
  foreach clock [dict keys $references] {
    puts "Port budgets of $clock count from [dict get $references $clock]"
  }

  # BLOCK PORTS
  # Checks at the slow data edge with the sharp clock edge (setup) or the other
  # way round (hold), and the late clock-to-output at the slow clock edge or
  # the early one at the sharp edge, all with the derates.
  if {$block} {
    if {![llength $drivers]} {
      cannot_run "the constraints set no driving cell"
    }
    lassign [view_margins::kit_slews [lsearch -all -inline -glob [kit_libraries $corner] */asap7sc7p5t_*]] sharp slow
    puts "Block ports at $sharp and $slow ps"
    if {$min_max eq "max"} {
      view_margins::set_slews $slow $slow
      set arrivals [view_margins::output_arrivals max]
      view_margins::set_slews $sharp $slow
      set margins [view_margins::input_margins max]
    } else {
      view_margins::set_slews $sharp $sharp
      set arrivals [view_margins::output_arrivals min]
      view_margins::set_slews $slow $sharp
      set margins [view_margins::input_margins min]
    }
    dict for {key value} [dict merge $margins $arrivals] {
      lappend lines [join [list port {*}$key [format %.2f $value]] \t]
    }
    dict for {port value} $loads {
      lappend lines [join [list load $port $value] \t]
    }
    if {![dict size $margins] || ![dict size $arrivals]} {
      cannot_run "no check or clock-to-output measured at the block's ports"
    }
    foreach command $drivers {
      set_driving_cell {*}$command
    }
    puts "Block ports: [dict size $margins] checks, [dict size $arrivals] arrivals ([elapsed])"
  }

  # TILE PINS
  # An input's slack is the worst at the loads of its net inside the tile,
  # an output's the worst at the loads that its net reaches outside the tile.
  sta::find_timing_cmd 1
  foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
      set name [get_full_name $pin]
      set direction [get_property $pin direction]
      set loads {}
      if {$direction eq "input"} {
        set inner [get_nets -quiet $name]
        if {![llength $inner]} {
          cannot_run "no net $name inside the tile"
        }
        foreach other [get_pins -of_objects $inner] {
          if {![$other is_hierarchical] && [$other is_load]} {
            lappend loads $other
          }
        }
      } elseif {$direction eq "output"} {
        foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
          if {$other eq $pin} {
            continue
          }
          if {![$other is_hierarchical]} {
            if {[$other is_load]} {
              lappend loads $other
            }
            continue
          }
          foreach inner [get_pins -of_objects [get_nets [get_full_name $other]]] {
            if {![$inner is_hierarchical] && [$inner is_load]} {
              lappend loads $inner
            }
          }
        }
      } else {
        cannot_run "$name has direction $direction"
      }
      set slack [slack_text [worst_slack $loads $min_max]]
      lappend lines [join [list pin $name $direction $check $slack] \t]
    }
  }
  puts "[llength $tiles] tiles, [llength $lines] lines ([elapsed])"
}

if {$side ni {views flat}} {
  cannot_run "unknown side $side"
}

} message]} {
  puts $::errorInfo
  cannot_run $message
}

set stream [open $output w]
puts $stream [join $lines "\n"]
close $stream
puts "VIEW CHECK WROTE $output ([elapsed])"
exit 0
