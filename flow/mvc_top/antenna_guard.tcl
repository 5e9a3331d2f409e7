# The partition's abstract carries no antenna figures, so a net across its
# edge could break the ratio in the GDS while check_antennas passes. Each such
# net gets a diode beside the partition's input pin, and one beside every gate
# that a partition output drives.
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
puts "antenna_guard: $count diodes at partition pins and their loads"
detailed_placement
mvc_global_connect
