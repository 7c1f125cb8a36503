# ----------------------------------------------------------------------------
# idle_power.tcl
# Idle against full-load standard-cell power, flat
# ----------------------------------------------------------------------------

set power_dir $::env(POWER_DIR)
set stage     [expr {[info exists ::env(POWER_STAGE)] ? $::env(POWER_STAGE) : "final"}]
set summary   $::env(POWER_SUMMARY)
set limit     15.0

# Standard-cell power allowed in each window (mW), spares included
set cell_limits {busy 99.0 idle 12.3}

foreach name {POWER_TOP_NETLIST POWER_TOP_SPEF POWER_PARTITION_NETLIST POWER_PARTITION_SPEF} {
  if {![file readable $::env($name)]} {
    error "idle power: $::env($name) cannot be read"
  }
}
foreach window {busy idle} {
  if {![file readable $power_dir/${window}_activity.tcl]} {
    error "idle power: no activity of the $window window in $power_dir"
  }
}

# ----------------------------------------------------------------------------
# Both levels at the specification's corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]
read_corner_libraries SS
link_flat_design $::env(POWER_TOP_NETLIST) $::env(POWER_TOP_SPEF) $::env(POWER_PARTITION_NETLIST) \
  $::env(POWER_PARTITION_SPEF)

set ::SIGNOFF_MODE func
read_sdc constraints/vector_engine.sdc
set period_ns [expr {[get_property [get_clocks clk] period] / 1000.0}]

# ----------------------------------------------------------------------------
# Register and clock gate outputs of each level
# ----------------------------------------------------------------------------

# The share of them that the dump annotates is judged in each window. Spare cells have
# no RTL name and are left out, as are the SRAM macros, which the timer lists as registers.
set share_limit 95.0
set levels {top partition}

set partition_names {}
foreach cell [get_cells -filter "ref_name == lane_pair" *] {
  dict set partition_names [get_full_name $cell] 1
}
proc level_of {name} {
  global partition_names
  set head [lindex [split $name /] 0]
  expr {$head ne $name && [dict exists $partition_names $head] ? "partition" : "top"}
}

set design_outputs {top 0 partition 0}
set clock_gates [get_cells -hierarchical -quiet -filter "is_clock_gate == true" *]
foreach cell [concat [all_registers -cells] $clock_gates] {
  set name [get_full_name $cell]
  if {![string match spare_* [lindex [split $name /] end]] && ![get_property $cell is_memory]} {
    dict incr design_outputs [level_of $name]
  }
}

# ----------------------------------------------------------------------------
# Power of each window
# ----------------------------------------------------------------------------

# Registers and clock gates carry the simulated activity, and the logic between them
# takes what the timer propagates. Ports are held still. Note that the bench drives
# random data on the links while their valid is low, and that the operation queue and
# sample buffer load it, so their registers carry that activity in both windows.
proc pin_activity {name density duty} {
  global period_ns missing annotated
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    incr missing
    return
  }
  set_power_activity -pins $pin -activity [expr {$density * $period_ns}] -duty $duty -clock clk
  dict incr annotated [level_of $name]
}

set_power_activity -input -activity 0 -duty 0

# Spare cells of both levels are part of the standard-cell power, and their share is
# reported apart: leakage, and the total with the spare flops' clock pins
set spares [get_cells -hierarchical -quiet spare_*]
if {[llength $spares] == 0} {
  error "idle power: the design holds no spare cells"
}
proc spare_power {cells} {
  with_output_to_variable text {report_power -instances $cells -format json -digits 6}
  set count 0
  set sums {leakage 0.0 total 0.0}
  foreach {-> leakage total} [regexp -all -inline {"leakage":\s*([-0-9.eE+]+),\s*"total":\s*([-0-9.eE+]+)} $text] {
    incr count
    dict set sums leakage [expr {[dict get $sums leakage] + $leakage}]
    dict set sums total [expr {[dict get $sums total] + $total}]
  }
  if {$count != [llength $cells]} {
    error "idle power: the report gives $count of [llength $cells] spare cells"
  }
  return $sums
}

