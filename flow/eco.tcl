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

# Clock leaves (nets that drive no clock buffer) whose loads lie far from
# their buffer get a buffer of their own at the loads' centre: a gated
# branch's last buffer drove seven flops 200 um away through 0.27 pF (410 ps
# at the typical corner, run route-6).
# Clock nets over the Liberty fanout limit hand their loads, in groups of
# eight at most and ordered by position, to new buffers beside them.
proc mvc_clock_buffer {iterms name} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set count [llength $iterms]
  set names [lmap iterm $iterms {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $names] \
    -location [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]] -buffer_name $name
}

set micron [$block getDbUnitsPerMicron]
set reach [expr {$::env(ECO_CLOCK_WIRE) * $micron}]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
    lappend clock_nets [$net getName]
  }
}
foreach name $clock_nets {
  set net [$block findNet $name]
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] == 0} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far 0
  foreach load $loads {
    lassign $load x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      incr far
    }
  }
  set leaf 1
  foreach load $loads {
    if {[string match sg13g2_buf_* [[[[lindex $load 2] getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  if {$leaf && $far > 0 && [llength $loads] > 1 && [llength $loads] <= 8} {
    mvc_clock_buffer [lmap load $loads {lindex $load 2}] eco_clock_leaf
    puts "eco: $name had $far of [llength $loads] loads beyond $::env(ECO_CLOCK_WIRE) um, all moved to a buffer at their centre"
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups 0
  while {[llength $loads] > 8} {
    set count [expr {min(8, [llength $loads] - 7)}]
    mvc_clock_buffer [lmap load [lrange $loads end-[expr {$count - 1}] end] {lindex $load 2}] eco_clock_split
    set loads [lrange $loads 0 end-$count]
    set loads [linsert $loads 0 {0 0 ""}]
    incr groups
  }
  if {$groups} {
    puts "eco: $name over the fanout limit, $groups groups moved to new buffers"
  }
}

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
