set ::both_corners 1
set ::clock_tree_built 1
source flow/load.tcl
set top $::env(TOP)
set check_name layout_nets
set failures {}
source scripts/read_cleanly.tcl
source scripts/layout_checks.tcl

# NETS
check_routed_design [file tail $::env(STAGE_IN)]

# PARASITICS
# The routes are extracted as for the hand-off package, and every driver must be annotated at each corner.
extract_routes $::env(CHECK_DIR)/layout_nets
foreach corner {slow fast} {
    check_annotation $corner "extraction at $corner" ${check_name}_${corner}_unannotated_drivers
}

finish
