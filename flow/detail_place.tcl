source flow/load.tcl
set reports $::env(REPORT_DIR)
file mkdir $reports

# PORTS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $::slew_margin
detailed_placement

# TIMING
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# CLOCK GATES CLEAR OF THE THRESHOLD FENCE
# The ECO's flops load under an enable of their own and can only join ungated leaves, and the tree is
# frozen by then. A gate near the fence would take pins of the ungated leaves there, so every gate that
# stands within reach of the fence moves to the nearest free site beyond it, on the legal placement. Then
# every gate is made FIRM, because later legalizations move legal cells towards their nets too and took
# gates back within reach.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fence [lindex [[$block findRegion threshold] getBoundaries] 0]
set reach [expr {round($::gate_keepout * $dbu)}]
set left [expr {[$fence xMin] - $reach}]
set bottom [expr {[$fence yMin] - $reach}]
set right [expr {[$fence xMax] + $reach}]
set top [expr {[$fence yMax] + $reach}]

# Everything placed around the reach, with the macros' halos
set around [expr {4 * $reach}]
set halo [expr {round($::macro_halo * $dbu)}]
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $left - $around || [$box xMin] > $right + $around || [$box yMax] < $bottom - $around ||
        [$box yMin] > $top + $around} continue
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend taken [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] \
        [expr {[$box yMax] + $grow}]]
}
proc overlaps {x y width height boxes} {
    foreach box $boxes {
        lassign $box box_left box_bottom box_right box_top
        if {$x < $box_right && $x + $width > $box_left && $y < $box_top && $y + $height > $box_bottom} { return 1 }
    }
    return 0
}
# The site of a row under a point, or nothing where no row holds the cell there
proc row_site {x y width} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x + $width > [$box xMax]} continue
        lassign [$row getOrigin] origin_x origin_y
        set site [[$row getSite] getWidth]
        return [list [expr {$origin_x + (($x - $origin_x) / $site) * $site}] $origin_y [$row getOrient]]
    }
    return {}
}

set moved 0
foreach inst [$block getInsts] {
    if {![string match $::clock_gate_masters [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} continue
    set width [$box dx]
    set height [$box dy]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    # Nearest side first, then outwards along the row or column until a free site turns up
    set moves [list \
        [expr {[$box xMax] - $left}] [list [expr {$left - $width}] [$box yMin] [expr {-$site}] 0] \
        [expr {$right - [$box xMin]}] [list $right [$box yMin] $site 0] \
        [expr {[$box yMax] - $bottom}] [list [$box xMin] [expr {$bottom - $height}] 0 [expr {-$height}]] \
        [expr {$top - [$box yMin]}] [list [$box xMin] $top 0 $height]]
    set placed 0
    foreach {distance move} [lsort -integer -stride 2 -index 0 $moves] {
        lassign $move x y step_x step_y
        for {set tries 0} {$tries < 400 && !$placed} {incr tries} {
            set spot [row_site $x $y $width]
            if {[llength $spot] && ![overlaps [lindex $spot 0] [lindex $spot 1] $width $height $taken]} {
                # The orientation goes first, since a flip moves the cell about its location.
                lassign $spot x y orient
                $inst setOrient $orient
                $inst setLocation $x $y
                lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
                set placed 1
            }
            set x [expr {$x + $step_x}]
            set y [expr {$y + $step_y}]
        }
        if {$placed} break
    }
    if {!$placed} { error "place: no free site for [$inst getName] beyond the threshold fence's reach" }
    incr moved
}
puts "place: $moved clock gates moved beyond [format %.0f $::gate_keepout] um of the threshold fence"
foreach inst [$block getInsts] {
    if {[string match $::clock_gate_masters [[$inst getMaster] getName]]} { $inst setPlacementStatus FIRM }
}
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
