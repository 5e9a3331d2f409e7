proc mvc_read_libraries {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# With several corners in one session, a divided clock takes the slow
# corner's latency up to its divider at the fast corner too. A level with
# such a clock repairs setup with MVC_SETUP_CORNERS loaded and hold in a
# session of its own with MVC_HOLD_CORNERS.
proc mvc_session_corners {kind} {
  set name MVC_[string toupper $kind]_CORNERS
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set ::env(CORNERS) $::env($name)
  }
}

# a list from the environment, empty where the level does not set it
proc mvc_env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc mvc_hold_apart {} {
  return [expr {[info exists ::env(MVC_HOLD_CORNERS)] && $::env(MVC_HOLD_CORNERS) ne ""}]
}

# stage database with Liberty, constraints and wire models
proc mvc_open {odb {sdc ""}} {
  mvc_read_libraries
  read_db $odb
  if {$sdc ne ""} {
    mvc_read_sdc $sdc
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  # clock nets are routed on the middle layers, so their estimate follows
  # them, on the platform's values, against which it was measured (probe-3)
  set_wire_rc -clock -layers $::env(MVC_CLOCK_RC_LAYERS)
  mvc_scale_wire_capacitance
}

# MVC_WIRE_CAP_SCALE, where a level sets it, multiplies the capacitance that
# the platform gives the layers of MVC_WIRE_CAP_SCALE_LAYERS (setRC.tcl),
# which the estimates on global-route wires read; the placement estimate's
# wire model stays. On top-t21's routed database, nets that the global
# route estimated at 0.1 to 0.2 pF extracted 1.39 times their estimate at
# the median and 2.01 times at the 90th percentile, and two-pin nets over
# 50 fF, which the global route takes up to Metal4 and Metal5, 1.64 times,
# while nets under 0.1 pF extracted 0.91 to 0.96 times theirs and the
# placement estimate came within 0.98 times at the median. The repairs on
# global-route wires therefore left long nets on weak drivers, which the
# ECO then rebuffered by the hundred (runs/top_t21.rst). Scaling every
# layer and the placement model by 1.4 instead held the placement repair
# at -0.67 ns on paths that top-t21 had closed there.
proc mvc_scale_wire_capacitance {} {
  set scale [mvc_env_list MVC_WIRE_CAP_SCALE]
  if {$scale eq ""} {
    return
  }
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $stream]
  close $stream
  set scaled {}
  foreach layer [mvc_env_list MVC_WIRE_CAP_SCALE_LAYERS] {
    if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $text - resistance capacitance]} {
      error "mvc_scale_wire_capacitance: setRC.tcl gives no capacitance for $layer"
    }
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    lappend scaled $layer
  }
  if {![llength $scaled]} {
    error "mvc_scale_wire_capacitance: MVC_WIRE_CAP_SCALE_LAYERS names no layer"
  }
  puts "mvc_scale_wire_capacitance: [join $scaled {, }] at $scale times setRC.tcl's capacitance"
}

# a database whose clock tree is built, with propagated clocks and placement wires
proc mvc_open_built {odb sdc} {
  set ::clock_tree_built 1
  mvc_open $odb $sdc
  set_propagated_clock [all_clocks]
  mvc_routing_layers
  set_dont_use $::env(DONT_USE_CELLS)
  estimate_parasitics -placement
}

# A routed database with propagated clocks and the wires that a session of
# its own extracted (flow/eco_extract.tcl): extraction rewrites the wires
# in the database, so that the detailed router no longer read them as it
# had left them (DRT-1010, and 375,114 violations where 2,056 were left
# without it). Placement estimates loaded ahead of the SPEF stop the repair
# (EST-0104, inconsistent parasitics state).
proc mvc_open_extracted {odb {sdc ""}} {
  set ::clock_tree_built 1
  if {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
  }
  mvc_open $odb $sdc
  set_propagated_clock [all_clocks]
  mvc_routing_layers route
  set_dont_use $::env(DONT_USE_CELLS)
  # A net that the repair makes has no wire in the session, so it sizes new
  # buffers for pin loads alone: a sg13g2_buf_1 from repair_design drove
  # 253 fF once routed (1.26 ns, the worst setup path of run eco-10). The
  # weakest buffers are barred from the ECO.
  if {[info exists ::env(ECO_DONT_USE)]} {
    set_dont_use $::env(ECO_DONT_USE)
  }
  mvc_bar_delay_cells
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(LEVEL_DIR) eco_$corner.spef]
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# With the weakest buffers barred, repair_design took sg13g2_dlygate4sd3_1
# as its smallest buffer: two of them on one fanout split cost 2.65 ns, and
# the top missed setup by 1.584 ns there (run top-t6). The delay cells are
# barred from electrical and setup repair and freed for hold repair.
proc mvc_bar_delay_cells {} {
  set cells [mvc_env_list ECO_DELAY_CELLS]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}

