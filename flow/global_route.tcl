source $::env(PROJECT_DIR)/flow/lib.tcl
mvc_open [file join $::env(LEVEL_DIR) place.odb] $::env(SDC_FILE)
mvc_routing_layers route

# an estimate of the routing to come, so ten rounds of rip-up are enough
global_route -congestion_report_file [file join $::env(LEVEL_DIR) congestion.rpt] -allow_congestion \
  -congestion_iterations 10 -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
mvc_write global_route
