source $::env(PROJECT_DIR)/flow/lib.tcl
mvc_read_libraries
read_db $::env(RESULTS_DIR)/1_synth.odb

set before [mvc_count]
# ABC's buffers are dropped here and counted out; repair puts back what timing needs
remove_buffers
set after [mvc_count]

set report [open [file join $::env(LEVEL_DIR) synth_counts.txt] w]
puts $report [format "%-24s %10s %10s" "" with_buffers without]
foreach key {cells flops area macros macro_area} {
  puts $report [format "%-24s %10.0f %10.0f" $key [dict get $before $key] [dict get $after $key]]
}
close $report
puts [format "synthesis: %d cells, %d flops, %.0f um2 without ABC buffers" \
  [dict get $after cells] [dict get $after flops] [dict get $after area]]

mvc_write synth
