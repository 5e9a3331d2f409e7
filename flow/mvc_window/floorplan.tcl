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

# macros: the field and scaler lines face each other across one channel, so
# the pipeline between them reaches both pin edges; the motion line sits back
# to back with one of them and faces the logic beyond
set field_masters [mvc_macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set motion [lindex [mvc_macros_of RM_IHPSG13_1P_256x16_c2_bm_bist] 0]
if {[llength $field_masters] != 2 || $motion eq ""} {
  error "expected two 512x32 and one 256x16 SRAMs"
}
set ranked [mvc_rank_by_distance $field_masters {rd_data*}]
set field [lindex $ranked 0]
set scaler [lindex $ranked 1]
puts "floorplan: field line [$field getName], scaler line [$scaler getName], motion line [$motion getName]"

set back_gap 10.08
set channel $::env(MACRO_CHANNEL)
set pair_height [expr {[mvc_macro_height $field] + $channel + [mvc_macro_height $scaler]}]
set stack_height [expr {$pair_height + $back_gap + [mvc_macro_height $motion]}]
set top [mvc_snap [expr {$margin_y + $core_height / 2.0}] $row_height]
set y [mvc_snap [expr {$top - $stack_height}] $row_height]
set x $margin_x
switch $::env(WINDOW_STACK) {
  motion_below {
    place_macro -macro_name [$motion getName] -location [list $x $y] -orientation R0
    set y [expr {$y + [mvc_macro_height $motion] + $back_gap}]
    set pair_bottom $y
  }
  motion_above {
    set pair_bottom $y
  }
  default {
    error "WINDOW_STACK is $::env(WINDOW_STACK), not motion_below or motion_above"
  }
}
place_macro -macro_name [$field getName] -location [list $x $pair_bottom] -orientation MX
set channel_bottom [expr {$pair_bottom + [mvc_macro_height $field]}]
set channel_top [expr {$channel_bottom + $channel}]
place_macro -macro_name [$scaler getName] -location [list $x $channel_top] -orientation R0
if {$::env(WINDOW_STACK) eq "motion_above"} {
  set y [expr {$channel_top + [mvc_macro_height $scaler] + $back_gap}]
  place_macro -macro_name [$motion getName] -location [list $x $y] -orientation MX
}
foreach inst [concat $field_masters [list $motion]] {
  $inst setPlacementStatus FIRM
}

# the shared channel is kept thin, for the pins' wiring and capture registers
create_blockage -max_density 40 -region [list $x $channel_bottom [expr {$x + [mvc_macro_width $field]}] $channel_top]
cut_rows -halo_width_x 4.8 -halo_width_y 3.78

source $::env(PROJECT_DIR)/flow/mvc_window/pins.tcl
mvc_place_pins
mvc_routing_layers

mvc_write floorplan
