# ----------------------------------------------------------------------------
# extract.tcl
# Parasitics of the detailed route for the ECO
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
open_corners $build/10_detailed_route.odb 1

# Extraction runs in a session of its own and nothing is saved after it, because it
# drops the router's patches from the database in memory
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_route_parasitics.spef
