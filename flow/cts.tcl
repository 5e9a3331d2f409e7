source $::env(PROJECT_DIR)/flow/lib.tcl
source $::env(PROJECT_DIR)/flow/gate_trees.tcl
source $::env(PROJECT_DIR)/flow/eco_clock.tcl
mvc_session_corners setup
mvc_open [file join $::env(LEVEL_DIR) place.odb] $::env(SDC_FILE)
mvc_routing_layers
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# The divider's clock pins stay off the tree while it is built: through the
# mux's bypass input the builder would take the clk_ctl registers for clk_core
# sinks without timing paths (CTS-0179) and balance clk_core against them.
set block [ord::get_db_block]
set root [[$block findBTerm $::env(MVC_ROOT_CLOCK)] getNet]
set tapped {}
foreach pattern $::env(MVC_ROOT_CLOCKED) {
  set pin_name [file tail $pattern]
  set inst_pattern [file dirname $pattern]
  foreach inst [$block getInsts] {
    if {![string match $inst_pattern [$inst getName]]} continue
    set iterm [$inst findITerm $pin_name]
    # tie cells take their load's name, so a pattern can match one
    if {$iterm eq "NULL"} continue
    if {[$iterm getNet] eq "NULL"} {
      error "cts: $pattern matches [$inst getName], whose $pin_name is not connected"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $kept
    lappend tapped $iterm
  }
}
if {[llength $tapped] != [llength $::env(MVC_ROOT_CLOCKED)]} {
  error "cts: [llength $tapped] pins for the patterns $::env(MVC_ROOT_CLOCKED)"
}

# Cells that the divider's flop drives stand beside it: placed 500 um away,
# the clock mux loaded the flop's output and its tap with 0.11 pF each.
if {[llength $tapped]} {
  lassign [[[lindex $tapped 0] getInst] getLocation] anchor_x anchor_y
  foreach name $::env(MVC_BESIDE_ROOT_CLOCKED) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "cts: no instance $name to stand beside the divider"
    }
    $inst setLocation $anchor_x $anchor_y
    $inst setPlacementStatus PLACED
  }
  detailed_placement
}

