set ::both_corners 1
set ::clock_tree_built 1
source flow/load.tcl
set reports $::env(REPORT_DIR)
file mkdir $reports

# ROUTE
lassign [split $::signal_layers -] bottom top
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
check_antennas -report_file $reports/route_antennas.rpt

write_db $::env(STAGE_OUT)
