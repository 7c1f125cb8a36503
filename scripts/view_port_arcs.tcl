# ----------------------------------------------------------------------------
# view_port_arcs.tcl
# Timing view port arcs held to the timer's own
# ----------------------------------------------------------------------------

# Sourced by a view script once the view is written, with the design, its parasitics and
# the view's constraints still loaded. It changes the session's constraints.

# The timing model's setup checks came out up to 19 ps below the timer's own checks of the
# same session on the partition's exchange inputs, which made the top's exchange timing
# optimistic against the flat design. Each port's worst check is timed here from an ideal
# clock edge at three data slews, and a check that lies below the timer at any of them is
# raised by the largest difference, so the view never gains slack. The clock-to-output
# tables are left as they are.

# The checks are timed with the timer's own settings of every timing session. The model
# itself is written before this file is sourced, under the settings of the view stage.
source [file join [file dirname [info script]] flat_design.tcl]
source_timing_hooks

set view_measure_slews {20 80 160}

# Related clock of each pin's arcs in a Liberty text
proc view_related_clocks {text} {
  set related {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("?([^")]+)"?\) \{} $line -> name]} {
      set pin $name
    } elseif {[regexp {related_pin : "(\w+)";} $line -> clock] && $pin ne ""} {
      dict set related $pin $clock
    }
  }
  return $related
}

# Worst check of one port and data edge against its clock, in the model's sense: setup as
# data delay plus setup less capture latency, hold as capture latency plus hold less data delay.
# The check counts from the path's own capture time, which is the bound itself where a path
# delay ignores clock latency. Such a check keeps none of the latency that the bound denies,
# and its port is noted in view_unclocked.
proc view_timer_check {port edge type clock} {
  global view_unclocked
  set side [expr {$type eq "setup" ? "max" : "min"}]
  set worst ""
  foreach path [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} continue
    set capture [sta::time_sta_ui [$path target_clk_time]]
    set check [expr {$type eq "setup" ? $capture - $slack : -$slack - $capture}]
    if {$worst eq "" || $check > $worst} { set worst $check }
    if {[$path is_path_delay] && [$path target_clk_delay] == 0} {
      dict set view_unclocked "[get_full_name $port] $type $edge" 1
    }
  }
  return $worst
}

# Rewrites the view in place
proc hold_view_to_timer {library} {
  global view_measure_slews view_unclocked
  set view_unclocked {}

  set handle [open $library]
  set text [read $handle]
  close $handle
  set related [view_related_clocks $text]

  # Port checks from an ideal clock edge, no uncertainty, one slew
  foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
  }
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $related $name] && [get_clocks -quiet $name] eq ""} {
      lappend inputs $port
    }
  }
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  foreach port $inputs {
    set_input_delay 0 -clock [dict get $related [get_full_name $port]] $port
  }

  set timer {}
  foreach slew $view_measure_slews {
    set_input_transition $slew $inputs
    foreach port $inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        foreach type {setup hold} {
          set value [view_timer_check $port $edge $type [dict get $related $name]]
          if {$value ne ""} { dict set timer "$name $type $edge" $slew $value }
        }
      }
    }
  }
  if {[dict size $timer] == 0} {
    error "view arcs: no port of $library could be timed"
  }

  # Position of each measuring slew on the second index of each template, as a column and
  # the share of the next one, where the first row is the ideal clock
  set columns {}
  set pattern {lu_table_template\((\w+)\) \{\s*variable_1 : \w+;\s*variable_2 : (\w+);[^\}]*?index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);}
  foreach {-> template variable index_1 index_2} [regexp -all -inline $pattern $text] {
    if {$variable ne "constrained_pin_transition" || [lindex [split $index_1 ,] 0] != 0} continue
    set points [split $index_2 ,]
    foreach measure $view_measure_slews {
      for {set column 0} {$column < [llength $points] - 1} {incr column} {
        set low [lindex $points $column]
        set high [lindex $points $column+1]
        if {$measure >= $low && $measure <= $high} {
          dict set columns $template $measure [list $column [expr {($measure - $low) / double($high - $low)}]]
          break
        }
      }
    }
  }

  # Every check table of a timed port, rewritten where needed
  set raised    0
  set flattened 0
  set largest {}
  set untimed 0
  set output  {}
  set pin     ""
  set kind    ""
  set table   ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("?([^")]+)"?\) \{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\(\) \{} $line]} {
      set kind ""
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
      set kind $check
    } elseif {$kind ne "" && [regexp {^\s*(rise|fall)_constraint\((\w+)\) \{} $line -> edge template]} {
      set table [list $edge $template]
      set rows {}
      lappend output $line
      continue
    }
    if {$table eq ""} {
      lappend output $line
      continue
    }
    if {![regexp {^\s*\}} $line]} {
      lappend rows $line
      continue
    }

    lassign $table edge template
    set values [lmap row [regexp -all -inline {"[^"]*"} [join $rows]] {split [string trim $row \"] ,}]
    set key "$pin $kind $edge"
    set offset 0.0
    if {![dict exists $timer $key] || ![dict exists $columns $template]} {
      incr untimed
    } else {
      dict for {measure position} [dict get $columns $template] {
        if {![dict exists $timer $key $measure]} continue
        lassign $position column share
        set modelled [expr {(1 - $share) * [lindex $values 0 $column] + $share * [lindex $values 0 $column+1]}]
        set difference [expr {[dict get $timer $key $measure] - $modelled}]
        set offset [expr {max($offset, $difference)}]
      }
    }
    # The model lowers a check as the clock pin's slew grows, because the tree inside then
    # arrives later. A check bounded without clock latency takes the ideal clock's row in every row.
    if {[dict exists $view_unclocked $key]} {
      set values [lrepeat [llength $values] [lindex $values 0]]
      incr flattened
    }
    if {abs($offset) > 0.05} {
      set values [lmap row $values {lmap value $row {format %.2f [expr {$value + $offset}]}}]
      incr raised
      dict set largest $kind [expr {max([expr {[dict exists $largest $kind] ? [dict get $largest $kind] : 0.0}], abs($offset))}]
    }
    set quoted [lmap row $values {format {"%s"} [join $row ,]}]
    lappend output " values([join $quoted ",\\\n "]);"
    lappend output $line
    set table ""
  }

  set handle [open $library w]
  puts -nonewline $handle [join $output \n]
  close $handle
  puts [format "view arcs: %d port figures timed, %d tables raised, %d tables without a timed figure or column" \
    [dict size $timer] $raised $untimed]
  puts [format "view arcs: %d tables of checks bounded without clock latency take the ideal clock's row" $flattened]
  dict for {kind amount} $largest {
    puts [format "view arcs: %s tables moved by at most %.1f ps" $kind $amount]
  }
}
