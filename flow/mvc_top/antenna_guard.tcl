# The partition's abstract carries no antenna figures, so a net across its
# edge could break the ratio in the GDS while check_antennas passes. Each such
# net gets a diode beside the partition's input pin, and one beside every gate
# that a partition output drives; the partition has its own diodes inside
# (flow/mvc_window/antenna_guard.tcl). Each SRAM input pin gets one too.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mvc_window"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set points {}
    if {[$iterm isInputSignal]} {
      lappend points $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend points $load
        }
      }
    }
    foreach point $points {
      set guard [odb::dbInst_create $block $diode antenna_guard_$count]
      [$guard findITerm A] connect $net
      lassign [$point getAvgXY] found x y
      if {!$found} {
        set box [[$point getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      $guard setLocation $x $y
      $guard setPlacementStatus PLACED
      incr count
    }
  }
}
set at_partitions $count
# the SRAMs' LEFs carry no antenna figures either, and their own wire
# behind each input pin takes part of the ratio: a diode beside each
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "mvc_window"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set guard [odb::dbInst_create $block $diode antenna_guard_$count]
    [$guard findITerm A] connect $net
    lassign [$iterm getAvgXY] found x y
    $guard setLocation $x $y
    $guard setPlacementStatus PLACED
    incr count
  }
}
puts "antenna_guard: $at_partitions diodes at partition pins and their loads,\
  [expr {$count - $at_partitions}] beside SRAM input pins"
detailed_placement
mvc_global_connect
