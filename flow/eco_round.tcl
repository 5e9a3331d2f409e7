source $::env(PROJECT_DIR)/flow/lib.tcl
source $::env(PROJECT_DIR)/flow/eco_clock.tcl
if {!$::env(MVC_ECO)} {
  puts "eco_round: none at this level"
  exit
}

set round [mvc_eco_round $::env(ECO_ROUND)]
if {$round eq ""} {
  puts "eco_round: no round $::env(ECO_ROUND) at this level"
  exit
}
lassign $round mode corner
if {$corner ne ""} {
  set ::env(CORNERS) $corner
}
set name eco_round_$::env(ECO_ROUND)
set sdc [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
puts "$name: $mode mode, corners $::env(CORNERS)"
set input [file join $::env(LEVEL_DIR) eco.odb]
if {[mvc_eco_chained] && [file exists [file join $::env(LEVEL_DIR) eco_edit.odb]]} {
  set input [file join $::env(LEVEL_DIR) eco_edit.odb]
}
mvc_open_extracted $input $sdc

remove_fillers
set before [mvc_net_pins]
set masters [mvc_cell_masters]
global_route -start_incremental
# setup is repaired in the functional rounds, or with a divided clock in
# the functional round of its setup corner
if {$mode eq "func" && ($corner eq "" || $corner in $::env(MVC_SETUP_CORNERS))} {
  repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)
  if {[mvc_env_list ECO_REPAIR_VIOLATORS] eq "1"} {
    mvc_repair_violators $name
  }
  mvc_buffer_macro_outputs $name
  mvc_buffer_setup_drivers $name
  # The last round's route moves the slack it leaves: at the top setup came
  # back 0.076 and 0.078 ns lower than the repair left it (runs top-t17 and
  # top-t17b), so that round may aim further (ECO_LAST_SETUP_MARGIN).
  set margin $::env(ECO_SETUP_MARGIN)
  if {![mvc_eco_more $::env(ECO_ROUND)] && [mvc_env_list ECO_LAST_SETUP_MARGIN] ne ""} {
    set margin $::env(ECO_LAST_SETUP_MARGIN)
    puts "$name: setup repaired with $margin ns of margin"
  }
  repair_timing -setup -setup_margin $margin -repair_tns 100 -verbose
  mvc_write_setup_nets $name
}
# Nets that only shift times (the scan enable's fanout is held constant in
# func) are repaired for slew and capacitance in the shift rounds too, with
# the functional rounds' margin: a fanout buffer of eco-14 drove 304.7 fF in
# shift (300 fF allowed), and with only the drivers over their limits
# repaired (eco-16) a sg13g2_buf_1 on the scan enable of two clock gates
# came back from the route at 2.538 ns of slew (2.507 ns allowed).
if {$mode eq "shift" && [mvc_env_list ECO_SHIFT_ELECTRICAL] eq "1"} {
  repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)
  mvc_repair_violators $name
}
if {$::env(MVC_REPAIR_HOLD)} {
  mvc_free_delay_cells
  # the shift rounds, and the functional rounds of a corner that sees no
  # setup, keep the nets of paths near setup (flow/lib.tcl)
  set blind [expr {$mode eq "shift" || ($corner ne "" && $corner ni $::env(MVC_SETUP_CORNERS))}]
  set protected [expr {$blind ? [mvc_protect_setup_nets $name 1] : 0}]
  if {$mode eq "func"} {
    mvc_hold_uncertainty $name
  }
  if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(MVC_HOLD_BUFFER_PERCENT) -verbose} message]} {
    puts "$name: hold repair stopped: $message"
  }
  if {$protected} {
    mvc_hold_on_branches $name
    mvc_protect_setup_nets $name 0
  }
}

# the last round sees the clock wires that the earlier routes left
if {![mvc_eco_more $::env(ECO_ROUND)]} {
  mvc_clock_pin_slew $name
}
mvc_place_changed $masters

# The last round may keep the wires of the nets it left alone
# (ECO_LAST_KEEP_WIRES): the partition's rounds route every wire again, and
# after its last one, a shift round, eco-19 missed setup by 0.071 ns on a
# path that the functional round had left 0.49 ns clear.
if {![mvc_eco_more $::env(ECO_ROUND)] && [mvc_env_list MVC_ECO_LAST_ROUND] ne "" \
  && [mvc_env_list ECO_LAST_KEEP_WIRES] eq "1"} {
  set ::env(MVC_ECO_KEEP_WIRES) 1
  puts "$name: the last round keeps the wires of unchanged nets"
}
mvc_route_changed $name $before
mvc_write eco_edit
