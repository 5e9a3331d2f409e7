source $::env(PROJECT_DIR)/flow/lib.tcl
# The ECO's last route can end with violations that its passes do not
# clear: eco-19's last route left 15, shorts of net128 to the power straps
# on Metal4 and Metal5 over the scaler line's SRAM, where the global router
# had sent it round the full channel at the partition's west edge, and the
# sign-off routing and LVS checks failed on them. The nets named in that route's
# report lose their wires and get new guides from the global router, and
# a route of their own follows (flow/eco_route.tcl with ECO_CLEAN set),
# which keeps every other wire.
if {!$::env(MVC_ECO)} {
  puts "eco_clean: none at this level"
  exit
}
set name eco_clean
# the report of the ECO's last route is the newest of them
set reports [glob -nocomplain [file join $::env(LEVEL_DIR) eco_route_drc.rpt] \
  [file join $::env(LEVEL_DIR) eco_round_*_route_drc.rpt]]
if {![llength $reports]} {
  error "$name: no report of the ECO's routes in $::env(LEVEL_DIR)"
}
set last [lindex [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $reports] end]
set stream [open $last]
set text [read $stream]
close $stream
set violations [regexp -all -line {^violation type:} $text]
set names [dict create]
foreach {- net_name} [regexp -all -inline {net:(\S+)} $text] {
  dict set names $net_name 1
}
puts "$name: [file tail $last] holds $violations violations on [dict size $names] nets"
if {$violations == 0} {
  exit
}
mvc_open [file join $::env(LEVEL_DIR) eco.odb]
mvc_routing_layers route
set block [ord::get_db_block]
global_route -start_incremental
set taken 0
foreach net_name [dict keys $names] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "$name: no net $net_name in eco.odb"
  }
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  # The global router reroutes only nets that it sees made or changed: a pin
  # taken off and put back left net128's guides as they were ("rerouting 0
  # nets"). The pins move to a net made anew under the same name, which it
  # routed along the partition's west edge, 799 um, as in eco-18.
  set fresh [odb::dbNet_create $block ${net_name}_eco_clean]
  $fresh setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    mvc_reconnect $iterm $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $net_name
  incr taken
  puts "$name: $net_name taken up"
}
if {$taken == 0} {
  error "$name: the violations name no signal net"
}
global_route -end_incremental -allow_congestion -congestion_report_file [file join $::env(LEVEL_DIR) congestion_$name.rpt]
foreach net_name [dict keys $names] {
  set net [$block findNet $net_name]
  if {![$net isSpecial] && [llength [$net getGuides]] == 0} {
    error "$name: $net_name has no guides"
  }
}
mvc_write eco_edit
