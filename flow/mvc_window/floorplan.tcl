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

# macros: field line pins face the fetch band, the scaler line sits back to
# back with it facing a channel, the motion line faces the upper half
set field_masters [mvc_macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set motion [mvc_macros_of RM_IHPSG13_1P_256x16_c2_bm_bist]
if {[llength $field_masters] != 2 || [llength $motion] != 1} {
  error "expected two 512x32 and one 256x16 SRAMs, found [llength $field_masters] and [llength $motion]"
}
set ranked [mvc_rank_by_distance $field_masters {rd_data*}]
set field [lindex $ranked 0]
set scaler [lindex $ranked 1]
puts "floorplan: field line [$field getName], scaler line [$scaler getName], motion line [[lindex $motion 0] getName]"

set back_gap 10.08
set channel $::env(MACRO_CHANNEL)
set stack_height [expr {[mvc_macro_height $field] + $back_gap + [mvc_macro_height $scaler] + $channel + [mvc_macro_height $motion]}]
set top [mvc_snap [expr {$margin_y + $core_height / 2.0}] $row_height]
set y [mvc_snap [expr {$top - $stack_height}] $row_height]
set x $margin_x
place_macro -macro_name [$field getName] -location [list $x $y] -orientation R0
set y [expr {$y + [mvc_macro_height $field] + $back_gap}]
place_macro -macro_name [$scaler getName] -location [list $x $y] -orientation MX
set y [expr {$y + [mvc_macro_height $scaler] + $channel}]
place_macro -macro_name [[lindex $motion 0] getName] -location [list $x $y] -orientation MX
foreach inst [concat $field_masters $motion] {
  $inst setPlacementStatus FIRM
}

# keep the channel between scaler and motion line for their pins
set channel_bottom [expr {$y - $channel}]
create_blockage -soft -region [list $x $channel_bottom [expr {$x + [mvc_macro_width $scaler]}] $y]
cut_rows -halo_width_x 4.8 -halo_width_y 3.78

source $::env(PROJECT_DIR)/flow/mvc_window/pins.tcl
mvc_place_pins
mvc_routing_layers

mvc_write floorplan
