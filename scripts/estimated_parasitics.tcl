# ----------------------------------------------------------------------------
# estimated_parasitics.tcl
# Netlist and estimated SPEF of a placed level
# ----------------------------------------------------------------------------

# Stands in for extraction until a level is routed

set database $::env(ESTIMATE_DB)
set spef     $::env(ESTIMATE_SPEF)
set netlist  $::env(ESTIMATE_NETLIST)
if {![file readable $database]} {
  error "estimated parasitics: $database cannot be read"
}

# The SPEF is written in the units of the first Liberty read, so the kit goes first
set nldm $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty [lindex [glob $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
}
read_liberty $nldm/fakeregfile_64x64.lib
read_liberty $nldm/fakeram7_256x32.lib

read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

file mkdir [file dirname $spef]
estimate_parasitics -placement -spef_file $spef
write_verilog $netlist
