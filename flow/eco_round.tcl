source $::env(PROJECT_DIR)/flow/lib.tcl
if {!$::env(MVC_ECO)} {
  puts "eco_round: none at this level"
  exit
}
mvc_open_extracted [file join $::env(LEVEL_DIR) eco.odb] eco_round

# A second round on the wires that the first one routed anew: a net that
# was repaired on its old wire can come back longer (a sg13g2_nand4_1 on
# 106 fF, 1.56 ns, run eco-9). Routing again only the nets of changed cells
# stopped on DRT-1010 (run cts-c11), so every wire is routed again.
remove_fillers
repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)
mvc_eco_timing eco_round
detailed_placement
check_placement -verbose

mvc_route_again eco_round
mvc_detailed_route eco_round
mvc_write eco
