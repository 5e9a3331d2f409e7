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
  # clock nets are routed on the middle layers, so their estimate follows them
  set_wire_rc -clock -layers $::env(MVC_CLOCK_RC_LAYERS)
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

# a routed database with propagated clocks and extracted wires
proc mvc_open_extracted {odb name} {
  set ::clock_tree_built 1
  mvc_open $odb $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  mvc_routing_layers route
  set_dont_use $::env(DONT_USE_CELLS)
  mvc_read_extracted $name
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# extracted wires, with the rules' capacitance scaled by 1.12 at the slow
# corner and 0.88 at the fast one, as sign-off reads them
proc mvc_read_extracted {name} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef [file join $::env(LEVEL_DIR) ${name}_$corner.spef]
  }
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(LEVEL_DIR) ${name}_$corner.spef]
  }
}

# setup, then hold, on the routed database; the buffer cap ends the hold
# repair with RSZ-0060, and what is left stays for sign-off to show
proc mvc_eco_timing {name} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  if {$::env(MVC_REPAIR_HOLD)} {
    if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(MVC_HOLD_BUFFER_PERCENT) -verbose} message]} {
      puts "$name: hold repair stopped: $message"
    }
  }
}

# Every signal wire is routed again: an incremental detailed route over the
# old wires stopped on non-orthogonal segments (DRT-1010) at the pins of
# the block's edge and of the SRAMs.
proc mvc_route_again {name} {
  set block [ord::get_db_block]
  set taken 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr taken
    }
  }
  puts "$name: wires of $taken nets taken up"
  global_route -congestion_report_file [file join $::env(LEVEL_DIR) congestion_$name.rpt] \
    -congestion_iterations 50 -verbose

  filler_placement $::env(FILL_MASTERS)
  check_placement -verbose
  mvc_global_connect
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
    error "unrouted nets remain"
  }
}
