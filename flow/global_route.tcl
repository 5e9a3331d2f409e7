source $::env(PROJECT_DIR)/flow/lib.tcl
mvc_session_corners setup
set ::clock_tree_built 1
mvc_open [file join $::env(LEVEL_DIR) cts.odb] $::env(SDC_FILE)
set_propagated_clock [all_clocks]
mvc_routing_layers route
set_dont_use $::env(DONT_USE_CELLS)

set guard [file join $::env(PROJECT_DIR) flow $::env(DESIGN_NAME) antenna_guard.tcl]
if {[file exists $guard]} {
  source $guard
}

global_route -congestion_report_file [file join $::env(LEVEL_DIR) congestion.rpt] \
  -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repairs on global-route parasitics, each followed by legalization and
# rerouting of what moved; GR_ELECTRICAL_MARGIN (percent, 10 if unset) is
# the margin on slew and capacitance
set margin [mvc_env_list GR_ELECTRICAL_MARGIN]
if {$margin eq ""} {
  set margin 10
}
repair_design -slew_margin $margin -cap_margin $margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(LEVEL_DIR) congestion_repair_design.rpt]

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
# Chained rebuffer cells stay here: removing them merges nets that the
# global router holds, and OpenROAD crashed in GlobalRouter::removeNet
# doing so (run floorplan-t6).
# where hold is repaired apart, the clock-tree stage's repair stands until the ECO
if {$::env(MVC_REPAIR_HOLD) && ![mvc_hold_apart]} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(MVC_HOLD_BUFFER_PERCENT) -verbose
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(LEVEL_DIR) congestion_repair_timing.rpt]

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas

# fill before detailed routing, so the router sees it; no decap cells
filler_placement $::env(FILL_MASTERS)
check_placement -verbose
mvc_global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides [file join $::env(LEVEL_DIR) route.guide]
mvc_write global_route