# a scan lockup latch after such a flop is clocked with it
foreach iterm $tapped {
  set output [[$iterm getInst] findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  foreach load [[$output getNet] getITerms] {
    set latch [$load getInst]
    if {![string match sg13g2_dllrq* [[$latch getMaster] getName]] || [[$load getMTerm] getName] ne "D"} continue
    set gate [$latch findITerm GATE_N]
    $gate disconnect
    lappend tapped $gate
    puts "cts: lockup [$latch getName] is clocked with [[$iterm getInst] getName]"
  }
}

# The tree builder builds the tree of each gated clock on its own and
# clusters no sinks of a net with fewer than 200 of them: a gated 128-bit
# word spreads its flops over 550 x 490 um and its root drove sixteen
# buffers over 470 um, and the gated trees' leaves drove flops up to 380 um
# away. The ECO then put a buffer before 2,716 flops, and the long nets read
# up to 0.37 ns slower at global route than estimated here (runs eco-19 and
# cts-s1). Every sink
# gets three buffers below its gate from the flow: flops below each clock
# gate, and the root clock's own flops in groups behind a buffer that stands
# in for a gate. The tree builder then builds one tree to the gates, the
# stand-ins and the SRAMs' stand-ins, and leaves the nets below them alone.
if {[mvc_env_list MVC_CTS_GATE_REACH] ne ""} {
  set micron [$block getDbUnitsPerMicron]
  set gated 0
  set gates 0
  set clone_reach [mvc_env_list MVC_CTS_GATE_CLONE]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [mvc_load_of $iterm]
      }
    }
    incr gated [llength $loads]
    if {$clone_reach ne ""} {
      foreach entry [mvc_clone_gate $inst [mvc_leaf_clusters $loads $clone_reach]] {
        lassign $entry gate gate_net cluster
        lassign [mvc_off_macros {*}[mvc_centre [mvc_cluster_loads $cluster]]] x y
        $gate setLocation $x $y
        mvc_leaf_tree $gate_net $cluster $x $y
        incr gates
      }
      continue
    }
    # the gate moves to the centre of its flops, and its root beside it
    lassign [mvc_off_macros {*}[mvc_centre $loads]] x y
    $inst setLocation $x $y
    mvc_gate_tree $net $loads $x $y
    incr gates
  }
  lassign $::env(MVC_CTS_GATE_STAND_IN) stand_in_master stand_in_reach stand_in_limit
  set direct {}
  set macros {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_slgcp* [$master getName]]} continue
    if {[$master isBlock]} {
      lappend macros [mvc_load_of $iterm]
    } else {
      lappend direct [mvc_load_of $iterm]
    }
  }
  if {$clone_reach ne ""} {
    set groups [mvc_leaf_clusters $direct $clone_reach]
    foreach cluster [concat $groups [lmap macro $macros {list [list {*}[lrange $macro 0 1] [list $macro]]}]] {
      lassign [mvc_centre [mvc_cluster_loads $cluster]] x y
      set net [mvc_tree_buffer $root $stand_in_master gate_stand_in $x $y]
      mvc_leaf_tree $net $cluster $x $y
    }
  } else {
    set groups [mvc_split_groups $direct [expr {$stand_in_reach * $micron}] $stand_in_limit]
    foreach group [concat $groups [lmap macro $macros {list $macro}]] {
      lassign [mvc_centre $group] x y
      set net [mvc_tree_buffer $root $stand_in_master gate_stand_in $x $y]
      mvc_gate_tree $net $group $x $y
    }
  }
  # a gate's own net, with the root as its one load, the builder passes by (CTS-0041)
  set_cts_config -skip_nets [lmap net $::mvc_tree_nets {$net getName}]
  set ::mvc_tree_nets {}
  estimate_parasitics -placement
  puts "cts: $gated flops below $gates clock gates, [llength $direct] flops in [llength $groups] groups and [llength $macros] macros behind stand-ins, $::mvc_tree_count buffers"
}

# The flow's own tree to the gates and stand-ins replaces the builder's,
# whose H-tree took five cells from the pin to a gate and ran up to 1.25 mm
# of wire to a stand-in 165 um from its root (run window-r1). Each level
# groups eight sinks at most within its reach behind a buffer at their
# centre, and the buffer beside the pin drives the last level. A root at the
# centre of the last level sent the clock 930 um up the partition and back
# to the gates beside the pin, which were then the latest (probe of cts-s2).
if {[mvc_env_list MVC_CTS_TREE] ne ""} {
  foreach input [mvc_top_tree [lmap iterm [mvc_loads_of $root] {mvc_load_of $iterm}] $::env(MVC_CTS_TREE)] {
    $input connect $root
  }
  estimate_parasitics -placement
}

