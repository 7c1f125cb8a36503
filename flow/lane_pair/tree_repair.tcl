# ----------------------------------------------------------------------------
# tree_repair.tcl
# Setup and hold repair behind the clock tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
open_corners $build/7_clock_tree.odb 1

set block [ord::get_db_block]
estimate_parasitics -placement
constrain_built_tree
report_corners

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Legalizing moves cells; a second pass mends what it lengthened
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_supplies
check_placement -verbose
check_endpoints

report_clock_skew -setup -scenes $setup_scene
report_clock_skew -hold -scenes $hold_scene
report_clock_latency -scenes $setup_scene
report_corners

save_stage 8_tree_repair
