source $::env(PROJECT_DIR)/flow/lib.tcl
set mode $::env(MODE)
set sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC_FILE) : $::env(SDC_FILE)}]
mvc_open [file join $::env(LEVEL_DIR) $::env(STAGE).odb] $sdc
estimate_parasitics -placement
set failures {}

# every endpoint constrained, every clock where it belongs
tee -quiet -variable setup {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
if {[string trim $setup] ne ""} {
  lappend failures "check_setup in $mode mode:\n$setup"
}

# macros inside the core, on the grid, apart from each other and fixed
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# every supply pin on its net and each grid connected
if {[catch {mvc_check_supplies [expr {$::env(STAGE) ne "global_place"}]} message]} {
  lappend failures $message
}

if {[llength $failures]} {
  error "checks failed:\n[join $failures \n]"
}
puts "checks: $mode mode clean, [llength $macros] macros"
