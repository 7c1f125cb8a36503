# ----------------------------------------------------------------------------
# tree_repair.tcl
# Setup and hold repair behind the clock trees
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
open_corners $build/7_clock_tree.odb 1

set block [ord::get_db_block]
estimate_parasitics -placement
report_corners

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_setup_below $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Legalizing moves cells, so a second pass mends the paths that it lengthened
repair_setup_below $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose
check_endpoints

report_clock_skew -setup -corner $setup_corner
report_clock_skew -hold -corner $hold_corner
report_corners

save_routed_stage 8_tree_repair
