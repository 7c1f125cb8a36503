# ----------------------------------------------------------------------------
# worst_paths.tcl
# Worst path of one routed level alone
# ----------------------------------------------------------------------------

set level       $::env(WORST_LEVEL)
set timing_mode $::env(WORST_MODE)
set corner      $::env(WORST_CORNER)
set check       $::env(WORST_CHECK)
set commit      $::env(WORST_COMMIT)
set path_file   $::env(WORST_PATH)

set partition lane_pair

if {$level ni {partition top}} {
  error "worst paths: unknown level $level"
}
if {$timing_mode ni {func bist shift capture}} {
  error "worst paths: unknown mode $timing_mode"
}
if {$corner ni {SS FF}} {
  error "worst paths: unknown corner $corner"
}
if {$check ni {setup hold}} {
  error "worst paths: unknown check $check"
}
if {$commit eq ""} {
  error "worst paths: no commit given"
}

# Every input must exist before the session starts
set needed {WORST_NETLIST WORST_SPEF WORST_SDC}
if {$level eq "top"} {
  lappend needed WORST_PARTITION_LIB
}
foreach name $needed {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "worst paths: $name [expr {[info exists ::env($name)] ? $::env($name) : {}}] cannot be read"
  }
}
set netlist $::env(WORST_NETLIST)

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# The macros have a typical view only, which serves both corners with the SDC's 10% derate
source [file join [file dirname [info script]] flat_design.tcl]
read_corner_libraries $corner

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$level eq "top"} {
  read_liberty $::env(WORST_PARTITION_LIB)
  set design vector_engine
} else {
  set design $partition
}
read_verilog $netlist
link_design $design
source_timing_hooks

# A clean read gives no warning, and one of another design gives thousands
utl::redirectStringBegin
read_spef $::env(WORST_SPEF)
set messages [utl::redirectStringEnd]
puts -nonewline $messages
set warnings [regexp -all -line {^\[WARNING STA-\d+\]} $messages]
if {$warnings > 0} {
  error "worst paths: $warnings warnings in reading $::env(WORST_SPEF) onto $design"
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

# Capture runs on the shift clocks with the macros bypassed and scan_en low
set ::SIGNOFF_MODE [expr {$timing_mode eq "capture" ? "shift" : $timing_mode}]
set ::clock_tree_built 1
read_sdc $::env(WORST_SDC)
if {$timing_mode eq "capture"} {
  set_case_analysis 0 [get_ports scan_en]
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst path
# ----------------------------------------------------------------------------

# One path per group, ordered by slack, so the first is the level's worst
set side [expr {$check eq "setup" ? "max" : "min"}]
utl::redirectStringBegin
report_checks -path_delay $side -group_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1
set report [utl::redirectStringEnd]

set first [string first "Startpoint:" $report]
set second [string first "Startpoint:" $report [expr {$first + 1}]]
if {$second > 0} {
  set report [string range $report 0 [expr {$second - 1}]]
}
if {$first < 0 || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack verdict]} {
  error "worst paths: no $check path found in $design at $corner"
}

set title [expr {$level eq "top" ? "$design alone, $partition by its $corner view" : "$design alone"}]
file mkdir [file dirname $path_file]
set handle [open $path_file w]
puts $handle [format "# %s, mode %s, corner %s, worst %s path, netlist %s, commit %s, written by scripts/worst_paths.tcl" \
  $title $timing_mode $corner $check $netlist $commit]
puts -nonewline $handle [string trimright [string range $report $first end]]\n
close $handle
puts "worst paths: $design $timing_mode $corner $check slack $slack ps ($verdict)"
