# chains by location after global placement; sourced by global_place.tcl

# the port or clock source behind a clock pin, through buffers and clock gates
proc scan_domain {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {^sg13g2_slgcp} $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return [$inst getName]
    }
  }
  return "none"
}

# the flop that a synchronizer's first stage feeds
proc scan_second_stage {inst} {
  set found {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [regexp {^sg13g2_sdf} [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_stitch {chains max_length} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set band [expr {50 * $micron}]

  # the chain ports are those that the RTL left unused: inputs without a load, outputs tied low
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> kind bit]} continue
    set net [$bterm getNet]
    if {$kind eq "in"} {
      if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend inputs [list $bit $bterm]
      }
    } else {
      set tied 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {$tied} {
        lappend outputs [list $bit $bterm]
      }
    }
  }
  set inputs [lmap entry [lsort -integer -index 0 $inputs] {lindex $entry 1}]
  set outputs [lmap entry [lsort -integer -index 0 $outputs] {lindex $entry 1}]
  if {[llength $inputs] != $chains || [llength $outputs] != $chains} {
    error "scan_stitch: $chains chains wanted, free ports: [llength $inputs] scan_in, [llength $outputs] scan_out"
  }

  # a synchronizer's first stage is followed by its own second stage, so no chain ends on it
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] $inst
    }
  }
  set taken [dict create]
  set partners [dict create]
  dict for {name inst} $flops {
    if {![regexp {(^|[.])stage1([$]|$)} $name]} continue
    set partner [scan_second_stage $inst]
    if {$partner eq ""} {
      error "scan_stitch: no second stage beside $name"
    }
    dict set partners $name $partner
    dict set taken [$partner getName] 1
  }
  set own [expr {[info exists ::env(SCAN_OWN_DOMAINS)] ? $::env(SCAN_OWN_DOMAINS) : {}}]
  set units {}
  dict for {name inst} $flops {
    if {[dict exists $taken $name]} continue
    set members [list $inst]
    if {[dict exists $partners $name]} {
      lappend members [dict get $partners $name]
    }
    dict set taken $name 1
    set domain [scan_domain [$inst findITerm CLK]]
    # a flop clocked apart from its domain's tree takes a lockup on each side
    foreach pattern $own {
      if {[string match $pattern $name]} {
        set domain $pattern
      }
    }
    lassign [scan_center $inst] x y
    set row [expr {$y / $band}]
    set key [expr {($row % 2) ? -$x : $x}]
    lappend units [list $domain $row $key $name $members]
  }

  # domains in the order of SCAN_DOMAIN_ORDER, so that a chain crosses only
  # between clocks whose crossings the constraints already bound; each domain
  # is walked in bands that turn at the ends
  set order [expr {[info exists ::env(SCAN_DOMAIN_ORDER)] ? $::env(SCAN_DOMAIN_ORDER) : {}}]
  set units [lmap unit $units {
    set rank [lsearch -exact $order [lindex $unit 0]]
    linsert $unit 0 [expr {$rank < 0 ? [llength $order] : $rank}]
  }]
  set units [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 [lsort -integer -index 3 [lsort -index 4 $units]]]]]
  set units [lmap unit $units {lrange $unit 1 end}]
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 4]]
  }
  set length [expr {int(ceil(double($total) / $chains))}]
  # chains over the limit are still stitched, so the layout is whole; check_floorplan.py fails them
  if {$length > $max_length} {
    puts "WARNING scan_stitch: $total flops in $chains chains is $length a chain, over $max_length"
    set max_length $length
  }

  set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
  set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
  set report [open [file join $::env(LEVEL_DIR) scan_chains.txt] w]
  set index 0
  set lockups 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set previous ""
    set previous_domain ""
    set count 0
    set domains {}
    set source [[lindex $inputs $chain] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in_$chain"]
      [lindex $inputs $chain] connect $source
    }
    while {$index < [llength $units] && ($count < $length || $chain == $chains - 1)} {
      lassign [lindex $units $index] domain row key name members
      if {$count + [llength $members] > $max_length} break
      incr index
      foreach inst $members {
        set scd [$inst findITerm SCD]
        $scd disconnect
        if {$previous ne "" && $domain ne $previous_domain} {
          # a lockup latch holds the last bit of one domain for the next one's edge
          incr lockups
          set latch [odb::dbInst_create $block $latch_master "scan_lockup_$lockups"]
          set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$lockups"]
          set high [odb::dbNet_create $block "scan_lockup_high_$lockups"]
          set out [odb::dbNet_create $block "scan_lockup_q_$lockups"]
          [$tie findITerm L_HI] connect $high
          [$latch findITerm RESET_B] connect $high
          [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
          [$latch findITerm D] connect $source
          [$latch findITerm Q] connect $out
          # beside the last flop of the launching domain, whose clock it takes,
          # so that it is no far sink of that clock's tree
          lassign [scan_center $previous] x y
          foreach cell [list $latch $tie] {
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
          }
          set source $out
        }
        $scd connect $source
        set source [[$inst findITerm Q] getNet]
        set previous $inst
        set previous_domain $domain
        incr count
      }
      if {[lsearch $domains $domain] < 0} {
        lappend domains $domain
      }
    }
    if {$count == 0} {
      error "scan_stitch: chain $chain is empty"
    }
    set port [lindex $outputs $chain]
    $port disconnect
    $port connect $source
    puts $report "chain $chain length $count domains [join $domains ,]"
  }
  if {$index < [llength $units]} {
    error "scan_stitch: [expr {[llength $units] - $index}] flops left over"
  }
  close $report

  # tie cells that only drove the chain outputs
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_tie} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
      break
    }
  }
  puts "scan_stitch: $total flops in $chains chains of at most $length, $lockups lockup latches"
}
