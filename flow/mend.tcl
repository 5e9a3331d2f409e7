source $::env(PROJECT_DIR)/flow/lib.tcl
# The top's last edit of the ECO's database, before the final stage: gated
# clock nets that the ECO's incremental global route sent round a detour get
# a route of their own, and hold in shift is repaired at the fast corner.
#
# On top-t26 the ECO's legalization moved the first buffer of
# u_registers g_window[0].g_slot[6] lane 1 by 6.24 um; the incremental global
# route then gave the net from it to the next two buffers (156 um between its
# pins) guides over 7 to 842 um in x and 310 to 698 um in y, and the
# detailed router followed them with 2,286 um of wire (426 fF at the slow
# corner). Twelve other gated clock nets of the register file came out of
# the ECO 1.6 to 3.9 times as long as on the routed database (88 to 319 um
# for the net behind the clock gate of g_window[3].g_slot[11] lane 3), and
# 25 of their registers came 1.2 to 1.9 ns after the mean of the clk_core
# registers, where sign-off's port skew in shift, in which scan_en makes
# every register a port register, allows 1.2 ns. The incremental global
# route keeps a net's guides while its pins stay in their global-routing
# cells, so destroying the wire alone changes nothing: with wire and guides
# removed, global_route routes only the nets without a wire (five nets in
# 7 s on top-t26's database), and gave that net guides over 382 to 475 um
# in x.
#
# Shift hold is repaired here because the ECO's last stage repairs func
# only: top-t26 missed shift hold at the fast corner by 0.016 ns, from
# scan_in[0] to u_arbiter.u_axi_master.mem_arid[4].

if {!$::env(MVC_ECO)} {
  puts "mend: none at this level"
  exit
}
set name mend
set ::env(CORNERS) fast
mvc_open_extracted [file join $::env(LEVEL_DIR) eco.odb] $::env(SHIFT_SDC_FILE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# routed length of a wire, in database units
proc mvc_wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return $length
}

# whether a clock net lies behind a clock gate, through buffers only
proc mvc_gated_branch {net} {
  for {set step 0} {$step < 16} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return 1
    }
    if {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL" || $net eq ""} {
      return 0
    }
  }
  return 0
}

# A gated clock net is taken as detoured when its wire is longer than 1.5
# times the half perimeter of its pins plus 100 um and it lies behind a
# clock gate. On top-t26's final database 24 clock nets are over that bar
# (read from its DEF), of which five carry the divided clock, one ends at a
# port and one is in clk_core's own tree. The divided clock's nets are left
# alone: the ECO balances the forwarded clk_ctl_out against their wires.
set detour_factor 1.5
set detour_um 100
set detours {}
set checked 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  if {[mvc_net_at_edge $net] || ![mvc_gated_branch $net]} continue
  incr checked
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
  set length [expr {[mvc_wire_length [$net getWire]] / double($micron)}]
  if {$length > $detour_factor * $span + $detour_um} {
    lappend detours $net
    puts [format "%s: %s has %.1f um of wire for %.1f um between its pins" $name [$net getName] $length $span]
  }
}
puts "$name: [llength $detours] of $checked gated clock nets detoured"

remove_fillers
set before [mvc_net_pins]
set masters [mvc_cell_masters]

# hold in shift at the fast corner, keeping the nets of paths near setup
if {$::env(MVC_REPAIR_HOLD)} {
  mvc_free_delay_cells
  set protected [mvc_protect_setup_nets $name 1]
  if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(MVC_HOLD_BUFFER_PERCENT) -verbose} message]} {
    puts "$name: hold repair stopped: $message"
  }
  if {$protected} {
    mvc_hold_on_branches $name
    mvc_protect_setup_nets $name 0
  }
  report_worst_slack -min
}
mvc_place_changed $masters

# nets whose pins changed, and the detoured ones, lose wire and guides; the
# global route then routes only the nets without a wire
set taken 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set key [$net getName]
  set changed [expr {![dict exists $before $key] || [dict get $before $key] ne [mvc_pins_of $net]}]
  if {!$changed && [lsearch -exact $detours $net] < 0} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
  $net clearGuides
}
puts "$name: the wires and guides of $taken nets taken up"
global_route -allow_congestion -congestion_report_file [file join $::env(LEVEL_DIR) congestion_$name.rpt]
set unguided 0
foreach net [mvc_unwired_nets] {
  if {[llength [$net getGuides]] == 0} {
    incr unguided
    puts "$name: [$net getName] has no guides"
  }
}
if {$unguided > 0} {
  error "$name: $unguided nets without guides"
}
foreach net $detours {
  set xs {}
  set ys {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  puts [format "%s: %s guided over %.0f to %.0f um in x, %.0f to %.0f um in y" $name [$net getName] \
    [expr {[tcl::mathfunc::min {*}$xs] / double($micron)}] [expr {[tcl::mathfunc::max {*}$xs] / double($micron)}] \
    [expr {[tcl::mathfunc::min {*}$ys] / double($micron)}] [expr {[tcl::mathfunc::max {*}$ys] / double($micron)}]]
}
filler_placement $::env(FILL_MASTERS)
check_placement -verbose
mvc_global_connect
mvc_write mend_edit
