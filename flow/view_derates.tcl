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