foreach window {busy idle} {
  set missing 0
  set annotated {top 0 partition 0}
  unset -nocomplain dump_share
  source $power_dir/${window}_activity.tcl
  if {$missing > 0} {
    error "idle power: $missing pins of the $window window are not in the netlist"
  }

  # Share of each level annotated from the dump
  if {![info exists dump_share] || [llength $dump_share] != 4 * [llength $levels]} {
    error "idle power: the activity of the $window window gives no dump share, so it cannot be computed"
  }
  foreach {level found total unknown} $dump_share {
    if {$level ni $levels || ![string is integer -strict $found] || ![string is integer -strict $total]} {
      error "idle power: the dump share of the $window window cannot be read: $dump_share"
    }
    if {$total != [dict get $design_outputs $level] || $total == 0} {
      error "idle power: the dump share of the $window window counts $total outputs of the $level,\
        the design [dict get $design_outputs $level]"
    }
    if {$found != [dict get $annotated $level]} {
      error "idle power: the dump share of the $window window gives $found outputs of the $level,\
        [dict get $annotated $level] were annotated"
    }
    dict set power $window share $level [list $found $total $unknown]
  }
  set report [with_output_to_variable text {report_power -format json -digits 4}]
  regsub -all {\s} $text {} compact
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp "\"$group\":\{\[^\}\]*\"total\":(\[-0-9.eE+\]+)" $compact -> value]} {
      error "idle power: the report has no total of $group power"
    }
    dict set power $window $group $value
  }
  dict set power $window cells [expr {[dict get $power $window Total] - [dict get $power $window Macro]}]
  dict set power $window span $window_ns
  foreach {kind value} [spare_power $spares] {
    dict set power $window spare_$kind $value
  }
  puts "Window $window, $window_ns ns"
  report_power
}

# ----------------------------------------------------------------------------
# Ratio
# ----------------------------------------------------------------------------

set busy  [dict get $power busy cells]
set idle  [dict get $power idle cells]
if {$busy <= 0} {
  error "idle power: no standard-cell power at full load"
}
set ratio [expr {100.0 * $idle / $busy}]
set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]

set lines {}
foreach window {busy idle} {
  lappend lines [format "power    %-5s standard cells %8.3f mW  (clock %7.3f mW, macros %7.3f mW left out)" \
    $window [expr {1e3 * [dict get $power $window cells]}] [expr {1e3 * [dict get $power $window Clock]}] \
    [expr {1e3 * [dict get $power $window Macro]}]]
}
lappend lines [format "power    idle  spare cells %d included: leakage %.4f mW, total %.4f mW" \
  [llength $spares] [expr {1e3 * [dict get $power idle spare_leakage]}] [expr {1e3 * [dict get $power idle spare_total]}]]
lappend lines [format "power    idle/full %6.2f %%  limit %.0f %%  %s  (%s)" $ratio $limit $verdict $stage]
set over {}
foreach window {busy idle} {
  set cells_mw [expr {1e3 * [dict get $power $window cells]}]
  set cells_limit [dict get $cell_limits $window]
  set cells_verdict [expr {$cells_mw <= $cells_limit ? "PASS" : "FAIL"}]
  if {$cells_verdict eq "FAIL"} {
    lappend over [format "%s %.3f mW over %.1f mW" $window $cells_mw $cells_limit]
  }
  lappend lines [format "power    %-5s standard cells %8.3f mW  limit %.1f mW  %s  (%s)" \
    $window $cells_mw $cells_limit $cells_verdict $stage]
}
set thin {}
foreach window {busy idle} {
  set parts {}
  set window_verdict PASS
  foreach level $levels {
    lassign [dict get $power $window share $level] found total unknown
    set share [expr {100.0 * $found / $total}]
    if {$share < $share_limit} {
      set window_verdict FAIL
      lappend thin [format "%s %s %.2f%%" $window $level $share]
    }
    lappend parts [format "%s %5d of %5d %6.2f %%" $level $found $total $share]
  }
  lappend lines [format "power    %-5s dump share  %s  limit %.0f %%  %s  (%s)" \
    $window [join $parts "  "] $share_limit $window_verdict $stage]
  set held {}
  foreach level $levels {
    lappend held "$level [lindex [dict get $power $window share $level] 2]"
  }
  lappend lines [format "power    %-5s without a value in the dump, held: %s" $window [join $held ", "]]
}

set handle [open $summary w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {$verdict eq "FAIL"} {
  error "idle power: idle is [format %.2f $ratio]% of full load, over $limit%"
}
if {[llength $over] > 0} {
  error "idle power: standard cells [join $over {, }]"
}
if {[llength $thin] > 0} {
  error "idle power: the dump annotates too few outputs: [join $thin {, }], under $share_limit%"
}
