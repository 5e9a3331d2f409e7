source $::env(PROJECT_DIR)/flow/lib.tcl
set mode $::env(MODE)
set corner $::env(CORNERS)
set sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC_FILE) : $::env(SDC_FILE)}]
mvc_open [file join $::env(LEVEL_DIR) $::env(STAGE).odb] $sdc
estimate_parasitics -placement

set report [file join $::env(LEVEL_DIR) timing_$::env(STAGE)_${mode}_$corner.txt]
set stream [open $report w]
puts $stream [format "wns %.3f" [worst_slack -max]]
puts $stream [format "tns %.3f" [total_negative_slack -max]]
puts $stream [format "hold %.3f" [worst_slack -min]]
puts $stream [format "hold_tns %.3f" [total_negative_slack -min]]

# the RTL's clock gates: still there, and their enables timed
set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
set enables [get_pins -quiet -of_objects $gates -filter "lib_pin_name == GATE"]
set unclocked 0
foreach pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == GCLK"] {
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
  }
}
puts $stream "clock_gates [llength $gates] unclocked $unclocked"
if {[llength $enables]} {
  set path [lindex [find_timing_paths -to $enables -path_delay max] 0]
  puts $stream [format "clock_gate_enable_slack %.3f" [get_property $path slack]]
}
close $stream
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3 >> $report
report_checks -path_delay min -digits 3 >> $report
puts "timing $::env(STAGE) $mode $corner: [exec head -6 $report | tr \n { }]"
