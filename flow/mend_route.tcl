source $::env(PROJECT_DIR)/flow/lib.tcl
# The detailed route of flow/mend.tcl's edit, in a session of its own as
# the ECO's routes are (flow/eco_route.tcl).
if {!$::env(MVC_ECO)} {
  puts "mend_route: none at this level"
  exit
}
set edit [file join $::env(LEVEL_DIR) mend_edit.odb]
mvc_open $edit
mvc_routing_layers route
mvc_detailed_route mend_route
mvc_write mend
file delete $edit
