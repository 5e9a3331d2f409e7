source $::env(PROJECT_DIR)/flow/lib.tcl
if {!$::env(MVC_ECO)} {
  puts "eco_route: none at this level"
  exit
}
set name eco_route
set round 0
if {[info exists ::env(ECO_ROUND)]} {
  set name eco_round_$::env(ECO_ROUND)_route
  set round $::env(ECO_ROUND)
}
# the route after flow/eco_clean.tcl
if {[info exists ::env(ECO_CLEAN)]} {
  set name eco_clean_route
}
if {[info exists ::env(ECO_FIX)]} {
  set name eco_fix_route
}
if {[mvc_eco_chained] && $round > 0 && [mvc_eco_more $round] && ![mvc_eco_before_last $round]} {
  puts "$name: the next round edits on, the last one is routed"
  exit
}
set edit [file join $::env(LEVEL_DIR) eco_edit.odb]
if {![file exists $edit]} {
  puts "$name: no ECO edit to route"
  exit
}
# The detailed route runs in a session of its own: after the incremental
# global route in the same session it read other guides than those that
# the edit wrote.
mvc_open $edit
mvc_routing_layers route
mvc_detailed_route $name
mvc_write eco
file delete $edit
