source $::env(PROJECT_DIR)/flow/lib.tcl
if {!$::env(MVC_ECO) || [mvc_env_list ECO_FIX_CORNERS] eq ""} {
  puts "eco_fix: none at this level"
  exit
}

# The last ECO round repairs on nets that it has just changed, which have no
# wires yet, and the route then takes back what the estimate gave: top-t25's
# last round left u_sequencer.data[10] 0.197 ns clear of setup, and after its
# route sign-off read -0.455 ns there. This stage repairs the routed
# database again without new data nets: cells are sized, a register still
# short of setup may take a delay on its clock, and hold is mended with
# delay cells beside their loads.

# A register within ECO_FIX_SKEW_SLACK of setup after the sizing takes its
# clock through ECO_FIX_CLOCK_DELAY when its data input is ECO_FIX_SKEW_ROOM
# clear of hold and every path that it launches is that clear of setup. On top-t25 the
# paths from u_window3/cfg_ready into u_sequencer.data[10] and data[7]
# missed setup by 0.515 and 0.274 ns after sizing alone (run eco-fix-1),
# with 1.38 and 1.63 ns of hold and 3.98 and 2.48 ns of setup after them at
# the slow corner, and no larger size of their sg13g2_nand4_1,
# sg13g2_nand3b_1 and sg13g2_nor4_2.
proc mvc_clock_delay_on_endpoints {name} {
  set master_name [mvc_env_list ECO_FIX_CLOCK_DELAY]
  if {$master_name eq ""} {
    return 0
  }
  set master [[ord::get_db] findMaster $master_name]
  set room $::env(ECO_FIX_SKEW_ROOM)
  set block [ord::get_db_block]
  # each search of paths ends the ones found before it
  set ends {}
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_FIX_SKEW_SLACK) -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint] [get_property $path slack]
  }
  set chosen {}
  foreach {data_pin short} $ends {
    if {[get_property $data_pin is_port]} continue
    set cell [get_cells -of_objects $data_pin]
    # flip-flops only: a clock gate's delay would move every register behind it
    set clock_pins {}
    set outputs 0
    foreach pin [get_pins -of_objects $cell] {
      if {[string match */CLK [get_full_name $pin]]} {
        set clock_pins $pin
      }
      if {[string match */Q [get_full_name $pin]]} {
        incr outputs
      }
    }
    if {$clock_pins eq "" || $outputs == 0} continue
    set hold [get_property [lindex [find_timing_paths -path_delay min -to $data_pin] 0] slack]
    set launched [find_timing_paths -path_delay max -from $clock_pins -group_path_count 1]
    set after [expr {[llength $launched] ? [get_property [lindex $launched 0] slack] : $room}]
    set line [format "%s at %.3f ns of setup, %.3f ns of hold and %.3f ns of setup after it" [get_full_name $data_pin] $short $hold $after]
    if {$hold < $room || $after < $room} {
      puts "$name: $line, no clock delay"
      continue
    }
    lappend chosen [sta::sta_to_db_pin $clock_pins] $line
  }

  # the paths found above are not read again once the netlist changes
  set count 0
  foreach {iterm line} $chosen {
    incr count
    set net [$iterm getNet]
    lassign [mvc_free_names ${name}_clock_delay_$count ${name}_clock_delay_net_$count] inst_name net_name
    set delay [odb::dbInst_create $block $master $inst_name]
    set out [odb::dbNet_create $block $net_name]
    $out setSigType CLOCK
    mvc_reconnect $iterm $out
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $out
    lassign [$iterm getAvgXY] - x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    puts "$name: $line, $master_name before its clock"
  }
  puts "$name: $count registers given a clock delay"
  return $count
}

set corner $::env(ECO_FIX)
if {$corner ni [mvc_env_list ECO_FIX_CORNERS]} {
  puts "eco_fix: no fix at the $corner corner"
  exit
}
set ::env(CORNERS) $corner
set name eco_fix_$corner
set input [file join $::env(LEVEL_DIR) eco.odb]
if {[file exists [file join $::env(LEVEL_DIR) eco_edit.odb]]} {
  set input [file join $::env(LEVEL_DIR) eco_edit.odb]
}
puts "$name: func mode, corner $corner, on [file tail $input]"
mvc_open_extracted $input

remove_fillers
set before [mvc_net_pins]
set masters [mvc_cell_masters]
global_route -start_incremental

# setup at its own corner, then the nets near setup listed for the next
if {$corner in $::env(MVC_SETUP_CORNERS)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_buffer_removal -skip_gate_cloning \
    -repair_tns 100 -verbose
  mvc_clock_delay_on_endpoints $name
  mvc_write_setup_nets $name
}

# hold, keeping the listed nets at a corner that sees no setup
mvc_free_delay_cells
set protected 0
if {$corner ni $::env(MVC_SETUP_CORNERS)} {
  set protected [mvc_protect_setup_nets $name 1]
}
mvc_hold_uncertainty $name
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(MVC_HOLD_BUFFER_PERCENT) -verbose} message]} {
  puts "$name: hold repair stopped: $message"
}
if {$protected} {
  mvc_hold_on_branches $name
  mvc_protect_setup_nets $name 0
}
report_worst_slack -max
report_worst_slack -min

mvc_place_changed $masters
set ::env(MVC_ECO_KEEP_WIRES) 1
mvc_route_changed $name $before
mvc_write eco_edit
