set ::mvc_clock_buffers 0

proc mvc_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

proc mvc_clock_buffer {loads name {beside ""}} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach load $loads {
    incr x [lindex $load 0]
    incr y [lindex $load 1]
  }
  set count [llength $loads]
  if {$beside ne ""} {
    lassign $beside x y
    set x [expr {$x * $count}]
    set y [expr {$y * $count}]
  }
  set source [[lindex $loads 0 2] getNet]
  incr ::mvc_clock_buffers
  lassign [mvc_free_names ${name}_$::mvc_clock_buffers ${name}_net_$::mvc_clock_buffers] inst_name net_name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $inst_name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  if {[llength [$net getITerms]] != $count + 1} {
    error "eco: [$buffer getName] took [expr {[llength [$net getITerms]] - 1}] of $count loads"
  }
}

# Clock sinks more than reach_um from their driver move, in groups that
# span at most reach_um, to new buffers named prefix_N beside them; loads
# that are buffers and macro clock pins stay. Returns how many moved.
proc mvc_move_far_clock_sinks {reach_um prefix name} {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set moved 0
  set clock_nets [mvc_clock_nets]
  foreach net $clock_nets {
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
    set far {}
    foreach load $loads {
      lassign $load x y iterm
      # macro clock pins keep the tree builder's balance against their flops
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [$master isBlock]} continue
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far $load
      }
    }
    if {[llength $far]} {
      set groups [mvc_clock_groups $far $reach]
      # A weak driver keeps its own net short: the new buffer stands beside it
      # and drives the long wire. The last clk_ctl tap buffer (sg13g2_buf_2)
      # drove 680 um to a buffer beside the clock mux, and the lockup and
      # divider flop on that net saw 181.5 ps of clock-pin slew at the typical
      # corner (run top-t6).
      set beside ""
      if {[[[$driver getInst] getMaster] getName] in [mvc_env_list ECO_WEAK_CLOCK_DRIVERS]} {
        set beside [list $driver_x $driver_y]
      }
      foreach group $groups {
        mvc_clock_buffer $group $prefix $beside
      }
      incr moved [llength $far]
      puts "$name: [$net getName] had [llength $far] of [llength $loads] loads beyond $reach_um um, moved to [llength $groups] buffers beside them"
    }
  }
  return $moved
}

# loads {x y iterm} split at the median of the longer side until each group
# spans at most the reach
proc mvc_clock_groups {loads reach} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || $width + $height <= $reach} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [mvc_clock_groups [lrange $sorted 0 [expr {$half - 1}]] $reach] \
    [mvc_clock_groups [lrange $sorted $half end] $reach]]
}

# mean late arrival at a clock's own flops, macros left out
proc mvc_flop_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    error "eco: no flop of $clock"
  }
  return [expr "([join $arrivals +]) / [llength $arrivals]"]
}

proc mvc_move_sinks {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $to
    $inst setDoNotTouch $kept
  }
}

# Cells go ahead of a net's sinks one at a time, the coarse masters first,
# until the clock's flops reach the reference clock's mean arrival. A coarse
# cell goes in only where the gap exceeds its delay (at first the setting,
# then as measured), a cell of the last master where it exceeds half. Cells
# are never taken out again: a session that destroyed them crashed in the
# timer's required-time search (top-t15a). A generated clock's flops keep
# their latency while the netlist changes, so its progress is read at a pin
# on its source path.
proc mvc_balance_clock {net clock reference masters location prefix {probe ""}} {
  set block [ord::get_db_block]
  set target [mvc_flop_mean $reference]
  set start [mvc_flop_mean $clock]
  if {$probe ne ""} {
    set base [get_property $probe arrival_max_rise]
  }
  set mean $start
  set count 0
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    set last [expr {$master_name eq [lindex $masters end]}]
    set step [expr {$last ? 0.0 : $::env(ECO_BALANCE_COARSE_STEP)}]
    while {$target - $mean > ($last ? $step / 2 : $step) && $count < $::env(ECO_BALANCE_CELLS_MAX)} {
      lassign [mvc_free_names ${prefix}_$count ${prefix}_net_$count] inst_name net_name
      set cell [odb::dbInst_create $block $master $inst_name]
      set out [odb::dbNet_create $block $net_name]
      $out setSigType CLOCK
      mvc_move_sinks $net $out
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $out
      $cell setLocation {*}$location
      $cell setPlacementStatus PLACED
      if {$probe ne ""} {
        set next [expr {$start + [get_property $probe arrival_max_rise] - $base}]
      } else {
        set next [mvc_flop_mean $clock]
      }
      if {$next <= $mean} {
        error "eco: $master_name added no delay to $clock"
      }
      set step [expr {$next - $mean}]
      set mean $next
      set net $out
      incr count
    }
  }
  puts [format "eco: %s flops from %.3f to %.3f ns through %d cells, %s flops at %.3f ns" \
    $clock $start $mean $count $reference $target]
}

# Clock pins whose slew the extracted wires left over the limit get a
# buffer beside them, one for each group within the reach: a leaf of an
# eight-flop register lane came back from the ECO's route with 326 fF and
# 383 ps of clock-pin slew at the typical corner (top-t14).
proc mvc_clock_pin_slew {name} {
  set limit [mvc_env_list ECO_CLOCK_PIN_SLEW]
  if {$limit eq ""} {
    return
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set slow [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    dict lappend slow [[$iterm getNet] getName] [list $x $y $iterm]
  }
  set count 0
  dict for {net_name loads} $slow {
    foreach group [mvc_clock_groups $loads [expr {$::env(ECO_CLOCK_SLEW_REACH) * $micron}]] {
      mvc_clock_buffer $group ${name}_clock_slew
    }
    incr count [llength $loads]
  }
  puts "$name: $count clock pins over $limit ns of slew moved to new buffers"
}
