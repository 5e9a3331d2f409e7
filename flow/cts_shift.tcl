source $::env(PROJECT_DIR)/flow/lib.tcl
mvc_open_built [file join $::env(LEVEL_DIR) cts_func.odb] $::env(SHIFT_SDC_FILE)

# shift and capture paths at 25 MHz only want hold
if {$::env(MVC_REPAIR_HOLD)} {
  # the buffer cap ends the repair with RSZ-0060; what is left stays for sign-off to show
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(MVC_HOLD_BUFFER_PERCENT) -verbose} message]} {
    puts "cts_shift: hold repair stopped: $message"
  }
}
mvc_legalize

report_worst_slack -max
report_worst_slack -min
mvc_write cts
