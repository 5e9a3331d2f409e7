source $::env(PROJECT_DIR)/flow/lib.tcl
source $::env(PROJECT_DIR)/flow/eco_clock.tcl
if {!$::env(MVC_ECO)} {
  read_db [file join $::env(LEVEL_DIR) route.odb]
  mvc_write eco
  puts "eco: none at this level, the routed database goes on as it is"
  exit
}
# with a divided clock, setup is repaired with its own corners loaded
mvc_session_corners setup
mvc_open_extracted [file join $::env(LEVEL_DIR) route.odb]

set block [ord::get_db_block]
remove_fillers
set before [mvc_net_pins]
set masters [mvc_cell_masters]
global_route -start_incremental

# slew, capacitance and fanout on the extracted wires
repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)

# Clock sinks far from their buffer get a buffer of their own beside them,
# one for each group of sinks that lie within ECO_CLOCK_WIRE of each other:
# a gated branch's last buffer drove seven flops spread over 220 x 370 um
# (341 ps of clock-pin slew at the typical corner, run cts-c10), and a trunk
# buffer drove one flop 800 um away. Clock nets over the Liberty fanout limit
# hand their loads, in groups of eight at most ordered by position, to new
# buffers beside them. The cells are made by odb: get_pins finds no pin whose
# name holds an escaped bracket, and insert_buffer then did nothing
# (RSZ-3015, runs eco-8 and eco-9).
set micron [$block getDbUnitsPerMicron]
set moved [mvc_move_far_clock_sinks $::env(ECO_CLOCK_WIRE) eco_clock_leaf eco]
puts "eco: $moved far clock sinks moved to $::mvc_clock_buffers buffers"

set clock_nets [mvc_clock_nets]
foreach net $clock_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  set groups 0
  while {[llength $loads] > 8} {
    set count [expr {min(8, [llength $loads] - 7)}]
    mvc_clock_buffer [lrange $loads end-[expr {$count - 1}] end] eco_clock_split
    set loads [linsert [lrange $loads 0 end-$count] 0 {0 0 ""}]
    incr groups
  }
  puts "eco: [$net getName] over the fanout limit, $groups groups moved to new buffers"
}

# a chain of the given cells from net, beside inst; returns its last net
proc mvc_delay_chain {net masters inst prefix} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set count 0
  foreach master_name $masters {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$count]
    set out [odb::dbNet_create $block ${prefix}_net_$count]
    $out setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $out
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net $out
    incr count
  }
  return $net
}

# The divider's bypass input gets delay cells beside the mux. In shift the
# bypass skipped the divider flop's clock-to-output and its wire, so the
# clk_ctl registers were clocked 0.45 ns ahead of the clk_core registers at
# the fast corner, and the shift hold repair put four delay cells (2.68 ns
# at the slow corner) on the functional setup path into u_sequencer.data
# (run top-t8).
set bypass [mvc_env_list ECO_BYPASS_PIN]
if {$bypass ne ""} {
  lassign [split $bypass /] inst_name pin_name
  set mux [$block findInst $inst_name]
  if {$mux eq "NULL"} {
    error "eco: no instance $inst_name for the bypass delay"
  }
  set input [$mux findITerm $pin_name]
  set masters [mvc_env_list ECO_BYPASS_DELAY]
  set net [mvc_delay_chain [$input getNet] $masters $mux eco_bypass_delay]
  set count [llength $masters]
  set kept [$mux isDoNotTouch]
  $mux setDoNotTouch 0
  $input disconnect
  $input connect $net
  $mux setDoNotTouch $kept
  puts "eco: $bypass reached through $count delay cells"
}

# The divider's tap was chosen on estimated wires. On the extracted ones of
# top-t14 its path came out 1.0 ns faster than the estimate and the clk_ctl
# flops 0.57 ns ahead of the clk_core flops at the slow corner, so the tap
# chain is lengthened here.
if {[mvc_env_list ECO_TAP_BALANCE] ne ""} {
  lassign $::env(MVC_TAP_CLOCKS) divided reference
  set pattern [lindex $::env(MVC_ROOT_CLOCKED) 0]
  set tapped ""
  foreach inst [$block getInsts] {
    if {[string match [file dirname $pattern] [$inst getName]]} {
      set tapped [$inst findITerm [file tail $pattern]]
      break
    }
  }
  if {$tapped eq "" || $tapped eq "NULL"} {
    error "eco: no pin matches $pattern"
  }
  set net [$tapped getNet]
  set probe [get_pins [[$tapped getInst] getName]/[[$tapped getMTerm] getName]]
  mvc_balance_clock $net $divided $reference $::env(ECO_TAP_BALANCE) \
    [[[$net getFirstOutput] getInst] getLocation] eco_tap $probe

  # The timer kept the divided clock's old source path and crashed in its
  # required-time search (top-t15a), so the constraints are read again.
  mvc_read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# In shift every clock comes from the tester's one edge. The clocks named
# here are delayed at their port until their flops meet the clk_core flops,
# so that shift paths between the domains need no hold delay: in top-t14 the
# clk_mem flops sat 3.7 ns ahead, and after the last round's setup repair
# shift hold missed by 1.24 ns on R FIFO paths into clk_core flops.
foreach clock [mvc_env_list ECO_SHIFT_BALANCED_CLOCKS] {
  set net [[$block findBTerm $clock] getNet]
  set nearest ""
  lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found port_x port_y
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set location [list $x $y]
    }
  }
  mvc_balance_clock $net $clock $::env(ECO_SHIFT_REFERENCE_CLOCK) \
    $::env(ECO_SHIFT_BALANCE_CELLS) $location eco_balance_$clock
}

mvc_clock_pin_slew eco

# A forwarded clock leaves from a leaf of its own tree near its port, so
# that its edge follows the registers' mean arrival and not the middle of
# the tree: taken from the fourth level of the clk_ctl tree across 750 um,
# clk_ctl_out left 1.40 ns before the clk_core registers' mean arrival in
# shift mode at the slow corner (run top-t6).
proc mvc_tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        set next [[[$iterm getInst] findITerm X] getNet]
        if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend nets $next
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach name [mvc_env_list ECO_FORWARDED_CLOCKS] {
  set port_net [[$block findBTerm $name] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "eco: $name is not driven by a buffer"
  }
  # up the tree to the first driver that is not a buffer
  set root [[$buffer findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set root [[$driver findITerm A] getNet]
  }
  lassign [[$buffer findITerm A] getAvgXY] found buffer_x buffer_y
  set best ""
  set best_distance 0
  foreach leaf [mvc_tree_leaves $root] {
    if {[llength [$leaf getITerms]] > 8} continue
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco: no leaf of [$root getName] with room for $name"
  }
  set input [$buffer findITerm A]
  puts "eco: $name taken from [[$input getNet] getName] to the leaf [$best getName], [expr {$best_distance / $micron}] um from its buffer"
  $input disconnect
  $input connect $best

  # delay cells ahead of the port's buffer, beside it
  set masters [mvc_env_list ECO_FORWARDED_CLOCK_DELAY]
  set net [mvc_delay_chain $best $masters $buffer eco_${name}_delay]
  set count [llength $masters]
  if {$count} {
    $input disconnect
    $input connect $net
    puts "eco: $name leaves through $count delay cells"
  }
}

mvc_eco_timing eco
# the first hold round, at the fast corner, keeps the nets of this session's
# paths near setup at the slow corner (flow/lib.tcl)
mvc_write_setup_nets eco
mvc_place_changed $masters

mvc_route_changed eco $before
mvc_write eco_edit
