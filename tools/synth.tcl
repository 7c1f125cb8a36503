# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of one level at the slow corner
# ----------------------------------------------------------------------------

set top       $::env(SYNTH_TOP)
set sources   $::env(SYNTH_SOURCES)
set sdc       $::env(SYNTH_SDC)
set out       $::env(SYNTH_OUT)
set platform  $::env(PLATFORM_DIR)
set blackbox  [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set threads   [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set ::SIGNOFF_MODE func

file mkdir $out $out/reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells come first because the first library sets the time unit (ps)
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}

read_lef [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_64x64.lef \
  $platform/lef/fakeram7_256x32.lef]

# Flops must map to DFFHQN, whose scan twin SDFH replaces them after the floorplan.
# DFFHQx4 has no twin, and scan flops stay free for that swap alone.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFL* DFFASRHQN*
  DHLx* DLLx* SDF* SDFL*
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set files {}
set folders {}
set list [open $sources]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  if {[lindex $line 0] eq "-y"} {
    lappend folders [lindex $line 1]
  } elseif {![string match "+*" $line]} {
    lappend files $line
  }
}
close $list

set options [list -top $top]
foreach folder $folders { lappend options -library_dir $folder }
foreach module $blackbox { lappend options -blackbox $module }
read_rtl {*}$options {*}$files

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names, polarity and number, so the netlist pairs with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, so the tree's depth
# must not shorten the paths at the ports
set_layout_estimate -figures {latency 0}

set_thread_count $threads
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out/stages

write_netlist $out/$top.v
report_results                  > $out/reports/results.rpt
report_cell_usage               > $out/reports/cells.rpt
report_design_area              > $out/reports/area.rpt
report_checks -path_count 20    > $out/reports/paths.rpt
report_estimate -path_count 20  > $out/reports/estimate.rpt
