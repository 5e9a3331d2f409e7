source $::env(PROJECT_DIR)/flow/lib.tcl
mvc_open [file join $::env(LEVEL_DIR) global_place.odb] $::env(SDC_FILE)
mvc_routing_layers
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# the test controls are constants here, so the resizer would skip their trees
set held [get_ports -quiet {test_mode scan_en}]
unset_case_analysis $held
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# the constraints again, for their case analysis
mvc_read_sdc $::env(SDC_FILE)

# Repair once cloned the clk_ctl divider's flop and mux for a far lockup
# latch, and the clone's output carried no clock of the constraints, so the
# cells that make a divided clock are held while timing is repaired. They
# are freed again after it, since buffering test_mode needs the mux's select.
proc mvc_hold_divider {held} {
  if {![info exists ::env(MVC_DONT_TOUCH)]} return
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::env(MVC_DONT_TOUCH) {
      if {[string match $pattern [$inst getName]]} {
        $inst setDoNotTouch $held
      }
    }
  }
}

mvc_legalize
mvc_hold_divider 1
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
puts "place: [mvc_remove_buffer_chains] chained rebuffer cells removed"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -skip_buffering -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
mvc_hold_divider 0
mvc_legalize

report_worst_slack -max
report_worst_slack -min
mvc_write place_func