proc mvc_free_delay_cells {} {
  set cells [mvc_env_list ECO_DELAY_CELLS]
  if {[llength $cells]} {
    unset_dont_use $cells
  }
}

# repair_design sizes against its own wire estimate, which a session on
# extracted wires lacks (EST-0027), so drivers over their limits on the
# extracted wires can stay as they were: a sg13g2_nand3_1 placed 380 um
# from its fan-in and its load kept 3.05 ns of slew on 225 fF (run eco-10).
# Each driver that the timer still finds over its slew or capacitance limit
# takes the next stronger size of its cell; one that has none, or a macro
# pin, hands its loads to a sg13g2_buf_4 beside it.
proc mvc_violating_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    if {[get_ports -quiet $name] ne ""} continue
    # brackets in the instance's name are escaped, a macro's bus bit is not
    set split [string last / $name]
    set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]
    set pin [get_pins -quiet $inst_name/[string range $name [expr {$split + 1}] end]]
    if {$pin eq ""} {
      error "electrical violator $name is not a pin"
    }
    if {[get_property $pin direction] ne "output"} {
      set net [get_nets -quiet -of_objects $pin]
      set pin ""
      if {$net ne ""} {
        foreach other [get_pins -quiet -of_objects $net] {
          if {[get_property $other direction] eq "output"} {
            set pin $other
          }
        }
      }
      if {$pin eq ""} continue
    }
    dict set drivers [get_full_name $pin] $pin
  }
  return [dict values $drivers]
}

proc mvc_stronger_cell {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib_cell [get_lib_cells -quiet ${base}_*] {
    set other [get_name $lib_cell]
    if {![regexp "^${base}_(\[0-9\]+)\$" $other -> other_drive]} continue
    if {[get_property $lib_cell dont_use]} continue
    if {$other_drive > $drive && ($best eq "" || $other_drive < $best_drive)} {
      set best $other
      set best_drive $other_drive
    }
  }
  return $best
}

