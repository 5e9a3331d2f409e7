# The top's final database read again from its DEF with the partition's
# abstract as it now stands, for a top whose stages were taken over from a
# run on an earlier abstract of the partition (top-t17: placed and routed
# on eco-18's, signed with eco-19's, whose obstructions start 0.48 um
# further east). scripts/abstract_within.py must pass first: the pins are
# the same and the new obstructions lie inside the old ones, so the wires
# stay clear of them. A top built from synthesis on the partition's final
# views never needs this.
set final [file join $::env(LEVEL_DIR) final]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def [file join $final 6_final.def]
set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
puts "reread_abstract: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, $wired with wires"
write_db [file join $final 6_final_abstract.odb]
