set ::both_corners 1
source flow/load.tcl
set reports $::env(REPORT_DIR)
file mkdir $reports

# EARLY MACRO CLOCK
# The macros' clock pins are set ahead of the registers, and the tree builds that offset as skew. Read
# data then reaches its capture register at the pin edge in time, and the macros' input hold is mostly
# paid for.
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ $::macro_masters"] \
    -filter "name == A_CLK"]
set_clock_latency -$::macro_clock_advance $macro_clock_pins

# TREE
estimate_parasitics -placement
source $::env(CLOCK_TREE_HOOK)

# TIMING REPAIR
# Port budgets count from the tree's mean arrival, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design -slew_margin $::slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
        > $reports/cts_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
        > $reports/cts_hold_$corner.rpt
}
source flow/summary.tcl
stage_summary cts

write_db $::env(STAGE_OUT)
