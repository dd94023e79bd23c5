# The top's constraints must stop when a crossing exception's pin pattern
# matches nothing, since the exception would then cover a whole clock. Each
# mode's constraints are read in an interpreter where every constraint command
# and the port-budget helper that they source do nothing: with no pins found they must stop with the guard's message, and
# with pins found they must read to the end.
set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set failed 0
foreach mode {func shift} {
  set file [file join $root flow sdc dcv.$mode.sdc]
  foreach {pins expected} {{} stop {some_pin} read} {
    set reader [interp create]
    $reader eval [list proc unknown {args} {return {}}]
    $reader eval [list proc get_pins {args} [list return $pins]]
    $reader eval [list proc get_full_name {pin} {return u_regs/u_core/u_request_sync/meta/D}]
    $reader eval [list proc source {args} {return {}}]
    set handle [open $file]
    set text [read $handle]
    close $handle
    set status [catch {$reader eval $text} message]
    interp delete $reader
    set got [expr {$status && [string match "crossing exceptions: no pin matches*" $message] ? "stop" : ($status ? "error: $message" : "read")}]
    if {$got ne $expected} {
      puts "dcv.$mode.sdc with pins '$pins': $got, expected $expected"
      set failed 1
    }
  }
}
if {$failed} { exit 1 }
puts "crossing exception guard: stops on no pins and reads with pins, in both modes"
