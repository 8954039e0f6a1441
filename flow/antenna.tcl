set ::both_corners 1
set ::clock_tree_built 1
source flow/load.tcl
set reports $::env(REPORT_DIR)

# CHECK AND REPAIR
# Detailed routing already cures most antennas with jumpers. What is left gets diodes and is routed
# again.
set violations [check_antennas -report_file $reports/antenna_before.rpt]
puts "antenna: $violations nets over the ratio after routing"
if {$violations > 0} {
    repair_antennas -ratio_margin $::antenna_margin
    detailed_placement
    lassign [split $::signal_layers -] bottom top
    detailed_route -output_drc $reports/antenna_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
    set violations [check_antennas -report_file $reports/antenna_after.rpt]
    puts "antenna: $violations nets over the ratio after repair"
}

write_db $::env(STAGE_OUT)
