# SESSION OF THE POWER RATIOS
# The libraries, netlists, parasitics, constraints and annotation points are
# those of scripts/power_ratios.tcl, which is read and run as it stands up to
# its run loop. The loop is then run once for each run, so that the groups of
# a run are reported while its activity is set.
set script [file join [file dirname [file normalize [info script]]] power_ratios.tcl]
set stream [open $script]
set text [read $stream]
close $stream
set cut [string first "\n# RUNS\n" $text]
if { $cut < 0 } {
  error "$script has no RUNS section"
}
eval [string range $text 0 $cut]
set run_loop [string range $text $cut end]

# RUNS
# Groups in W: internal, switching, leakage and total
set every_run $::env(POWER_RUNS)
foreach {report_run report_activity report_tiles} $every_run {
  set ::env(POWER_RUNS) [list $report_run $report_activity $report_tiles]
  eval $run_loop
  set design [sta::design_power $scene]
  foreach group {sequential combinational clock macro pad} first {4 8 12 16 20} {
    puts "POWER $report_run $group [lrange $design $first [expr { $first + 3 }]]"
  }
}
puts "REPORTS DONE"