# A chain of buffers, the first beside the clock pin and then one for each
# spacing of the way along the core's edge and up to the centre of the
# sinks, drives the tree. The pin's net then holds one buffer input where it
# held 214 fF over 1.2 mm, so that the insertion from the pin no longer
# depends on the driver outside.
if {[mvc_env_list MVC_CTS_TRUNK] ne ""} {
  lassign $::env(MVC_CTS_TRUNK) master_name spacing
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box [[$block findBTerm $::env(MVC_ROOT_CLOCK)] getBBox]
  set start_x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
  set start_y [expr {min(max([$box yCenter], [$core yMin] + 5 * $micron), [$core yMax])}]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [mvc_load_of $iterm]
    }
  }
  lassign [mvc_centre $loads] end_x end_y
  set run_x [expr {abs($end_x - $start_x)}]
  set length [expr {$run_x + abs($end_y - $start_y)}]
  set stops [list [expr {10 * $micron}]]
  while {[lindex $stops end] + 1.5 * $spacing * $micron < $length} {
    lappend stops [expr {[lindex $stops end] + $spacing * $micron}]
  }
  set net $root
  foreach stop $stops {
    if {$stop <= $run_x} {
      set x [expr {$start_x + ($end_x > $start_x ? $stop : -$stop)}]
      set y $start_y
    } else {
      set x $end_x
      set y [expr {$start_y + ($end_y > $start_y ? 1 : -1) * ($stop - $run_x)}]
    }
    set net [mvc_tree_buffer $net $master_name trunk [expr {round($x)}] [expr {round($y)}]]
  }
  foreach load $loads {
    mvc_reconnect [lindex $load 2] $net
  }
  estimate_parasitics -placement
  puts [format "cts: %d trunk buffers over %.0f um from the pin" [llength $stops] [expr {$length / $micron}]]

  # Each load of the trunk takes a chain of its own from beside the trunk's
  # last buffer, up and then across, one buffer for each spacing of the way.
  # Driven as one net, the seven branches of the flow's tree read 1.9 mm
  # of wire and 0.36 to 0.69 ns of slew at their ends, and global routing
  # made the far ones 0.09 ns slower and the near one 0.07 ns faster than
  # the placement estimate (run cts2-a).
  set branch [mvc_env_list MVC_CTS_BRANCH]
  if {$branch ne ""} {
    lassign $branch master_name spacing
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] start_x start_y
      }
    }
    set count 0
    foreach load [mvc_loads_of $net] {
      lassign [[$load getInst] getLocation] end_x end_y
      set rise [expr {abs($end_y - $start_y)}]
      set length [expr {$rise + abs($end_x - $start_x)}]
      set stops [list [expr {10 * $micron}]]
      while {[lindex $stops end] + 1.5 * $spacing * $micron < $length} {
        lappend stops [expr {[lindex $stops end] + $spacing * $micron}]
      }
      set branch_net $net
      foreach stop $stops {
        if {$stop <= $rise} {
          set x $start_x
          set y [expr {$start_y + ($end_y > $start_y ? $stop : -$stop)}]
        } else {
          set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * ($stop - $rise)}]
          set y $end_y
        }
        set branch_net [mvc_tree_buffer $branch_net $master_name branch [expr {round($x)}] [expr {round($y)}]]
        incr count
      }
      mvc_reconnect $load $branch_net
    }
    estimate_parasitics -placement
    puts "cts: $count branch buffers to [llength [mvc_loads_of $net]] loads of the trunk"
  }
}

# leaves of eight at most, for the Liberty fanout limit of 8
if {[mvc_env_list MVC_CTS_TREE] eq ""} {
  repair_clock_inverters
  clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $::env(MVC_CTS_BUFFERS) -root_buf $::env(MVC_CTS_ROOT_BUFFER) \
    -balance_levels -repair_clock_nets -apply_ndr none
} else {
  # the builder would have set this
  set_propagated_clock [all_clocks]
}

# The builder's leaves stand at the points of its H-tree, up to 322 um from
# the gates that they drive, where the ECO would put a buffer ahead of the
# gate (run cts-s1); each moves to the centre of its loads.
if {[mvc_env_list MVC_CTS_GATE_REACH] ne ""} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_*__f_* [$inst getName]]} continue
    set loads [lmap iterm [mvc_loads_of [[$inst findITerm X] getNet]] {mvc_load_of $iterm}]
    if {![llength $loads]} continue
    $inst setLocation {*}[mvc_off_macros {*}[mvc_centre $loads]]
    incr moved
  }
  estimate_parasitics -placement
  puts "cts: $moved leaves of the builder's tree moved to the centre of their loads"
}

# A buffer beside each partition's clock pin takes the pin's 0.36 pF off the
# tree's last wire: over 760 um of it, u_window0's pin saw 1.0 ns of slew and
# 0.5 ns of wire delay at the slow corner (probe-3, run tcts-r1).
set pin_buffer [mvc_env_list MVC_CTS_PIN_BUFFER]
if {$pin_buffer ne ""} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $pin_buffer]
  lassign $::env(MVC_CTS_PIN_BUFFERED) macro pin_name
  foreach inst [mvc_macros_of $macro] {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master clkpin_[$inst getName]]
    set out [odb::dbNet_create $block clkpin_net_[$inst getName]]
    $out setSigType CLOCK
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $out
    $inst setDoNotTouch $kept
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    # the pins are on the partitions' south edges, so the buffer stands below
    lassign [$iterm getAvgXY] - x y
    $buffer setLocation $x [expr {$y - 15 * $micron}]
    $buffer setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}

