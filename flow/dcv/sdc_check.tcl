# EXCEPTIONS IN A WRITTEN SDC
# Every timing exception of the top names pins or ports at one end at least
# (flow/sdc/dcv.func.sdc). When the instances that an exception names are
# deleted after it was read, the timer drops their pins, and write_sdc writes
# the exception with the emptied end left out (a whole clock) or with an option
# and no objects. check_sdc_exceptions stops on either and returns the number of
# exceptions it read.
proc check_sdc_exceptions { path } {
  set handle [open $path]
  set text [read $handle]
  close $handle
  # write_sdc continues a command over lines ending in a backslash
  set text [string map [list "\\\n" " "] $text]
  set count 0
  set bad {}
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\M} $line] } {
      continue
    }
    incr count
    set line [regsub -all {\s+} [string trim $line] " "]
    if { [regexp {\-(from|to|through|rise_from|fall_from|rise_to|fall_to|rise_through|fall_through) (\-|[0-9]|$)} $line] } {
      lappend bad "option without objects: $line"
    } elseif { ![regexp {get_(pins|ports|cells|nets)} $line] } {
      lappend bad "clocks alone: $line"
    }
  }
  if { [llength $bad] } {
    error "$path: [llength $bad] of $count exceptions name no pin or port: [lrange $bad 0 3]"
  }
  if { $count == 0 } {
    error "$path: no timing exception found"
  }
  return $count
}

# Run as a script (tclsh flow/dcv/sdc_check.tcl FILE...), it checks each file.
if { [info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]] } {
  foreach path $::argv {
    puts "$path: [check_sdc_exceptions $path] exceptions, each naming pins or ports"
  }
}
