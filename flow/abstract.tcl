source $::env(PROJECT_DIR)/flow/lib.tcl
set corner $::env(CORNERS)
set stage $::env(VIEW_STAGE)
set ::mvc_view 1
set database [dict get {place place.odb cts cts.odb route route.odb final final/6_final.odb} $stage]
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
mvc_open [file join $::env(LEVEL_DIR) $database] $::env(SDC_FILE)
if {$stage in {route final}} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # the corner's capacitance as sign-off reads it: the rules' values scaled
  # by 1.12 at the slow corner and 0.88 at the fast one
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  adjust_rc -cc_factor $factor -gndc_factor $factor
} else {
  if {$stage eq "cts"} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
}

# one corner in each session, or the fast view takes the slow clock-to-output
set views [file join $::env(LEVEL_DIR) $stage]
file mkdir $views
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  [file join $views $::env(DESIGN_NAME)_$corner.lib]
if {$stage eq "final"} {
  write_spef [file join $views $::env(DESIGN_NAME)_$corner.spef]
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $::env(DESIGN_NAME).lef]
}
