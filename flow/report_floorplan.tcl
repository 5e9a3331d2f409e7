# facts of a placed level for scripts/check_floorplan.py, as JSON
source $::env(PROJECT_DIR)/flow/lib.tcl
mvc_read_libraries
read_db [file join $::env(LEVEL_DIR) $::env(STAGE).odb]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::micron}]]
}

proc box {rect} {
  return "\[[um [$rect xMin]], [um [$rect yMin]], [um [$rect xMax]], [um [$rect yMax]]\]"
}

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc side {rect outline} {
  set distances [list \
    [list west [expr {[$rect xMin] - [$outline xMin]}]] \
    [list east [expr {[$outline xMax] - [$rect xMax]}]] \
    [list south [expr {[$rect yMin] - [$outline yMin]}]] \
    [list north [expr {[$outline yMax] - [$rect yMax]}]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}

set entries {}
lappend entries "\"level\": [quote $::env(DESIGN_NAME)]"
lappend entries "\"die\": [box [$block getDieArea]]"
lappend entries "\"core\": [box [$block getCoreArea]]"

# flow settings
set settings {}
foreach name {CORE_UTILIZATION_TARGET MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SCAN_CHAIN_MAX \
    MACRO_CHANNEL PARTITION_CHANNEL LINE_BUFFER_CHANNEL KEEPOUT STRIP_HEIGHT} {
  if {[info exists ::env($name)]} {
    lappend settings "[quote $name]: [quote $::env($name)]"
  }
}
lappend entries "\"settings\": {[join $settings {, }]}"

# synthesis area, for the starting utilization
set stream [open [file join $::env(LEVEL_DIR) synth_counts.txt]]
set synth {}
foreach line [split [read $stream] \n] {
  if {[llength $line] == 3 && [string is double [lindex $line 2]]} {
    lappend synth "[quote [lindex $line 0]]: [lindex $line 2]"
  }
}
close $stream
lappend entries "\"synthesis\": {[join $synth {, }]}"

# macros, with the edge that their signal pins are on
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set outline [$inst getBBox]
  set sides [dict create]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND" || [$iterm getNet] eq "NULL"} continue
    dict incr sides [side [$iterm getBBox] $outline]
  }
  set pin_side [lindex [lsort -integer -decreasing -stride 2 -index 1 $sides] 0]
  lappend macros "{\"name\": [quote [$inst getName]], \"master\": [quote [$master getName]], \
\"box\": [box $outline], \"orient\": [quote [$inst getOrient]], \"status\": [quote [$inst getPlacementStatus]], \
\"pin_side\": [quote $pin_side]}"
}
lappend entries "\"macros\": \[\n  [join $macros ",\n  "]\n\]"

# placement blockages and routing obstructions
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages "{\"box\": [box [$blockage getBBox]], \"soft\": [expr {[$blockage isSoft] ? "true" : "false"}]}"
}
lappend entries "\"blockages\": \[[join $blockages {, }]\]"
set obstructions {}
foreach obstruction [$block getObstructions] {
  lappend obstructions "{\"layer\": [quote [[[$obstruction getBBox] getTechLayer] getName]], \"box\": [box [$obstruction getBBox]]}"
}
lappend entries "\"obstructions\": \[[join $obstructions {, }]\]"

set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [$blockage getBBox]
  }
}
set blocked 0
set cells 0
set cell_area 0.0
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {![$inst isPlaced]} {
    lappend boxes "{\"name\": [quote [$inst getName]], \"box\": null}"
    continue
  }
  set box [$inst getBBox]
  foreach rect $hard {
    if {[$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] && [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
      incr blocked
    }
  }
}
lappend entries "\"cells\": {\"count\": $cells, \"area\": [format %.1f $cell_area], \"in_blockages\": $blocked, \"unplaced\": \[[join $boxes {, }]\]}"

# pins
set pins {}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set placed 1
      lappend pins "{\"name\": [quote [$bterm getName]], \"layer\": [quote [[$shape getTechLayer] getName]], \
\"side\": [quote [side $shape $die]], \"box\": [box $shape]}"
    }
  }
  if {!$placed} {
    lappend pins "{\"name\": [quote [$bterm getName]], \"layer\": null, \"side\": null, \"box\": null}"
  }
}
lappend entries "\"pins\": \[\n  [join $pins ",\n  "]\n\]"

# scan chains, traced from each scan_in port through the SCD pins
# the next scan input on a net, looking through the buffers that repair added
proc next_element {net} {
  set front [list $net]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup* [$inst getName]])} {
          return $iterm
        }
        if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
          set out [$inst findITerm X]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
  }
  return ""
}

# the output port at the end of a chain, through buffers
proc chain_end {net} {
  set front [list $net]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          return [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set front $next
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set flops 0
  set latches 0
  set end ""
  set steps 0
  while {$steps < 100000} {
    incr steps
    set element [next_element $net]
    if {$element eq ""} {
      set end [chain_end $net]
      break
    }
    set inst [$element getInst]
    if {[regexp {^sg13g2_dl} [[$inst getMaster] getName]]} {
      incr latches
    } else {
      incr flops
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  if {$flops == 0} continue
  lappend chains "{\"in\": [quote [$bterm getName]], \"out\": [quote $end], \"flops\": $flops, \"lockups\": $latches}"
}
lappend entries "\"scan\": {\"flops\": $scan_flops, \"chains\": \[\n  [join $chains ",\n  "]\n\]}"

set stream [open [file join $::env(LEVEL_DIR) $::env(STAGE).json] w]
puts $stream "{\n[join $entries ",\n"]\n}"
close $stream
puts "report_floorplan: [llength $macros] macros, [llength $pins] pins, [llength $chains] chains"
