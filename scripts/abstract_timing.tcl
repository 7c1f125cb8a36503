# ----------------------------------------------------------------------------
# abstract_timing.tcl
# Top timing by partition views or flat, as figures
# ----------------------------------------------------------------------------

set kind        $::env(ABSTRACT_KIND)
set timing_mode $::env(ABSTRACT_MODE)
set corner      $::env(ABSTRACT_CORNER)
set figure_file $::env(ABSTRACT_FIGURES)

set top             vector_engine
set partition       lane_pair
set partition_count 8

if {$kind ni {abstract flat top_view}} {
  error "abstract timing: unknown kind $kind"
}
if {$timing_mode ni {func bist shift capture}} {
  error "abstract timing: unknown mode $timing_mode"
}
if {$corner ni {SS TT FF}} {
  error "abstract timing: unknown corner $corner"
}

# Every input must exist before the session starts
set needed {ABSTRACT_SDC}
switch -- $kind {
  abstract { lappend needed ABSTRACT_TOP_NETLIST ABSTRACT_TOP_SPEF ABSTRACT_PARTITION_LIB }
  flat     { lappend needed ABSTRACT_TOP_NETLIST ABSTRACT_TOP_SPEF ABSTRACT_PARTITION_NETLIST ABSTRACT_PARTITION_SPEF }
  top_view { lappend needed ABSTRACT_TOP_LIB ABSTRACT_REFERENCE }
}
foreach name $needed {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "abstract timing: $name [expr {[info exists ::env($name)] ? $::env($name) : {}}] cannot be read"
  }
}
if {$kind eq "flat"} {
  if {![info exists ::env(ABSTRACT_RESOLVED_SDC)] || $::env(ABSTRACT_RESOLVED_SDC) eq ""} {
    error "abstract timing: ABSTRACT_RESOLVED_SDC names no file"
  }
  set resolved_sdc $::env(ABSTRACT_RESOLVED_SDC)
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# The macros have a typical view only, which serves every corner with the SDC's 10% derate
source [file join [file dirname [info script]] flat_design.tcl]
read_corner_libraries $corner

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set ::SIGNOFF_MODE [expr {$timing_mode eq "capture" ? "shift" : $timing_mode}]
set ::clock_tree_built 1

if {$kind eq "top_view"} {
  # The top's own view in a shell of one instance, whose ports keep the top's names
  read_liberty $::env(ABSTRACT_TOP_LIB)
  set shell_dir [file dirname $figure_file]
  file mkdir $shell_dir
  set shell $shell_dir/${top}_shell_${timing_mode}_$corner.v
  set library_cell [lindex [get_lib_cells */$top] 0]
  set ports {}
  set declarations {}
  set connections {}
  set buses {}
  foreach port [get_lib_pins -of_objects $library_cell] {
    set name [get_property $port name]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
      dict set bus_direction $base $direction
    } elseif {![regexp {\[} $name]} {
      lappend ports $name
      lappend declarations "  $direction $name;"
      lappend connections ".${name}(${name})"
    }
  }
  dict for {base indices} $buses {
    set high [tcl::mathfunc::max {*}$indices]
    lappend ports $base
    lappend declarations "  [dict get $bus_direction $base] \[$high:0\] $base;"
    lappend connections ".${base}(${base})"
  }
  set handle [open $shell w]
  puts $handle "module ${top}_shell ([join $ports {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  $top u_$top ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $shell
  link_design ${top}_shell
} else {
  if {$kind eq "abstract"} {
    read_liberty $::env(ABSTRACT_PARTITION_LIB)
  } else {
    read_verilog $::env(ABSTRACT_PARTITION_NETLIST)
  }
  read_verilog $::env(ABSTRACT_TOP_NETLIST)
  link_design $top

  set instances [get_cells -filter "ref_name == $partition" *]
  if {[llength $instances] != $partition_count} {
    error "abstract timing: [llength $instances] instances of $partition, expected $partition_count"
  }
  read_spef $::env(ABSTRACT_TOP_SPEF)
  if {$kind eq "flat"} {
    foreach instance $instances {
      read_spef -path [get_full_name $instance] $::env(ABSTRACT_PARTITION_SPEF)
    }
  }
}
source_timing_hooks

# Worst slack of the paths that the arguments select, in ps, or "none"
proc worst_slack {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return none }
  return [format %.1f $worst]
}

# Worst slack of every top port, grouped by its bus or name
proc port_figures {prefix} {
  global lines
  set groups {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_clocks -quiet $name] ne ""} continue
    regsub {\[\d+\]$} $name {} base
    dict lappend groups $base $port
  }
  foreach base [lsort [dict keys $groups]] {
    set members [dict get $groups $base]
    set direction [get_property [lindex $members 0] direction]
    foreach side {max min} check {setup hold} {
      if {$direction eq "input"} {
        set slack [worst_slack $side -from $members]
      } else {
        set slack [worst_slack $side -to $members]
      }
      lappend lines [format "%s:%s %s %s" $prefix $base $check $slack]
    }
  }
}

