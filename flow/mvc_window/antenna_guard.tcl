# The partition's abstract carries no antenna figures, so the top's metal on
# a net that enters the partition is summed in the GDS with the gates inside
# it, which neither level's check_antennas sees. A diode joined by the
# partition's own low metal protects every layer above it, so each input
# port gets one beside its pin and one beside every gate and SRAM pin that
# the port's net drives. An SRAM's own wire behind its pin takes part of the
# ratio that the router does not see either, so every SRAM input pin gets a
# diode too.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
set guarded [dict create]

proc mvc_guard_at {block diode net x y} {
  upvar count count
  set guard [odb::dbInst_create $block $diode partition_guard_$count]
  [$guard findITerm A] connect $net
  $guard setLocation $x $y
  $guard setPlacementStatus PLACED
  incr count
}

proc mvc_guard_load {block diode net iterm} {
  upvar count count guarded guarded
  set key [$iterm getId]
  if {[dict exists $guarded $key]} {
    return
  }
  dict set guarded $key 1
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  mvc_guard_at $block $diode $net $x $y
}

set ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
  set box [$bterm getBBox]
  mvc_guard_at $block $diode $net [$box xMin] [$box yMin]
  incr ports
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      mvc_guard_load $block $diode $net $load
    }
  }
}
set beside_ports $count

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    mvc_guard_load $block $diode $net $iterm
  }
}
puts "antenna_guard: $ports input ports, [expr {$beside_ports - $ports}] diodes beside their loads,\
  [expr {$count - $beside_ports}] more beside SRAM input pins, $count in all"
detailed_placement
mvc_global_connect