# a buffer beside a driver takes over all its loads; returns the buffer
# a name for a new instance and its net that neither holds yet: a round run
# again on its own edit found its names taken (ODB-0440, run top-t17b)
proc mvc_free_names {inst_name net_name} {
  set block [ord::get_db_block]
  set base_inst $inst_name
  set base_net $net_name
  set count 0
  while {[$block findInst $inst_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
    incr count
    set inst_name ${base_inst}_$count
    set net_name ${base_net}_$count
  }
  return [list $inst_name $net_name]
}

# an instance's pin moved to another net, past the instance's dont_touch
proc mvc_reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc mvc_buffer_beside {iterm master inst_name net_name} {
  set block [ord::get_db_block]
  lassign [mvc_free_names $inst_name $net_name] inst_name net_name
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $inst_name]
  set out [odb::dbNet_create $block $net_name]
  set loads {}
  foreach load [$net getITerms] {
    if {![$load isOutputSignal]} {
      lappend loads $load
    }
  }
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc mvc_repair_violators {name} {
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set resized 0
  set buffered 0
  foreach pin [mvc_violating_drivers] {
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set stronger [mvc_stronger_cell [get_property $cell ref_name]]
    if {$stronger ne "" && ![$inst isDoNotTouch]} {
      replace_cell $cell $stronger
      incr resized
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      puts "$name: clock net [$net getName] left to the clock tree"
      continue
    }
    incr buffered
    mvc_buffer_beside $iterm $buffer_master ${name}_electrical_$buffered ${name}_electrical_net_$buffered
  }
  puts "$name: of the drivers over a slew or capacitance limit, $resized sized up and $buffered buffered"
}

# An SRAM output drives its net alone, and the route after the last repair
# moves its wire: top-t17c's sign-off read 70.94 fF at a line buffer's
# B_DOUT[22] (64 fF allowed at the slow corner), whose 67 fF of wire ran to
# a buffer that repair_design had placed 254 um away, where the ECO's last
# round, which buffers only drivers over their limits, had seen less. Each
# output of a macro named in ECO_MACRO_OUTPUT_MASTERS that drives more than
# ECO_MACRO_OUTPUT_CAP (fF, on the round's extracted wires) hands its loads
# to an ECO_MACRO_OUTPUT_BUFFER beside the pin.
proc mvc_buffer_macro_outputs {name} {
  set limit [mvc_env_list ECO_MACRO_OUTPUT_CAP]
  if {$limit eq ""} {
    return 0
  }
  set master [[ord::get_db] findMaster [mvc_env_list ECO_MACRO_OUTPUT_BUFFER]]
  if {$master eq "NULL"} {
    error "$name: no master [mvc_env_list ECO_MACRO_OUTPUT_BUFFER]"
  }
  set scene [sta::cmd_scene]
  set drivers {}
  foreach pattern [mvc_env_list ECO_MACRO_OUTPUT_MASTERS] {
    foreach cell [get_cells -quiet -filter "ref_name =~ $pattern" *] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set load [expr {1000.0 * [sta::capacitance_sta_ui [$net capacitance $scene max]]}]
        if {$load > $limit} {
          lappend drivers [list $pin $load]
        }
      }
    }
  }
  set count 0
  foreach driver $drivers {
    lassign $driver pin load
    incr count
    puts [format "%s: %s drives %.2f fF, buffered beside the pin" $name [get_full_name $pin] $load]
    mvc_buffer_beside [sta::sta_to_db_pin $pin] $master ${name}_macro_out_$count ${name}_macro_out_net_$count
  }
  puts "$name: $count macro outputs over $limit fF buffered"
  return $count
}

# Setup repair on extracted wires sizes cells but inserts no buffer
# (RSZ-0075, makeBufferedNet failed), so a weak gate on a long wire stays:
# the worst path of top-t9 ran through a sg13g2_nor4_2 that drove 109 fF of
# wire to one load (1.46 ns of slew, 1.28 ns of delay). Before the setup
# repair, each driver on a path short of setup whose output slew is over
# ECO_SETUP_BUFFER_SLEW hands its loads to an ECO_SETUP_BUFFER beside it.
proc mvc_buffer_setup_drivers {name} {
  set limit [mvc_env_list ECO_SETUP_BUFFER_SLEW]
  if {$limit eq ""} {
    return 0
  }
  set master [[ord::get_db] findMaster [mvc_env_list ECO_SETUP_BUFFER]]
  set drivers [dict create]
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      if {[get_property $pin slew_max] < $limit} continue
      dict set drivers [get_full_name $pin] $pin
    }
  }
  set count 0
  foreach pin [dict values $drivers] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
    puts [format "%s: %s (%s, %.3f ns of slew) buffered" $name [get_full_name $pin] \
      [get_property [get_cells -of_objects $pin] ref_name] [get_property $pin slew_max]]
    incr count
    mvc_buffer_beside $iterm $master ${name}_setup_$count ${name}_setup_net_$count
  }
  puts "$name: $count drivers over $limit ns of slew on [llength $paths] paths short of setup buffered"
  return $count
}

# Hold repair in the functional mode aims past the SDC's hold uncertainty
# where ECO_HOLD_UNCERTAINTY names a clock and the uncertainty to repair
# with. The nets at the ports are always routed again after the repair, and
# the output hold at ctl_rdata against clk_ctl_out, met in the repair,
# missed by 0.040 ns at the fast corner after the route (run top-t9).
proc mvc_hold_uncertainty {name} {
  foreach {clock uncertainty} [mvc_env_list ECO_HOLD_UNCERTAINTY] {
    set found [get_clocks -quiet $clock]
    if {$found eq ""} continue
    set_clock_uncertainty -hold $uncertainty $found
    puts "$name: hold repaired with $uncertainty ns of uncertainty on $clock"
  }
}

