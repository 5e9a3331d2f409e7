source $::env(PROJECT_DIR)/flow/lib.tcl
mvc_open [file join $::env(LEVEL_DIR) global_route.odb]
mvc_routing_layers route

set drc_report [file join $::env(LEVEL_DIR) route_drc.rpt]
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# antennas that the router left, up to three rounds of diodes and rerouting
set round 0
while {[check_antennas] && $round < 3} {
  # the diodes need room, so the fill comes out around the repair
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  filler_placement $::env(FILL_MASTERS)
  check_placement -verbose
  mvc_global_connect
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file [file join $::env(LEVEL_DIR) route_antennas.rpt]
mvc_global_connect
if {![design_is_routed]} {
  error "unrouted nets remain"
}
mvc_write route
