source $::env(PROJECT_DIR)/flow/lib.tcl
mvc_open [file join $::env(LEVEL_DIR) synth.odb]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set counts [mvc_count]

# outline from the utilization target, tall and narrow
set site_width 0.48
set row_height 3.78
set core_area [expr {([dict get $counts area] + [dict get $counts macro_area]) / $::env(CORE_UTILIZATION_TARGET)}]
set core_width [expr {ceil(sqrt($core_area / $::env(WINDOW_ASPECT)) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
mvc_make_tracks
puts [format "floorplan: core %.2f x %.2f um, %.0f um2 of cells and macros" $core_width $core_height \
  [expr {[dict get $counts area] + [dict get $counts macro_area]}]]

set field_masters [mvc_macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set motion [lindex [mvc_macros_of RM_IHPSG13_1P_256x16_c2_bm_bist] 0]
if {[llength $field_masters] != 2 || $motion eq ""} {
  error "expected two 512x32 and one 256x16 SRAMs"
}
set ranked [mvc_rank_by_distance $field_masters {rd_data*}]
set field [lindex $ranked 0]
set scaler [lindex $ranked 1]
puts "floorplan: field line [$field getName], scaler line [$scaler getName], motion line [$motion getName]"

# The field and motion lines take the two north corners, next to the motion
# and edge logic that reads them; the scaler line stands at the west edge a
# third of the way up, facing the writeback below. No macro faces another, so
# no pin edge needs a channel of its own and no wire has to cross a macro.
set core_top [expr {$margin_y + $core_height}]
set core_right [expr {$margin_x + $core_width}]
set field_y [expr {floor(($core_top - [mvc_macro_height $field]) / $row_height) * $row_height}]
place_macro -macro_name [$field getName] -location [list $margin_x $field_y] -orientation R0
# one site back from the edge, since the macro's outline sits 0.42 um right of its origin
set motion_x [expr {floor(($core_right - [mvc_macro_width $motion]) / $site_width) * $site_width - $site_width}]
set motion_y [expr {floor(($core_top - [mvc_macro_height $motion]) / $row_height) * $row_height}]
place_macro -macro_name [$motion getName] -location [list $motion_x $motion_y] -orientation R0
set scaler_y [mvc_snap [expr {$margin_y + $core_height / 3.0}] $row_height]
place_macro -macro_name [$scaler getName] -location [list $margin_x $scaler_y] -orientation R0
foreach inst [concat $field_masters [list $motion]] {
  $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x 4.8 -halo_width_y 3.78

source $::env(PROJECT_DIR)/flow/mvc_window/pins.tcl
mvc_place_pins
mvc_routing_layers

mvc_write floorplan
