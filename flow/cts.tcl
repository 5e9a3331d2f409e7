source $::env(PROJECT_DIR)/flow/lib.tcl
mvc_open [file join $::env(LEVEL_DIR) place.odb] $::env(SDC_FILE)
mvc_routing_layers
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# leaves of eight at most, for the Liberty fanout limit of 8
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(MVC_CTS_BUFFERS) -root_buf $::env(MVC_CTS_ROOT_BUFFER) \
  -balance_levels -repair_clock_nets -apply_ndr none

# Registers that make a divided clock are clocked from the root net, ahead of
# the tree, so that the divided clock's own tree starts as early as the
# undivided one and the two stay within the hold window of their crossing.
set block [ord::get_db_block]
set root [[$block findBTerm $::env(MVC_ROOT_CLOCK)] getNet]
foreach inst [$block getInsts] {
  foreach pattern $::env(MVC_ROOT_CLOCKED) {
    if {![string match $pattern [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set leaf [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $root
    puts "cts: [$inst getName] clocked from [$root getName], not [$leaf getName]"
  }
}
mvc_legalize
mvc_write cts_tree

# port budgets follow the tree, so the constraints are read again with it built
set ::clock_tree_built 1
mvc_read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
puts "cts: [mvc_remove_buffer_chains] chained rebuffer cells removed"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -skip_buffering -verbose
if {$::env(MVC_REPAIR_HOLD)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(MVC_HOLD_BUFFER_PERCENT) -verbose
}
mvc_legalize

report_worst_slack -max
report_worst_slack -min
mvc_write cts_func
