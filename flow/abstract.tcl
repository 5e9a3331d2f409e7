source $::env(PROJECT_DIR)/flow/lib.tcl
set corner $::env(CORNERS)
set ::mvc_view 1
mvc_open [file join $::env(LEVEL_DIR) place.odb] $::env(SDC_FILE)
estimate_parasitics -placement

# one corner in each session, or the fast view takes the slow clock-to-output
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  [file join $::env(LEVEL_DIR) $::env(DESIGN_NAME)_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(LEVEL_DIR) $::env(DESIGN_NAME).lef]
}
