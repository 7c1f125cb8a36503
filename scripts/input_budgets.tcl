# ----------------------------------------------------------------------------
# input_budgets.tcl
# Partition input hold budgets from its constraints
# ----------------------------------------------------------------------------

# SDC commands that set nothing read here
set input_budget_ignored {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_case_analysis set_driving_cell set_input_transition
  set_load set_timing_derate set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
  set_data_check set_logic_zero set_logic_one
}

# The constraints run in an interpreter of their own, whose SDC commands only note their
# arguments, so that no timer or design is needed. Returns every minimum input delay in the
# order set, each as its port patterns and the delay in the constraints' unit. A command that
# the reader does not know, or an input delay that it cannot read, is an error.
proc partition_input_budgets {sdc mode} {
  global input_budget_ignored
  if {![file readable $sdc]} {
    error "input budgets: $sdc cannot be read"
  }
  set handle [open $sdc]
  set text [read $handle]
  close $handle

  set reader [interp create]
  try {
    foreach command $input_budget_ignored {
      $reader eval [list proc $command args {}]
    }
    $reader eval {
      set ::budgets {}

      # The sign-off library procedure is replaced by the clock alone, since the reference register
      # does not change a delay's value
      proc source {file} {}
      proc at_mean_arrival {clock} { list -clock $clock }

      proc objects {kind arguments} {
        set names {}
        foreach word $arguments {
          if {$word eq "-quiet"} continue
          if {[string match -* $word]} { error "get_$kind $word is not read" }
          lappend names {*}$word
        }
        list $kind {*}$names
      }
      foreach kind {ports pins clocks cells nets lib_cells} {
        proc get_$kind {args} "objects $kind \$args"
      }
      proc all_inputs {args} { list all_inputs }
      proc all_outputs {args} { list all_outputs }
      proc all_clocks {args} { list all_clocks }

      proc set_input_delay {args} {
        set sides {}
        set values {}
        for {set index 0} {$index < [llength $args]} {incr index} {
          set word [lindex $args $index]
          switch -- $word {
            -clock - -reference_pin { incr index }
            -min - -max { lappend sides [string range $word 1 end] }
            default {
              if {[string match -* $word] && ![string is double -strict $word]} {
                error "set_input_delay $word is not read"
              }
              lappend values $word
            }
          }
        }
        if {[llength $values] != 2} {
          error "set_input_delay $args: expected one delay and one port list"
        }
        lassign $values delay objects
        if {![string is double -strict $delay]} {
          error "set_input_delay $args: the delay $delay is not a number"
        }
        if {[lindex $objects 0] ne "ports"} {
          error "set_input_delay $args: only ports are read"
        }
        if {[llength $sides] == 0 || "min" in $sides} {
          lappend ::budgets [list [lrange $objects 1 end] $delay]
        }
      }
    }
    $reader eval [list set ::SIGNOFF_MODE $mode]
    $reader eval $text
    set budgets [$reader eval {set ::budgets}]
  } on error message {
    error "input budgets: $sdc: $message"
  } finally {
    interp delete $reader
  }

  if {[llength $budgets] == 0} {
    error "input budgets: $sdc sets no minimum input delay"
  }
  return $budgets
}

# Index of the budget that binds a port, the last set that matches it, or -1. Patterns match
# as the timer matches port names: * and ? are wildcards and brackets stand for themselves.
proc input_budget_index {budgets port} {
  set found -1
  set index 0
  foreach entry $budgets {
    foreach pattern [lindex $entry 0] {
      if {[string match [string map {\\ \\\\ [ \\[ ] \\]} $pattern] $port]} {
        set found $index
      }
    }
    incr index
  }
  return $found
}
