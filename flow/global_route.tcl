set ::both_corners 1
set ::clock_tree_built 1
source flow/load.tcl
set reports $::env(REPORT_DIR)
file mkdir $reports

# LAYERS
dict for {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::signal_layers -clock $::clock_layers

# ROUTE
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
write_guides $reports/route.guide

# TIMING REPAIR
# On the routes' own parasitics. The edits are routed again incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement

# REPORTS
estimate_parasitics -global_routing
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
        > $reports/global_route_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
        > $reports/global_route_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt
source flow/summary.tcl
stage_summary global_route

write_db $::env(STAGE_OUT)
