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

# ECO CLOCK RESERVE
# The ECO's flops join the ungated leaves near the threshold fence, and the frozen tree can't be sized for
# them then. The tree's slew aim leaves many leaves on small buffers, so these get a strong one now.
set block [ord::get_db_block]
lassign [fence_leaves $block [expr {$::gate_keepout * [$block getDbUnitsPerMicron]}]] - - - reserve_nets
set resized 0
foreach net $reserve_nets {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set driver [$term getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> kind drive] && $drive < $::eco_leaf_drive} {
            replace_cell [$driver getName] ${kind}_$::eco_leaf_drive
            incr resized
        }
    }
}
puts "cts: [llength $reserve_nets] ungated leaves near the threshold fence, $resized drivers sized up"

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
