source $::env(PROJECT_DIR)/flow/lib.tcl
if {!$::env(MVC_REPAIR_HOLD) || ![mvc_hold_apart]} {
  puts "hold: repaired in the clock-tree stage's own session"
  exit
}

# one corner in each session, in the order of MVC_HOLD_CORNERS
set corner [lindex $::env(MVC_HOLD_CORNERS) [expr {$::env(HOLD_PASS) - 1}]]
if {$corner eq ""} {
  puts "hold: no corner for pass $::env(HOLD_PASS)"
  exit
}
set ::env(CORNERS) $corner
mvc_open_built [file join $::env(LEVEL_DIR) cts_func.odb] $::env(SDC_FILE)
report_worst_slack -max
report_worst_slack -min

# the buffer cap ends the repair with RSZ-0060; what is left stays for sign-off to show
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(MVC_HOLD_BUFFER_PERCENT) -verbose} message]} {
  puts "hold: repair stopped: $message"
}
mvc_legalize

report_worst_slack -max
report_worst_slack -min
mvc_write cts_func
