source $::env(PROJECT_DIR)/flow/lib.tcl
set ::clock_tree_built 1
# the ECO's database, or at the top its mend (Makefile, final_source_NAME)
mvc_open [file join $::env(LEVEL_DIR) $::env(FINAL_SOURCE)] $::env(SDC_FILE)
set_propagated_clock [all_clocks]
mvc_check_supplies 1

set results $::env(RESULTS_DIR)
write_db [file join $results 6_final.odb]
write_def [file join $results 6_final.def]
write_verilog [file join $results 6_final.v]
write_verilog -include_pwr_gnd [file join $results 6_final_pwr.v]

# timing on the router's wires, each corner with its own rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $results 6_final.spef]
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