# The shift rounds repair hold with only the shift constraints loaded, so
# they cannot see functional setup: four delay cells that the shift round at
# the fast corner put on a path into u_sequencer.data[21] cost it 2.68 ns,
# and the top missed setup by 1.333 ns there (run top-t7). The functional
# setup round lists the nets of its paths with less than
# ECO_PROTECT_SETUP_SLACK of slack, and the later hold rounds leave them
# alone.
proc mvc_protected_nets_file {} {
  return [file join $::env(LEVEL_DIR) eco_setup_nets.txt]
}

proc mvc_write_setup_nets {name} {
  set limit [mvc_env_list ECO_PROTECT_SETUP_SLACK]
  if {$limit eq ""} return
  set nets [dict create]
  set paths [find_timing_paths -path_delay max -slack_max $limit -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set db_net [sta::sta_to_db_net $net]
      if {$db_net ne "NULL" && $db_net ne ""} {
        dict set nets [$db_net getName] 1
      }
    }
  }
  set stream [open [mvc_protected_nets_file] w]
  puts $stream [join [dict keys $nets] \n]
  close $stream
  puts "$name: [dict size $nets] nets on [llength $paths] paths within $limit ns of setup kept from the hold rounds"
}

# dont_touch on the listed nets, or off again; returns how many were found
proc mvc_protect_setup_nets {name on} {
  set file [mvc_protected_nets_file]
  if {[mvc_env_list ECO_PROTECT_SETUP_SLACK] eq ""} {
    return 0
  }
  if {![file exists $file]} {
    error "$name: no list of setup nets ($file)"
  }
  set stream [open $file]
  set names [split [string trim [read $stream]] \n]
  close $stream
  set block [ord::get_db_block]
  set found 0
  foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    $net setDoNotTouch $on
    incr found
  }
  if {$on} {
    puts "$name: $found of [llength $names] setup nets kept from hold repair"
  }
  return $found
}

# A hold round of one corner cannot see setup at another: the functional
# hold round at the fast corner put two sg13g2_dlygate4sd3_1 (1.48 ns at the
# slow corner) on the shared end of the paths into u_sequencer.data, and
# setup missed there by 0.413 ns (run top-t15). Those rounds keep the nets
# listed by the last setup repair, and each hold path still short is given
# ECO_BRANCH_HOLD_CELL on the last net of the path that is not kept, before
# its load on the path only: no path within ECO_PROTECT_SETUP_SLACK of setup
# runs through that net, so none of them is slowed.
proc mvc_hold_on_branches {name} {
  set master_name [mvc_env_list ECO_BRANCH_HOLD_CELL]
  if {$master_name eq ""} {
    return 0
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "$name: no cell $master_name for hold on branches"
  }
  set block [ord::get_db_block]
  set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set loads [dict create]
  set unreached 0
  foreach path $paths {
    set found ""
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} continue
      if {[mvc_net_at_edge $net] && [llength [$net getBTerms]]} continue
      set found $iterm
      break
    }
    if {$found eq ""} {
      incr unreached
      puts [format "%s: hold %.3f ns at %s, every net of the path kept" $name \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      continue
    }
    set key "[[$found getInst] getName]/[[$found getMTerm] getName]"
    if {![dict exists $loads $key]} {
      dict set loads $key $found
      puts [format "%s: hold %.3f ns at %s, %s before %s" $name [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] $master_name $key]
    }
  }
  set count 0
  foreach iterm [dict values $loads] {
    incr count
    set net [$iterm getNet]
    lassign [mvc_free_names ${name}_branch_hold_$count ${name}_branch_hold_net_$count] inst_name net_name
    set cell [odb::dbInst_create $block $master $inst_name]
    set out [odb::dbNet_create $block $net_name]
    mvc_reconnect $iterm $out
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $out
    lassign [$iterm getAvgXY] - x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  puts "$name: [llength $paths] hold paths short after the repair, $count branch cells, $unreached paths with every net kept"
  return $count
}

# The ECO rounds after the first, each a session of its own on the wires
# that the rounds before left, as {mode corner}. A level with a divided
# clock repairs hold one corner at a time, in each mode. Elsewhere a second
# functional round repairs again where a net came back longer (a
# sg13g2_nand4_1 on 106 fF, 1.56 ns, run eco-9), and the shift round
# repairs hold on the scan paths.
proc mvc_eco_round {round} {
  if {[mvc_hold_apart]} {
    set rounds {}
    foreach mode {func shift} {
      foreach corner $::env(MVC_HOLD_CORNERS) {
        lappend rounds [list $mode $corner]
      }
    }
  } else {
    set rounds {{func ""} {shift ""}}
  }
  # a last round, as {mode corner}, after the others
  set last [mvc_env_list MVC_ECO_LAST_ROUND]
  if {$last ne ""} {
    lappend rounds $last
  }
  return [lindex $rounds [expr {$round - 1}]]
}