# Clock sinks more than MVC_CTS_CLOCK_WIRE um from their buffer get a
# buffer beside them, as the ECO gives them (flow/eco.tcl), but ahead of the
# routes: the builder's leaves under the top's gated clocks drive sinks
# spread over several hundred um, and on top-t20's routed database the ECO
# moved 1,555 such sinks to 606 new buffers; with its other changes it took
# up the wires of 14,881 nets, a route that did not converge in top-t19.
set clock_wire [mvc_env_list MVC_CTS_CLOCK_WIRE]
if {$clock_wire ne ""} {
  set moved [mvc_move_far_clock_sinks $clock_wire cts_clock_leaf cts]
  estimate_parasitics -placement
  puts "cts: $moved far clock sinks moved to $::mvc_clock_buffers buffers"
}

# Buffers on clock nets longer than MVC_CTS_LONG_NET take MVC_CTS_LONG_BUFFER:
# a sg13g2_buf_8 driving more than 400 um of wire took 0.21 to 0.31 ns at the
# slow corner, with up to 0.19 ns of slew (probe-2, run cts-p11).
set long_net [mvc_env_list MVC_CTS_LONG_NET]
if {$long_net ne ""} {
  set block [ord::get_db_block]
  set long_buffer [[ord::get_db] findMaster $::env(MVC_CTS_LONG_BUFFER)]
  set reach [expr {$long_net * [$block getDbUnitsPerMicron]}]
  set upsized 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [$inst getMaster] eq $long_buffer} continue
    set box [[$output getNet] getTermBBox]
    if {[$box dx] + [$box dy] > $reach} {
      $inst swapMaster $long_buffer
      incr upsized
    }
  }
  estimate_parasitics -placement
  puts "cts: $upsized clock buffers on nets over $long_net um made $::env(MVC_CTS_LONG_BUFFER)"
}

if {[mvc_env_list MVC_CTS_GATE_REACH] ne ""} {
  lassign $::env(MVC_CTS_GATE_PAD) pad_master pad_step
  mvc_balance_gate_trees $pad_master $pad_step
}

# clock pins below a clock net, through buffers and gates
proc mvc_clock_pins_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend nets [$output getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# a macro clock pin's max_clock_tree_path (rise) from the first Liberty file
# of the session's first corner that holds the macro
proc mvc_clock_tree_path {macro pin} {
  set corner [lindex $::env(CORNERS) 0]
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp -indices "cell *\\(\"?$macro\"?\\)" $text cell]} continue
    set start [string first "pin(\"$pin\")" $text [lindex $cell 0]]
    set start [string first max_clock_tree_path $text $start]
    if {$start < 0 || ![regexp -start $start {cell_rise[^\{]*\{\s*values\("([0-9.eE+-]+)"\)} $text - value]} {
      error "cts: no max_clock_tree_path for $macro/$pin in $file"
    }
    return $value
  }
  error "cts: no Liberty file of corner $corner holds $macro"
}

