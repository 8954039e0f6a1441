# Figures of a stage for the run records, into REPORT_DIR/STAGE_summary.rpt. The paths into the threshold
# index registers are bounded 2.5 ns under the period, so the reserve is added back to their slack.
proc stage_summary {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }

    set index_pins [get_pins -of_objects [get_cells $::threshold_index_registers] -filter "lib_pin_name == D"]
    set reserve_slack 1e30
    foreach pin $index_pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $reserve_slack} {
            set reserve_slack $slack
        }
    }

    set lines [list "stage $stage" "cells $cells" [format "cell_area_um2 %.0f" $cell_area] \
        [format "utilization %.4f" [expr {($cell_area + $macro_area) / $core_area}]]]
    foreach corner {slow fast} {
        lappend lines [format "setup_wns_%s_ns %.3f" $corner [worst_slack -corner $corner -max]]
        lappend lines [format "setup_tns_%s_ns %.3f" $corner [total_negative_slack -corner $corner -max]]
        lappend lines [format "hold_wns_%s_ns %.3f" $corner [worst_slack -corner $corner -min]]
        lappend lines [format "hold_tns_%s_ns %.3f" $corner [total_negative_slack -corner $corner -min]]
    }
    lappend lines [format "threshold_index_slack_ns %.3f" [expr {$reserve_slack + $::threshold_slack_min}]]

    set file [open $::env(REPORT_DIR)/${stage}_summary.rpt w]
    puts $file [join $lines "\n"]
    close $file
    puts [join $lines "\n"]
}
