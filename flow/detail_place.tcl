source flow/load.tcl
set reports $::env(REPORT_DIR)
file mkdir $reports

# PORTS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# TIMING
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/place_setup.rpt
report_checks -path_delay max -format end -group_path_count 1000 > $reports/place_setup_ends.rpt
report_design_area > $reports/place_area.rpt

# The flow bounds the paths into the threshold index registers 2.5 ns under the period, so their report
# shows the slack left beyond that reserve, and the summary adds the reserve back.
set index_pins [get_pins -of_objects [get_cells $::threshold_index_registers] -filter "lib_pin_name == D"]
report_checks -path_delay max -to $index_pins -format end -group_path_count 20 > $reports/place_threshold.rpt
set reserve_slack 1e30
foreach pin $index_pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $reserve_slack} {
        set reserve_slack $slack
    }
}
set index_slack [expr {$reserve_slack + $::threshold_slack_min}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {![$master isBlock]} { incr cells }
}
set wns [worst_slack -max]
set met [expr {$wns >= $::timing_target_wns && $index_slack >= $::threshold_slack_min}]

set summary [open $reports/place_summary.rpt w]
puts $summary "placed_cells $cells"
puts $summary [format "utilization %.4f" [expr {$cell_area / $core_area}]]
puts $summary [format "setup_wns_ns %.3f" $wns]
puts $summary [format "setup_tns_ns %.3f" [total_negative_slack -max]]
puts $summary [format "threshold_index_slack_ns %.3f" $index_slack]
puts $summary "timing_target [expr {$met ? "met" : "missed"}]"
close $summary
puts [read [open $reports/place_summary.rpt]]

write_db $::env(STAGE_OUT)
