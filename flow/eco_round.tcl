source $::env(PROJECT_DIR)/flow/lib.tcl
if {!$::env(MVC_ECO)} {
  puts "eco_round: none at this level"
  exit
}
set ::clock_tree_built 1
mvc_open [file join $::env(LEVEL_DIR) eco.odb] $::env(SDC_FILE)
set_propagated_clock [all_clocks]
mvc_routing_layers route
set_dont_use $::env(DONT_USE_CELLS)
mvc_read_extracted eco_round
report_worst_slack -max
report_worst_slack -min
report_tns

# A second round on the wires that the first one routed anew: a net that
# was repaired on its old wire can come back longer (a sg13g2_nand4_1 on
# 106 fF, 1.56 ns, run eco-9). Only the nets of new, moved or resized
# cells are routed again.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
if {$::env(MVC_REPAIR_HOLD)} {
  if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(MVC_HOLD_BUFFER_PERCENT) -verbose} message]} {
    puts "eco_round: hold repair stopped: $message"
  }
}
detailed_placement
check_placement -verbose

set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_round: [dict size $nets] nets of changed cells routed again"
global_route -end_incremental -congestion_report_file [file join $::env(LEVEL_DIR) congestion_eco_round.rpt]

filler_placement $::env(FILL_MASTERS)
check_placement -verbose
mvc_global_connect

mvc_detailed_route eco_round
mvc_write eco
