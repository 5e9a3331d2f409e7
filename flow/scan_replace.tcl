source $::env(PROJECT_DIR)/flow/lib.tcl
mvc_open [file join $::env(LEVEL_DIR) floorplan.odb]

# must run before the power grid, since scan_replace crashes on IHP once it exists
scan_replace

set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $master]} {
    lappend plain "[$inst getName] ($master)"
    continue
  }
  if {![regexp {^sg13g2_sdf} $master]} continue
  incr swapped
  [$inst findITerm SCE] connect $enable
  # each flop shifts into itself until the chains are stitched after placement
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  [$inst findITerm SCD] connect [$q getNet]
}
if {[llength $plain]} {
  error "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
puts "scan_replace: $swapped scan flops"

mvc_write scan