# delay buffers out, from the root down, while every clock pin below stays
# within spread of the latest pin without padding; returns how many
proc mvc_trim_delay_buffers {spread} {
  set arrival [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set arrival [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  # Macro clock pins count with their views' insertion, or the trim would
  # take out the padding that brings the flops to the macros' own flops.
  if {[mvc_env_list MVC_CTS_SPREAD_MACRO] ne ""} {
    lassign $::env(MVC_CTS_SPREAD_MACRO) macro pin_name
    set insertion [mvc_clock_tree_path $macro $pin_name]
    foreach inst [mvc_macros_of $macro] {
      set pin [get_pins [$inst getName]/$pin_name]
      dict set arrival [sta::sta_to_db_pin $pin] [expr {[get_property $pin arrival_max_rise] + $insertion}]
    }
  }
  set buffers {}
  set padding [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match delaybuf_* $name]} continue
    set input [get_property [get_pins $name/A] arrival_max_rise]
    set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - $input}]
    set pins [mvc_clock_pins_below [[$inst findITerm X] getNet]]
    lappend buffers [list $input $name $delay $pins]
    foreach pin $pins {
      dict set padding $pin [expr {([dict exists $padding $pin] ? [dict get $padding $pin] : 0.0) + $delay}]
    }
  }
  set latest 0.0
  dict for {pin value} $arrival {
    set latest [expr {max($latest, $value - ([dict exists $padding $pin] ? [dict get $padding $pin] : 0.0))}]
  }
  set removed {}
  foreach buffer [lsort -real -index 0 $buffers] {
    lassign $buffer - name delay pins
    set earliest 1e9
    foreach pin $pins {
      if {[dict exists $arrival $pin]} {
        set earliest [expr {min($earliest, [dict get $arrival $pin])}]
      }
    }
    if {$earliest - $delay < $latest - $spread} continue
    foreach pin $pins {
      if {[dict exists $arrival $pin]} {
        dict set arrival $pin [expr {[dict get $arrival $pin] - $delay}]
      }
    }
    lappend removed $name
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
    estimate_parasitics -placement
  }
  puts [format "cts: latest clock pin at %.3f ns without delay buffers, %d of %d delay buffers removed" \
    $latest [llength $removed] [llength $buffers]]
  return [llength $removed]
}

# Delay buffers that the builder's balancing added beyond need come out
# again: groups it padded with four to six of them sat up to 0.25 ns after
# the latest group it left alone, and -delay_buffer_derate changed nothing
# (probe-2, run cts-p2). A pass estimates arrivals before its removals, so passes
# repeat until one removes none.
set spread [mvc_env_list MVC_CTS_SPREAD]
if {$spread ne ""} {
  set pass 0
  while {[incr pass] <= 4 && [mvc_trim_delay_buffers $spread]} {}
}

proc mvc_connect_tapped {tapped net} {
  foreach iterm $tapped {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
}

# mean late arrival at the clock pins of a clock's own flops, macros left out
proc mvc_mean_latency {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "cts: no flop of $clock"
  }
  return [expr {$sum / $count}]
}

