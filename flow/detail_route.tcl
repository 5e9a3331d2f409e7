source $::env(PROJECT_DIR)/flow/lib.tcl
mvc_open [file join $::env(LEVEL_DIR) global_route.odb]
mvc_routing_layers route

mvc_detailed_route route
mvc_write route
