source $::env(PROJECT_DIR)/flow/lib.tcl
if {!$::env(MVC_ECO)} {
  read_db [file join $::env(LEVEL_DIR) route.odb]
  mvc_write eco
  puts "eco: none at this level, the routed database goes on as it is"
  exit
}
set ::clock_tree_built 1
mvc_open [file join $::env(LEVEL_DIR) route.odb] $::env(SDC_FILE)
set_propagated_clock [all_clocks]
mvc_routing_layers route
set_dont_use $::env(DONT_USE_CELLS)

# extracted wires, with the rules' capacitance scaled by 1.12 at the slow
# corner and 0.88 at the fast one, as sign-off reads them
foreach {corner factor} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef [file join $::env(LEVEL_DIR) eco_$corner.spef]
}
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(LEVEL_DIR) eco_$corner.spef]
}
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
remove_fillers

# slew, capacitance and fanout on the extracted wires
repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)

# clock nets over the Liberty fanout limit: the loads beyond seven go to a
# new buffer beside the driver, which makes the eighth
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= 8} continue
  set moved [lrange $loads 7 end]
  set names [lmap iterm $moved {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lassign [$driver getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $names] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_clock_split
  puts "eco: [$net getName] had [llength $loads] loads, [llength $moved] moved to a new buffer"
}

# Long clock wires get buffers, for the clock-pin slew: a gated branch's
# last buffer drove seven flops 200 um away through 0.27 pF (410 ps at the
# typical corner, run route-6).
repair_clock_nets -max_wire_length $::env(ECO_CLOCK_WIRE)

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
# the buffer cap ends the repair with RSZ-0060; what is left stays for sign-off to show
if {$::env(MVC_REPAIR_HOLD)} {
  if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(MVC_HOLD_BUFFER_PERCENT) -verbose} message]} {
    puts "eco: hold repair stopped: $message"
  }
}
detailed_placement
check_placement -verbose

# Every signal wire is routed again: an incremental detailed route over the
# old wires stopped on non-orthogonal segments (DRT-1010) left at moved pins.
set taken 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr taken
  }
}
puts "eco: wires of $taken nets taken up"
global_route -congestion_report_file [file join $::env(LEVEL_DIR) congestion_eco.rpt] \
  -congestion_iterations 50 -verbose

filler_placement $::env(FILL_MASTERS)
check_placement -verbose
mvc_global_connect

mvc_detailed_route eco
mvc_write eco
