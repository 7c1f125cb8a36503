# ----------------------------------------------------------------------------
# earliest_arrivals.tcl
# Earliest input changes at each partition, flat
# ----------------------------------------------------------------------------

set arrival_mode $::env(ARRIVAL_MODE)
set corner       $::env(ARRIVAL_CORNER)
set report_file  $::env(ARRIVAL_REPORT)

set inputs [dict create \
  top_netlist       $::env(ARRIVAL_TOP_NETLIST) \
  top_spef          $::env(ARRIVAL_TOP_SPEF) \
  partition_netlist $::env(ARRIVAL_PARTITION_NETLIST) \
  partition_spef    $::env(ARRIVAL_PARTITION_SPEF) \
  sdc               $::env(ARRIVAL_SDC)]
dict for {name path} $inputs {
  if {![file readable $path]} {
    error "earliest arrivals: $name $path cannot be read"
  }
}
if {$arrival_mode ni {func bist shift}} {
  error "earliest arrivals: unknown mode $arrival_mode"
}

# Port groups of the partition, as its constraints budget them
set port_groups {
  exchange   {pm_in_a pm_in_b}
  issue      {ctl_* wb_data}
  broadcast  {chip_* bm_data sv_rd_en sv_addr}
  reset      {reset}
  bist       {bist_*}
  scan       {scan_in scan_en test_mode}
}

# ----------------------------------------------------------------------------
# Both levels, linked flat
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]
read_corner_libraries $corner
set instances [link_flat_design [dict get $inputs top_netlist] [dict get $inputs top_spef] \
  [dict get $inputs partition_netlist] [dict get $inputs partition_spef]]

set ::SIGNOFF_MODE $arrival_mode
set ::clock_tree_built 1
read_sdc [dict get $inputs sdc]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Early and late arrival of every edge at a pin from the clock's rising edge, in ps. At a
# partition pin the timer gives the arrival at the net's driver, without the top's wire from
# there to the pin, so a figure errs early.
proc pin_arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found {}
  foreach {-> edge early late} [regexp -all -inline {\(clk \^\) ([rf]) ([-0-9.]+):([-0-9.]+)} $text] {
    lappend found $edge $early $late
  }
  return $found
}

# Clock latency of each partition's registers, midway between early and late, as the
# partition's port budgets count it
set registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set instance [lindex [split $name /] 0]
  if {$instance ni $instances} continue
  if {[get_property [$pin instance] is_macro]} continue
  foreach {edge early late} [pin_arrivals $pin] {
    if {$edge ne "r"} continue
    dict lappend registers $instance [expr {($early + $late) / 2.0}]
  }
}
set means {}
foreach instance $instances {
  if {![dict exists $registers $instance]} {
    error "earliest arrivals: no register clock arrival in $instance"
  }
  set times [dict get $registers $instance]
  dict set means $instance [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Earliest change at each input pin of each partition, after the partition's mean
set lines {}
lappend lines [format "# earliest input changes at each partition, flat, mode %s, corner %s, in ps after the partition's mean register clock arrival" $arrival_mode $corner]
lappend lines [format "# netlists %s and %s, written by scripts/earliest_arrivals.tcl" \
  [dict get $inputs top_netlist] [dict get $inputs partition_netlist]]
foreach instance $instances {
  lappend lines [format "mean %-16s %8.1f ps  (%d registers)" $instance [dict get $means $instance] \
    [llength [dict get $registers $instance]]]
}

# Every input pin with its earliest change, or held where its driver is constant in the mode
# (a tie cell, or case analysis), or untimed. A held pin starts no hold path.
set untimed {}
set pin_lines {}
foreach {group patterns} $port_groups {
  set worst ""
  set where ""
  set count 0
  set held 0
  set unread 0
  foreach instance $instances {
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $instance/$pattern*] {
        if {[get_property $pin direction] ne "input"} continue
        set name [get_full_name $pin]
        set arrivals [pin_arrivals $pin]
        if {[llength $arrivals] == 0} {
          set net [get_nets -quiet -of_objects $pin]
          set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
          if {[llength $driver] == 1 && [sta::pin_sim_logic_value $driver] in {0 1}} {
            incr held
            lappend pin_lines [format "held     %-10s %s" $group $name]
            continue
          }
          if {[get_property $pin is_clock]} continue
          incr unread
          lappend pin_lines [format "untimed  %-10s %s" $group $name]
          continue
        }
        incr count
        set earliest ""
        foreach {edge early late} $arrivals {
          set after [expr {$early - [dict get $means $instance]}]
          if {$earliest eq "" || $after < [lindex $earliest 1]} {
            set earliest [list $edge $after]
          }
        }
        lassign $earliest edge after
        lappend pin_lines [format "pin      %-10s %-32s %s %9.3f" $group $name $edge $after]
        if {$worst eq "" || $after < $worst} {
          set worst $after
          set where "$name $edge"
        }
      }
    }
  }
  if {$worst eq ""} {
    lappend lines [format "group %-10s no timed pin, %d held, %d untimed" $group $held $unread]
    lappend untimed $group
  } else {
    lappend lines [format "group %-10s %6d pins  earliest %8.1f ps  at %s  (%d held, %d untimed)" \
      $group $count $worst $where $held $unread]
  }
}
lappend lines {*}$pin_lines

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
# Pins held by case analysis in the mode are untimed; the groups that switch must be timed
foreach group {exchange issue broadcast} {
  if {$group in $untimed} {
    error "earliest arrivals: no pin of group $group has an arrival"
  }
}
