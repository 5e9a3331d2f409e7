# worst slack at each data input, by side and edge
proc mvc_input_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set slacks [get_full_name $port] $side $edge [get_property $port slack_${side}_$edge]
      }
    }
  }
  return $slacks
}

# An unconstrained edge reads INF, which Tcl takes for a number.
proc mvc_finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# What the derates add to each input's setup and hold margin, as
# {port {max|min {rise|fall ns}}}. The inputs are timed from a virtual clock
# with every real clock's paths cut, so this ends the session's constraints.
proc mvc_derate_shifts {} {
  set period [get_property [lindex [all_clocks] 0] period]
  set_false_path -from [all_clocks]
  create_clock -name view_margin -period $period
  set_input_delay -clock view_margin 0 -add_delay [all_inputs -no_clocks]

  set derated [mvc_input_slacks]
  unset_timing_derate
  set plain [mvc_input_slacks]

  set shifts {}
  dict for {port sides} $plain {
    dict for {side edges} $sides {
      dict for {edge slack} $edges {
        set other [dict get $derated $port $side $edge]
        if {[mvc_finite $slack] && [mvc_finite $other]} {
          dict set shifts $port $side $edge [expr {$slack - $other}]
        }
      }
    }
  }
  return $shifts
}

# shift the scalar setup and hold values of a written model
proc mvc_derate_checks {model} {
  set shifts [mvc_derate_shifts]
  set stream [open $model]
  set lines [split [read $stream] \n]
  close $stream

  set pin ""
  set side ""
  set edge ""
  set found 0
  set changed 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
      set side ""
    } elseif {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      set side [expr {[string match setup_* $type] ? "max" : [string match hold_* $type] ? "min" : ""}]
    } elseif {$side ne "" && [regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
      incr found
    } elseif {$side ne "" && $edge ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
      if {[dict exists $shifts $pin $side $edge]} {
        set line [format "%s%.5f%s" $head [expr {$value + [dict get $shifts $pin $side $edge]}] $tail]
        incr changed
      }
      set edge ""
    }
    lappend out $line
  }
  if {$changed != $found} {
    error "mvc_derate_checks: $changed of $found check values in [file tail $model] have a derate shift"
  }

  set stream [open $model w]
  puts -nonewline $stream [join $out \n]
  close $stream
  puts "mvc_derate_checks: $changed check values of [file tail $model] shifted"
}

# A Liberty attribute of one pin of a standard cell, from the session's
# first corner's Liberty files, or the library's default_NAME; "" if none.
proc mvc_liberty_pin_attribute {master pin_name attribute} {
  set corner [lindex $::env(CORNERS) 0]
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {![info exists ::mvc_liberty_text($file)]} {
      set stream [open $file]
      set ::mvc_liberty_text($file) [read $stream]
      close $stream
    }
    set text $::mvc_liberty_text($file)
    if {![regexp -indices "\\n\\s*cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text cell]} continue
    set end [string first "\n  cell" $text [lindex $cell 1]]
    if {$end < 0} {
      set end [string length $text]
    }
    set body [string range $text [lindex $cell 1] $end]
    if {[regexp -indices "\\n\\s*pin\\s*\\(\\s*\"?$pin_name\"?\\s*\\)" $body pin]} {
      set tail [string range $body [lindex $pin 1] end]
      if {[regexp -indices "\\n\\s*pin\\s*\\(" $tail next]} {
        set tail [string range $tail 0 [lindex $next 0]]
      }
      if {[regexp "\\s$attribute\\s*:\\s*(\[-0-9.eE+\]+)" $tail - value]} {
        return $value
      }
    }
    if {[regexp "default_$attribute\\s*:\\s*(\[-0-9.eE+\]+)" $text - value]} {
      return $value
    }
    return ""
  }
  error "mvc_liberty_pin_attribute: no Liberty file of corner $corner holds $master"
}

# Each output pin of a written model takes its driver's max_capacitance.
# write_timing_model writes none, so no repair or check at the top saw a
# partition output's load: u_window2/cfg_ready, driven by a sg13g2_buf_1
# (0.3 pF allowed at the slow corner), took 0.46 pF of the top's wire, with
# 2.91 ns of slew and 4.56 ns from the clock pin (run top-t20, routed).
proc mvc_output_limits {model} {
  set limits [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set name [$bterm getName]
    set drivers {}
    if {[$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers $iterm
        }
      }
    }
    if {[llength $drivers] != 1} {
      error "mvc_output_limits: output $name has [llength $drivers] drivers"
    }
    set iterm [lindex $drivers 0]
    set master [[[$iterm getInst] getMaster] getName]
    set limit [mvc_liberty_pin_attribute $master [[$iterm getMTerm] getName] max_capacitance]
    if {$limit eq ""} {
      error "mvc_output_limits: no max_capacitance for $master, the driver of $name"
    }
    dict set limits $name $limit
  }

  set stream [open $model]
  set lines [split [read $stream] \n]
  close $stream
  set pin ""
  set out {}
  set changed 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^(\s*)direction\s*:\s*output\s*;} $line -> indent]} {
      if {![dict exists $limits $pin]} {
        error "mvc_output_limits: [file tail $model] has an output $pin that the design has not"
      }
      lappend out "${indent}max_capacitance : [dict get $limits $pin];"
      incr changed
      set pin ""
    }
  }
  if {$changed != [dict size $limits]} {
    error "mvc_output_limits: $changed of [dict size $limits] outputs in [file tail $model] given a limit"
  }
  set stream [open $model w]
  puts -nonewline $stream [join $out \n]
  close $stream
  puts "mvc_output_limits: $changed outputs of [file tail $model] given their drivers' max_capacitance"
}