# The divider is first clocked from the root, ahead of the tree, and then
# hung on the tap of the undivided clock's tree whose late arrival brings the
# divided clock's flops nearest the mean of the undivided clock's flops,
# so that the two stay within the hold window of their crossing.
mvc_connect_tapped $tapped $root
if {[llength $tapped]} {
  set ::clock_tree_built 1
  mvc_read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lassign $::env(MVC_TAP_CLOCKS) divided reference
  set reference_mean [mvc_mean_latency $reference]
  set divided_mean [mvc_mean_latency $divided]
  set first [lindex $tapped 0]
  set root_arrival [get_property [get_pins [[$first getInst] getName]/[[$first getMTerm] getName]] arrival_max_rise]
  set target [expr {$root_arrival + $reference_mean - $divided_mean}]
  puts [format "cts: %s flops at %.3f ns, %s flops at %.3f ns from the root, tap wanted at %.3f ns" \
    $reference $reference_mean $divided $divided_mean $target]

  # taps: the root, and the outputs of the reference tree's buffers with room
  # for two more loads within reach of the divider
  set micron [$block getDbUnitsPerMicron]
  lassign [[$first getInst] getLocation] divider_x divider_y
  set reach [expr {$::env(MVC_TAP_REACH) * $micron}]
  set best $root
  set best_arrival $root_arrival
  set best_error [expr {abs($root_arrival - $target)}]
  set nets [list $root]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm X]
      set out_net [$output getNet]
      if {$out_net eq "NULL" || [dict exists $seen [$out_net getName]]} continue
      dict set seen [$out_net getName] 1
      lappend nets $out_net
      set loads [expr {[llength [$out_net getITerms]] - 1}]
      if {$loads + [llength $tapped] > $::env(CTS_CLUSTER_SIZE)} continue
      lassign [$inst getLocation] x y
      if {abs($x - $divider_x) + abs($y - $divider_y) > $reach} continue
      set pin [get_pins -quiet [$inst getName]/X]
      if {$pin eq ""} continue
      set arrival [get_property $pin arrival_max_rise]
      set error [expr {abs($arrival - $target)}]
      if {$error < $best_error} {
        set best $out_net
        set best_error $error
        set best_arrival $arrival
      }
    }
  }
  mvc_connect_tapped $tapped $best
  puts [format "cts: divider on %s, %.3f ns" [$best getName] $best_arrival]

  # A tap on the root takes its own buffer beside the port, so that the wire
  # out to the divider loads no other sink: hung on the root, the divider's
  # chain 1,850 um from the port added 1,150 um of wire to the root net and
  # 0.26 ns to every clk_core clock pin (probe-3, run tcts-r3).
  set root_buffer [mvc_env_list MVC_TAP_ROOT_BUFFER]
  if {$best eq $root && $root_buffer ne ""} {
    set core [$block getCoreArea]
    set box [[$block findBTerm $::env(MVC_ROOT_CLOCK)] getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] clk_ctl_tap_root]
    set out [odb::dbNet_create $block clk_ctl_tap_root_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm X] connect $out
    $buffer setLocation [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - 10 * $micron)}] \
      [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - 10 * $micron)}]
    $buffer setPlacementStatus PLACED
    mvc_connect_tapped $tapped $out
    estimate_parasitics -placement
    set best $out
    set best_arrival [get_property [get_pins [[$first getInst] getName]/[[$first getMTerm] getName]] arrival_max_rise]
    # the root no longer carries the divider's wire, so every arrival moved
    set target [expr {$best_arrival + [mvc_mean_latency $reference] - [mvc_mean_latency $divided]}]
    puts [format "cts: divider behind %s beside the port, %.3f ns, tap wanted at %.3f ns" [$buffer getName] $best_arrival $target]
  }

  # Where no tap arrives late enough, buffers beside the divider make up the
  # rest, one at a time, until the next would overshoot by more than half.
  set master [[ord::get_db] findMaster $::env(MVC_TAP_BUFFER)]
  set first_pin [get_pins [[$first getInst] getName]/[[$first getMTerm] getName]]
  set net $best
  set arrival $best_arrival
  set step 0.0
  set count 0
  # Each buffer stands 10 um from the next, the last nearest the divider:
  # abutted, their pins met without a wire, and the nets between them had
  # no parasitics (run top-t4).
  set spacing [expr {10 * $micron}]
  set chain {}
  while {$target - $arrival > $step / 2 && $count < $::env(MVC_TAP_CHAIN_MAX)} {
    set buffer [odb::dbInst_create $block $master clk_ctl_tap_$count]
    set out [odb::dbNet_create $block clk_ctl_tap_net_$count]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    foreach earlier $chain {
      lassign [$earlier getLocation] x y
      $earlier setLocation [expr {$x + $spacing}] $y
    }
    $buffer setLocation [expr {$divider_x + $spacing}] $divider_y
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
    mvc_connect_tapped $tapped $out
    set net $out
    incr count
    estimate_parasitics -placement
    set next [get_property $first_pin arrival_max_rise]
    set step [expr {$next - $arrival}]
    set arrival $next
    if {$step <= 0.0} {
      error "cts: a tap buffer added no delay"
    }
  }
  puts [format "cts: %d tap buffers, divider at %.3f ns against %.3f ns wanted" $count $arrival $target]
}
mvc_legalize
mvc_write cts_tree

# port budgets follow the tree, so the constraints are read again with it built
set ::clock_tree_built 1
mvc_read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
puts "cts: [mvc_remove_buffer_chains] chained rebuffer cells removed"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -skip_buffering -verbose
if {$::env(MVC_REPAIR_HOLD) && ![mvc_hold_apart]} {
  # the buffer cap ends the repair with RSZ-0060; what is left stays for sign-off to show
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(MVC_HOLD_BUFFER_PERCENT) -verbose} message]} {
    puts "cts: hold repair stopped: $message"
  }
}
mvc_legalize

report_worst_slack -max
report_worst_slack -min
mvc_write cts_func
