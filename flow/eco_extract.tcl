source $::env(PROJECT_DIR)/flow/lib.tcl
if {!$::env(MVC_ECO)} {
  puts "eco_extract: none at this level"
  exit
}
set input route.odb
if {[info exists ::env(ECO_FIX)]} {
  if {[mvc_env_list ECO_FIX_CORNERS] eq ""} {
    puts "eco_extract: no fix at this level"
    exit
  }
  set input eco.odb
} elseif {[info exists ::env(ECO_ROUND)]} {
  if {[mvc_eco_round $::env(ECO_ROUND)] eq ""} {
    puts "eco_extract: no round $::env(ECO_ROUND) at this level"
    exit
  }
  set input eco.odb
  if {[mvc_eco_chained] && [file exists [file join $::env(LEVEL_DIR) eco_edit.odb]]} {
    puts "eco_extract: round $::env(ECO_ROUND) edits the last round's edit on the last extraction"
    exit
  }
}
mvc_open [file join $::env(LEVEL_DIR) $input]

# the rules' capacitance scaled by 1.12 at the slow corner and 0.88 at the
# fast one, as sign-off reads them; the database is not written again
foreach {corner factor} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef [file join $::env(LEVEL_DIR) eco_$corner.spef]
}
