read_db [file join $::env(LEVEL_DIR) place.odb]
write_def [file join $::env(LEVEL_DIR) place.def]