# With MVC_ECO_CHAIN set, the first session's edit is routed, and the
# rounds after it edit one after another without a route between them, each
# reading the wires that the round's extraction saw (new and changed nets
# have none); the last edit is routed once. A detailed route of the top took
# half an hour, and five of them would have taken two and a half hours. A
# repair before each route and another on the routed wires matter: the
# partition whose three sessions were routed once lost 0.74 ns of setup
# against the one routed after each (runs eco-11 and eco-10).
proc mvc_eco_chained {} {
  return [expr {[info exists ::env(MVC_ECO_CHAIN)] && $::env(MVC_ECO_CHAIN)}]
}

# whether a round follows the one given (0 for the first ECO session)
proc mvc_eco_more {round} {
  return [expr {[mvc_eco_round [expr {$round + 1}]] ne ""}]
}

# whether the round after the one given is the last round
# (MVC_ECO_LAST_ROUND), which edits the routed database again, on wires
# extracted anew
proc mvc_eco_before_last {round} {
  if {[mvc_env_list MVC_ECO_LAST_ROUND] eq ""} {
    return 0
  }
  return [expr {[mvc_eco_more $round] && ![mvc_eco_more [expr {$round + 1}]]}]
}

# setup, then hold, on the routed database; the buffer cap ends the hold
# repair with RSZ-0060, and what is left stays for sign-off to show
proc mvc_eco_timing {name} {
  mvc_buffer_setup_drivers $name
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  if {$::env(MVC_REPAIR_HOLD) && ![mvc_hold_apart]} {
    mvc_free_delay_cells
    mvc_hold_uncertainty $name
    if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(MVC_HOLD_BUFFER_PERCENT) -verbose} message]} {
      puts "$name: hold repair stopped: $message"
    }
  }
}

proc mvc_cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells that the ECO left as they were are locked while the new and resized
# ones are legalized, so that only those move and the wires of the rest
# stay. Where that finds no room, every cell may move.
proc mvc_place_changed {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set key [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $key] \
      && [dict get $masters $key] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    puts "ECO legalization with the unchanged cells locked failed ($message), every cell may move"
    detailed_placement
  }
  check_placement -verbose
}

# each signal net's pins, with the master, place and orientation of their cells
proc mvc_pins_of {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

proc mvc_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [mvc_pins_of $net]
    }
  }
  return $pins
}

# whether a net ends on a port or on a macro's pin
proc mvc_net_at_edge {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# The ECO's route. With MVC_ECO_KEEP_WIRES set, a net keeps its wire unless
# the edit changed its pins (a new, moved or resized cell on it) or it ends
# on a port or a macro pin, whose wires end on extended points that the
# detailed router refused to read back (DRT-1010, runs eco-6 and cts-c11);
# every net keeps its guides, so that the detailed router may take up a kept
# wire that is in the way and route it again. On top-t9's routed database a
# setup round changed 118 nets: 3,410 wires were taken up, 68,558 kept, and
# the route ended with no violation after four passes (6.5 minutes on four
# threads; run top-t10). An earlier kept-wire route, whose kept nets had
# their guides cleared, did not converge: new cells' pins under kept Metal2
# wires stayed 358 shorts after eight passes (run eco-10).
# Without it every wire is taken up and routed again along the guides it
# had; nets that the repair made or changed get guides from the incremental
# global route. Routed again, the wires came out other than the repair had
# seen them: the top lost 0.2 ns of setup in top-t9's last route.
# The edits come after global_route -start_incremental, and this ends the
# incremental route.
proc mvc_route_changed {name before} {
  set keep [expr {[mvc_env_list MVC_ECO_KEEP_WIRES] eq "1"}]
  set changed 0
  set taken 0
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set key [$net getName]
    set net_changed [expr {![dict exists $before $key] || [dict get $before $key] ne [mvc_pins_of $net]}]
    incr changed $net_changed
    if {[$net getWire] eq "NULL"} continue
    if {$keep && !$net_changed && ![mvc_net_at_edge $net]} {
      incr kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
  puts "$name: $changed nets changed, the wires of $taken nets taken up and of $kept kept"
  global_route -end_incremental -allow_congestion -congestion_report_file [file join $::env(LEVEL_DIR) congestion_$name.rpt]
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
  filler_placement $::env(FILL_MASTERS)
  check_placement -verbose
  mvc_global_connect
  return $changed
}

# an unmatched object in the SDC is an error, not a warning
proc mvc_read_sdc {sdc} {
  set log [file join $::env(LEVEL_DIR) sdc_check.log]
  tee -quiet -file $log [list read_sdc $sdc]
  set stream [open $log]
  set text [read $stream]
  close $stream
  set misses [regexp -all -inline -line {^.*(?:not found|no valid objects|is not a valid (?:start|end) ?point).*$} $text]
  if {[llength $misses]} {
    error "constraints name objects that do not exist:\n[join $misses \n]"
  }
}

proc mvc_routing_layers {{stage place}} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MVC_CLOCK_LAYERS)
  if {$stage eq "place"} {
    # the placer reads the adjustments too and inflates cells by them, so it gets the platform's
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
    return
  }
  # crowding Metal2 slows detailed routing, so global routing keeps more of it free
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  foreach layer {Metal4 Metal5 TopMetal1} {
    if {[lsearch $::env(ROUTING_LAYERS) $layer] >= 0} {
      set_global_routing_layer_adjustment $layer 0.15
    }
  }
}

