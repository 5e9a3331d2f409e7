source $::env(PROJECT_DIR)/flow/lib.tcl
set corner $::env(CORNERS)
set ::mvc_view 1
set ::clock_tree_built 1
set final [file join $::env(LEVEL_DIR) final]
mvc_open [file join $final 6_final.odb] $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

# one corner in each session, or the fast view takes the slow clock-to-output
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  [file join $final $::env(DESIGN_NAME)_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $final $::env(DESIGN_NAME).lef]
}
