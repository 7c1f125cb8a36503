# ----------------------------------------------------------------------------
# view_output_drive.tcl
# Output arcs stated as driver and output wire
# ----------------------------------------------------------------------------

# Sourced by a view script once the view is written and its port checks are held, with
# the design and its parasitics still loaded. It changes the session's loads and constraints.

# The timing model folds each output's own wire, 100 to 300 ohms of vias from the driver up
# to the pin layer, into the output arcs and times them at lumped loads. The delay
# calculator at the top takes the drive resistance of a pin as ln 2 times the slope of its
# delay table, which then holds about a quarter of the wire's resistance, and the first top
# cell behind a long net switched up to 6 ps early. A view cannot put the wire in series
# with the top's net, so it bounds it instead. The late tables give the output's driver at a
# lumped load plus the wire's resistance times the load over ln 2, which places the whole
# wire in the drive resistance. The early tables give the driver alone, as if the wire had
# no resistance. Both transition tables are the driver's own.

# The timer's own settings of every timing session
source [file join [file dirname [info script]] flat_design.tcl]
source_timing_hooks

# Resistance in kilohm from the driver of each output port's net to the port, from a SPEF
proc output_wire_resistance {spef_file ports} {
  if {![file readable $spef_file]} {
    error "output drive: $spef_file cannot be read"
  }
  set handle [open $spef_file]
  set text [read $handle]
  close $handle

  if {![regexp -line {^\*R_UNIT\s+(\S+)\s+(OHM|KOHM)\s*$} $text -> scale unit]} {
    error "output drive: $spef_file gives no resistance unit"
  }
  set to_kilohm [expr {$unit eq "OHM" ? $scale / 1000.0 : double($scale)}]

  set wanted {}
  foreach port $ports {
    dict set wanted $port 1
  }
  set found {}
  set start 0
  while {[set start [string first "\n*D_NET " $text $start]] >= 0} {
    set end [string first "\n*END" $text $start]
    if {$end < 0} {
      error "output drive: $spef_file ends inside a net"
    }
    set block [string range $text $start $end]
    set start $end
    set names [lmap {-> name} [regexp -all -line -inline {^\*P\s+(\S+)\s+O\y} $block] {string map {\\ ""} $name}]
    set names [lmap name $names {expr {[dict exists $wanted $name] ? $name : [continue]}}]
    if {[llength $names] == 0} continue
    if {[llength $names] > 1} {
      error "output drive: ports [join $names {, }] share one net in $spef_file"
    }
    set port [lindex $names 0]
    set drivers [lmap {-> name} [regexp -all -line -inline {^\*I\s+(\S+)\s+O\y} $block] {set name}]
    if {[llength $drivers] != 1} {
      error "output drive: the net of $port has [llength $drivers] drivers in $spef_file"
    }

    # Path resistance from the driver's node to the port's, through the net's tree
    set resistors [string range $block [string first "\n*RES" $block] end]
    set neighbours {}
    foreach {-> first second value} [regexp -all -line -inline {^\d+\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $resistors] {
      set first [string map {\\ ""} $first]
      set second [string map {\\ ""} $second]
      dict lappend neighbours $first [list $second $value]
      dict lappend neighbours $second [list $first $value]
    }
    set distance [dict create [lindex $drivers 0] 0.0]
    set queue [list [lindex $drivers 0]]
    while {[llength $queue] > 0} {
      set node [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {![dict exists $neighbours $node]} continue
      foreach pair [dict get $neighbours $node] {
        lassign $pair next value
        if {[dict exists $distance $next]} continue
        dict set distance $next [expr {[dict get $distance $node] + $value}]
        lappend queue $next
      }
    }
    if {![dict exists $distance $port]} {
      error "output drive: no resistor path joins the driver of $port to the port in $spef_file"
    }
    dict set found $port [expr {[dict get $distance $port] * $to_kilohm}]
  }

  foreach port $ports {
    if {![dict exists $found $port]} {
      error "output drive: $port has no parasitics in $spef_file"
    }
  }
  return $found
}

# Linear interpolation of a table row over its index, straight on past either end
proc drive_interpolate {index row value} {
  set last [expr {[llength $index] - 2}]
  set column 0
  while {$column < $last && $value > [lindex $index $column+1]} {
    incr column
  }
  set low [lindex $index $column]
  set high [lindex $index $column+1]
  set share [expr {($value - $low) / double($high - $low)}]
  return [expr {(1 - $share) * [lindex $row $column] + $share * [lindex $row $column+1]}]
}

# Rewrites the view in place
proc state_output_drive {library spef_file} {
  set handle [open $library]
  set text [read $handle]
  close $handle

  # Axes of every template: a delay's clock transition and load, a transition's load
  set pattern {lu_table_template\((\w+)\) \{([^\}]*)\}}
  set clock_index {}
  set load_index {}
  foreach {-> template body} [regexp -all -inline $pattern $text] {
    set variables [lmap {-> name} [regexp -all -inline {variable_\d : (\w+);} $body] {set name}]
    set indices [lmap {-> values} [regexp -all -inline {index_\d\("([^"]*)"\);} $body] {
      lmap value [split $values ,] {format %.4f $value}
    }]
    if {[llength $indices] != [llength $variables]} continue
    if {[lindex $variables 0] in {related_pin_transition input_net_transition} &&
        [lindex $variables 1] eq "total_output_net_capacitance"} {
      dict set clock_index $template [lindex $indices 0]
      dict set load_index $template [lindex $indices 1]
    } elseif {$variables eq "total_output_net_capacitance"} {
      dict set load_index $template [lindex $indices 0]
    }
  }

  # Clock-to-output tables of every output pin, by side, edge and kind
  set tables {}
  set related {}
  set pin ""
  set side ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("?([^")]+)"?\) \{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\(\) \{} $line]} {
      set side ""
    } elseif {[regexp {related_pin : "(\w+)";} $line -> clock]} {
      set group_clock $clock
    } elseif {[regexp {timing_type : rising_edge;} $line]} {
      set side late
      dict set related $pin $group_clock
    } elseif {$side eq "late" && [regexp {sdf_cond :} $line]} {
      set side early
    } elseif {$side ne "" && [regexp {^\s*(cell|rise|fall)_(rise|fall|transition)\((\w+)\) \{} $line -> first second template]} {
      set kind [expr {$first eq "cell" ? "delay" : "transition"}]
      if {($kind eq "delay") != [dict exists $clock_index $template] || ![dict exists $load_index $template]} {
        error "output drive: the $kind table of $pin has template $template, whose axes do not fit it"
      }
      dict set tables $pin $side [expr {$first eq "cell" ? $second : $first}] $kind $template
    }
  }
  if {[dict size $related] == 0} {
    error "output drive: $library has no clock-to-output arc"
  }

  # The net of each output joins one driver to the port alone. Its loads are the points
  # of its transition tables, which follow the kit's load grid up to the pin's limit.
  set drivers {}
  set loads {}
  dict for {name clock} $related {
    set port [get_ports -quiet $name]
    if {$port eq "" || [get_property $port direction] ne "output"} {
      error "output drive: $name of $library is no output port of the design"
    }
    set net [get_nets -quiet -of_objects $port]
    set pins [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net]}]
    if {[llength $pins] != 1 || [get_property [lindex $pins 0] direction] ne "output"} {
      error "output drive: the net of $name must join one driver to the port alone, and has [llength $pins] cell pins"
    }
    dict set drivers $name [list $port $net [lindex $pins 0]]
    set points {}
    foreach side {late early} {
      foreach edge {rise fall} {
        foreach kind {delay transition} {
          if {![dict exists $tables $name $side $edge $kind]} {
            error "output drive: $name has no $side $edge $kind table"
          }
        }
        lappend points {*}[dict get $load_index [dict get $tables $name $side $edge transition]]
      }
    }
    dict set loads $name [lsort -real -unique $points]
  }
  set resistance [output_wire_resistance $spef_file [dict keys $related]]

  # Arrivals and slews at each driver from an ideal clock edge, with the port's whole load
  # lumped on its net, which sets the net's parasitics aside. No derate, as in the port arcs.
  foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
    unset_input_delay -clock $clock [all_inputs]
  }
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set macros [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeram7_256x32}]
  if {[llength $macros] > 0} {
    set_timing_derate -early -cell_delay [expr {0.90 / 0.95}] $macros
    set_timing_derate -late -cell_delay [expr {1.10 / 1.05}] $macros
  }
  dict for {name clock} $related {
    set port [lindex [dict get $drivers $name] 0]
    set_output_delay 0 -clock $clock $port
    set_load 0 $port
  }

  set runs [tcl::mathfunc::max {*}[lmap points [dict values $loads] {llength $points}]]
  set stated {}
  for {set run 0} {$run < $runs} {incr run} {
    dict for {name points} $loads {
      set_load [lindex $points [expr {min($run, [llength $points] - 1)}]] [lindex [dict get $drivers $name] 1]
    }
    dict for {name points} $loads {
      if {$run >= [llength $points]} continue
      set load [lindex $points $run]
      lassign [dict get $drivers $name] port net driver
      set driver_name [get_full_name $driver]
      foreach edge {rise fall} {
        foreach side {late early} delay {max min} {
          set arrival ""
          foreach path [find_timing_paths -from [get_clocks [dict get $related $name]] -${edge}_to $port \
                          -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            foreach point [$path points] {
              if {[get_full_name [$point pin]] eq $driver_name} {
                set arrival [sta::time_sta_ui [$point arrival]]
              }
            }
          }
          set slew [get_property $driver slew_${delay}_$edge]
          if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
            error "output drive: no $side $edge path reaches $driver_name, the driver of $name"
          }
          dict set stated $name $side $edge $load [list $arrival $slew]
        }
      }
    }
  }

  # A delay table takes its transition table's loads, in a template of its own
  set templates {}
  set template_text {}
  dict for {name sides} $tables {
    dict for {side edges} $sides {
      dict for {edge kinds} $edges {
        set axes [list [dict get $clock_index [dict get $kinds delay]] [dict get $load_index [dict get $kinds transition]]]
        if {![dict exists $templates $axes]} {
          set template drive_template_[expr {[dict size $templates] + 1}]
          dict set templates $axes $template
          lappend template_text "  lu_table_template($template) \{" \
            "    variable_1 : input_net_transition;" \
            "    variable_2 : total_output_net_capacitance;" \
            "    index_1(\"[join [lmap value [lindex $axes 0] {expr {double($value)}}] ,]\");" \
            "    index_2(\"[join [lmap value [lindex $axes 1] {expr {double($value)}}] ,]\");" \
            "  \}"
        }
        dict set tables $name $side $edge stated [dict get $templates $axes]
      }
    }
  }

  # Every clock-to-output table, rewritten. The model's rows keep their distance from the
  # ideal clock's row, which is how the partition's own tree meets a slower clock.
  set output {}
  set pin ""
  set side ""
  set table ""
  set rewritten 0
  set largest {late 0.0 early 0.0}
  set reported_load 46.08
  foreach line [split $text \n] {
    if {[regexp {^  cell ?\(} $line] && [llength $template_text] > 0} {
      lappend output {*}$template_text
      set template_text {}
    }
    if {[regexp {^\s*pin\("?([^")]+)"?\) \{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\(\) \{} $line]} {
      set side ""
    } elseif {[regexp {timing_type : rising_edge;} $line]} {
      set side late
    } elseif {$side eq "late" && [regexp {sdf_cond :} $line]} {
      set side early
    } elseif {$side ne "" && [regexp {^(\s*)(cell|rise|fall)_(rise|fall|transition)\((\w+)\) \{} $line -> indent first second template]} {
      set kind [expr {$first eq "cell" ? "delay" : "transition"}]
      set edge [expr {$first eq "cell" ? $second : $first}]
      set table [list $kind $edge $template]
      set rows {}
      if {$kind eq "delay"} {
        set line "$indent${first}_$second\([dict get $tables $pin $side $edge stated]\) \{"
      }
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

    lassign $table kind edge template
    set values [lmap row [regexp -all -inline {"[^"]*"} [join $rows]] {split [string trim $row \"] ,}]
    set points [dict get $load_index [dict get $tables $pin $side $edge transition]]
    if {$kind eq "delay"} {
      set old_index [dict get $load_index $template]
      set clocks [dict get $clock_index $template]
      if {[llength $values] != [llength $clocks] || [lsearch -not -exact [lmap row $values {llength $row}] [llength $old_index]] >= 0} {
        error "output drive: the $side $edge delay table of $pin does not fit its template $template"
      }
      if {[lindex $clocks 0] != 0} {
        error "output drive: template $template of $pin does not start at an ideal clock"
      }
      set ideal [lindex $values 0]
      set new_rows {}
      foreach row $values clock $clocks {
        set new_row {}
        foreach load $points {
          lassign [dict get $stated $pin $side $edge $load] arrival
          set wire [expr {$side eq "late" ? [dict get $resistance $pin] * $load / log(2.0) : 0.0}]
          set drive [expr {$arrival + $wire}]
          set old [drive_interpolate $old_index $ideal $load]
          lappend new_row [format %.2f [expr {[drive_interpolate $old_index $row $load] - $old + $drive}]]
          if {$clock == 0 && $load <= $reported_load} {
            dict set largest $side [expr {max([dict get $largest $side], abs($drive - $old))}]
          }
        }
        lappend new_rows $new_row
      }
      set values $new_rows
    } else {
      if {[llength $values] != 1 || [llength [lindex $values 0]] != [llength $points]} {
        error "output drive: the $side $edge transition table of $pin does not fit its template $template"
      }
      set values [list [lmap load $points {format %.2f [lindex [dict get $stated $pin $side $edge $load] 1]}]]
    }
    incr rewritten
    set quoted [lmap row $values {format {"%s"} [join $row ,]}]
    lappend output " values([join $quoted ",\\\n "]);"
    lappend output $line
    set table ""
  }
  if {[llength $template_text] > 0} {
    error "output drive: $library has no cell to put the new templates before"
  }

  set handle [open $library w]
  puts -nonewline $handle [join $output \n]
  close $handle

  set values [dict values $resistance]
  puts [format "output drive: %d outputs stated by driver and wire, %d tables rewritten, %d templates added" \
    [dict size $related] $rewritten [dict size $templates]]
  puts [format "output drive: wire resistance %.0f to %.0f ohm" [expr {1000 * [tcl::mathfunc::min {*}$values]}] \
    [expr {1000 * [tcl::mathfunc::max {*}$values]}]]
  puts [format "output drive: ideal clock rows moved by at most %.1f ps late and %.1f ps early up to $reported_load fF" \
    [dict get $largest late] [dict get $largest early]]
}