proc mvc_write {name} {
  write_db [file join $::env(LEVEL_DIR) $name.odb]
}

proc mvc_count {} {
  set cells 0
  set flops 0
  set area 0.0
  set macros 0
  set macro_area 0.0
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[regexp {^sg13g2_s?df} [$master getName]]} {
      incr flops
    }
  }
  return [dict create cells $cells flops $flops area $area macros $macros macro_area $macro_area]
}

# x pitch 0.48 and y pitch 0.42 follow the cells; the platform's own tracks miss them
proc mvc_make_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc mvc_snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc mvc_macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc mvc_macro_width {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc mvc_macro_height {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# cell hops from the ports matching pattern to each instance, nearest first
proc mvc_rank_by_distance {insts pattern} {
  set block [ord::get_db_block]
  set front {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend front [$bterm getNet]
    }
  }
  set seen_nets [dict create]
  set hops [dict create]
  set depth 0
  while {[llength $front] && $depth < 64} {
    incr depth
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen_nets [$net getId]]} continue
      dict set seen_nets [$net getId] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $hops $name]} continue
        dict set hops $name $depth
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
  }
  set ranked {}
  foreach inst $insts {
    set name [$inst getName]
    lappend ranked [list [expr {[dict exists $hops $name] ? [dict get $hops $name] : 999}] $name $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -index 1 $ranked]] {lindex $entry 2}]
}

proc mvc_place_pins {} {
  place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) \
    -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks
}

proc mvc_global_connect {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# every supply pin on its net, and each net one connected grid; before
# legalization the cells are off their rows, so only the grid itself is traced
proc mvc_check_supplies {{legal 0}} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] unconnected supply pins: [join [lrange $loose 0 9] {, }]"
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}

proc mvc_legalize {} {
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  estimate_parasitics -placement
}

# repair_timing can string rebuffer cells one after another on a side path;
# each buffer of such a chain that drives only the next one goes
proc mvc_remove_buffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
    if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      lappend names [$inst getName]
    }
  }
  # remove_buffers with no names strips every buffer, the clock tree too
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# detailed routing, then up to three rounds of diodes for the antennas the
# router left; the diodes need room, so the fill comes out around each repair
proc mvc_detailed_route {name} {
  set route_args [list -output_drc [file join $::env(LEVEL_DIR) ${name}_drc.rpt] -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  set round 0
  while {[check_antennas] && $round < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement $::env(FILL_MASTERS)
    check_placement -verbose
    mvc_global_connect
    detailed_route {*}$route_args
    incr round
  }
  check_antennas -report_file [file join $::env(LEVEL_DIR) ${name}_antennas.rpt]
  mvc_global_connect
  if {![design_is_routed]} {
    design_is_routed -verbose
    error "unrouted nets remain"
  }
}

# signal nets of more than one pin without a wire
proc mvc_unwired_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}