proc apply_mode {} {
  global timing_mode
  if {$timing_mode eq "capture"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  set_propagated_clock [all_clocks]
}

set lines {}
lappend lines "kind $kind"
lappend lines "mode $timing_mode"
lappend lines "corner $corner"

# ----------------------------------------------------------------------------
# Constraints as sign-off reads them
# ----------------------------------------------------------------------------

# Port delays count from the register nearest the mean clock arrival. With the partitions
# as views, only the top's registers are candidates, so the reference differs from the
# flat one. Both are recorded, with the worst slack as read.
if {$kind ne "top_view"} {
  read_sdc $::env(ABSTRACT_SDC)
  apply_mode
  foreach clock_name {clk ring_clk} {
    set reference [lindex [at_mean_arrival $clock_name] 3]
    lappend lines [format "reference %s %.1f %.1f %s" $clock_name [get_property $reference arrival_min_rise] \
      [get_property $reference arrival_max_rise] [get_full_name $reference]]
  }
  foreach side {max min} check {setup hold} {
    lappend lines [format "as_read %s %s" $check [worst_slack $side]]
  }
  if {$kind eq "flat"} {
    port_figures as_read_port
  }
}

# The hand-off constraints of the mode and corner are written here, where the reference
# register is the one that flat sign-off takes
if {$kind eq "flat"} {
  file delete $resolved_sdc
  file mkdir [file dirname $resolved_sdc]
  write_sdc -digits 3 $resolved_sdc
}

# ----------------------------------------------------------------------------
# Constraints with one reference for every kind
# ----------------------------------------------------------------------------

# Every port delay is counted from the arrival at the flat design's reference register,
# late for input setup and output hold and early for the others, so that the partition
# views are compared under the same port constraints as the flat design. The top's own
# view has no register at all and needs this too.
set reference_source [expr {$kind eq "flat" ? "" : $::env(ABSTRACT_REFERENCE)}]
if {$reference_source eq ""} {
  set text [join $lines \n]
} else {
  set handle [open $reference_source]
  set text [read $handle]
  close $handle
}
foreach clock_name {clk ring_clk} {
  if {![regexp -line "^reference $clock_name (\\S+) (\\S+) " $text -> early late]} {
    error "abstract timing: no reference arrival of $clock_name in $reference_source"
  }
  set ::reference_latency($clock_name) [list $early $late]
}

set ::clock_tree_built 0
rename ::set_input_delay ::measured_set_input_delay
rename ::set_output_delay ::measured_set_output_delay
proc shifted_delay {direction arguments} {
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  set side [expr {"-min" in $arguments ? "min" : "max"}]
  set late [expr {($direction eq "input") == ($side eq "max")}]
  set latency [lindex $::reference_latency($clock) [expr {$late ? 1 : 0}]]
  set index [lsearch -exact $arguments -$side]
  set delay [lindex $arguments $index+1]
  set shifted [expr {$direction eq "input" ? $delay + $latency : $delay - $latency}]
  return [lreplace $arguments $index+1 $index+1 $shifted]
}
proc ::set_input_delay {args} { ::measured_set_input_delay {*}[shifted_delay input $args] }
proc ::set_output_delay {args} { ::measured_set_output_delay {*}[shifted_delay output $args] }
source $::env(ABSTRACT_SDC)
apply_mode

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

foreach side {max min} check {setup hold} {
  lappend lines [format "worst %s %s" $check [worst_slack $side]]
}

# Registers and macros of the top alone, which the partitions' views leave as they are
if {$kind ne "top_view"} {
  set top_ends {}
  foreach pin [all_registers -data_pins] {
    if {![string match "u_lane_pair_*" [get_full_name $pin]]} { lappend top_ends $pin }
  }
  foreach side {max min} check {setup hold} {
    lappend lines [format "top_registers %s %s" $check [worst_slack $side -to $top_ends]]
  }
}

# Paths into and out of the partitions, and among them the trellis state exchange from
# one partition's pm_out to another's pm_in, where the top has no register. A view ends
# a path at the partition's pin, and the flat design carries it on to the register inside.
if {$kind ne "top_view"} {
  set inputs  [get_pins -of_objects $instances -filter "direction == input && name != clk"]
  set outputs [get_pins -of_objects $instances -filter "direction == output"]
  set sources [get_pins -of_objects $instances -filter "name =~ pm_out*"]
  set targets [get_pins -of_objects $instances -filter "name =~ pm_in_*"]
  set into [expr {$kind eq "abstract" ? "-to" : "-through"}]
  foreach side {max min} check {setup hold} {
    lappend lines [format "into %s %s" $check [worst_slack $side $into $inputs]]
    lappend lines [format "out_of %s %s" $check [worst_slack $side -through $outputs]]
    lappend lines [format "exchange %s %s" $check [worst_slack $side -through $sources $into $targets]]
  }
}

# Every top port
port_figures port

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------

# The flat design is timed again with the hand-off constraints as written, which must give
# every port the slack of the constraints as sign-off reads them. The timer's own delay
# commands are put back, and the port delays are taken off first, since the file adds its own.
if {$kind eq "flat"} {
  if {![file readable $resolved_sdc]} {
    error "abstract timing: ABSTRACT_RESOLVED_SDC $resolved_sdc cannot be read"
  }
  set handle [open $resolved_sdc]
  set text [read $handle]
  close $handle
  foreach clock_name {clk ring_clk} {
    set pattern [string map [list CLOCK $clock_name] {-clock \[get_clocks \{CLOCK\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}]
    if {![regexp -- $pattern $text -> pin_name]} {
      error "abstract timing: $resolved_sdc gives no reference register of $clock_name"
    }
    set reference [get_pins $pin_name]
    lappend lines [format "handoff_reference %s %.1f %.1f %s" $clock_name [get_property $reference arrival_min_rise] \
      [get_property $reference arrival_max_rise] $pin_name]
  }

  rename ::set_input_delay ""
  rename ::set_output_delay ""
  rename ::measured_set_input_delay ::set_input_delay
  rename ::measured_set_output_delay ::set_output_delay
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  read_sdc $resolved_sdc

  foreach side {max min} check {setup hold} {
    lappend lines [format "handoff_sdc %s %s" $check [worst_slack $side]]
  }
  port_figures handoff_port
}

file mkdir [file dirname $figure_file]
set handle [open $figure_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
