# The check of a written SDC's exceptions (flow/dcv/sdc_check.tcl) passes
# an SDC whose exceptions all name pins or ports, and stops on one with an
# exception widened to whole clocks, one with an option and no objects, and one
# with no exception.
set here [file dirname [file normalize [info script]]]
source [file join $here .. .. .. flow dcv sdc_check.tcl]
set failed 0
foreach {case expected} {good.sdc pass widened.sdc stop emptied.sdc stop none.sdc stop} {
  set status [catch {check_sdc_exceptions [file join $here $case]} message]
  set got [expr {$status ? "stop" : "pass"}]
  puts "$case: $got ($message)"
  if {$got ne $expected} {
    puts "$case: expected $expected"
    set failed 1
  }
}
if {$failed} { exit 1 }
puts "written SDC check: passes good.sdc, stops on the three bad ones"
