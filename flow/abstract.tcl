source $::env(PROJECT_DIR)/flow/lib.tcl
source $::env(PROJECT_DIR)/flow/view_derates.tcl
set corner $::env(CORNERS)
set stage $::env(VIEW_STAGE)
set ::mvc_view 1
set database [dict get {place place.odb cts cts.odb route route.odb final final/6_final.odb} $stage]
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
mvc_open [file join $::env(LEVEL_DIR) $database] $::env(SDC_FILE)
set views [file join $::env(LEVEL_DIR) $stage]
file mkdir $views
if {$stage in {route final}} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # the corner's capacitance as sign-off reads it: the rules' values scaled
  # by 1.12 at the slow corner and 0.88 at the fast one
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  adjust_rc -cc_factor $factor -gndc_factor $factor
  # The timer sees the extracted wires only once they are read back from a
  # SPEF. The eco-14 views were written without them: clk_core had 16 fF of
  # its 354 fF, and the clock-to-output arcs at the slow corner were 0.8 to
  # 2.3 ns short.
  set spef [file join $views $::env(DESIGN_NAME)_$corner.spef]
  write_spef $spef
  read_spef $spef
} else {
  if {$stage eq "cts"} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
}

# One corner in each session, or the fast view takes the slow clock-to-output.
# The session is timed once ahead of the model: written untimed, the
# clock-to-output arcs of eco-14 came out 41 to 58 ps short.
report_worst_slack -max
set model [file join $views $::env(DESIGN_NAME)_$corner.lib]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $model
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $::env(DESIGN_NAME).lef]
}

# write_timing_model sets the derates aside and the top derates only delay
# arcs, so the setup and hold arcs take what the derates add to each margin
mvc_derate_checks $model
mvc_output_limits $model
