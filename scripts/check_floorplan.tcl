fconfigure stdout -buffering line
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set stage $::env(CHECK_STAGE)

set failures 0
proc check {name ok detail} {
    puts [format "CHECK %-24s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
    if {!$ok} { incr ::failures }
}
proc um {value} { expr {$value / double($::dbu)} }

# TARGETS
# From the architecture's floorplan, macro, pin and scan plans.
set target_utilization 0.52
set target_aspect 1.6
set inset_rows 1
set inset_sites 15
set halo 10.0
set back_to_back 20.0
set channel 100.0
set stripe_share_max 0.10
set eco_density_max 0.60
set top_signal_layer Metal5
set supply_pin_layer TopMetal1
set chip_layer TopMetal2
# Rows from the south edge: west macro, east macro, and the edge that holds the pins.
set rows {
    R5 u_line_c1 u_line_y2 north
    R4 u_line_c0 u_line_y1 south
    R3 u_above_c u_line_y0 north
    R2 u_above_y u_work    south
    R1 u_win0    u_win1    north
}
set pin_parts {
    coef_*   {north 0 1}
    param_*  {north 0 1}
    refreq_* {north 1 2}
    refrd_*  {north 1 2}
    pix_*    {north 2 3}
}
set pin_layers {north Metal4 west Metal3}
set core_chains 8
set ring_chain 8

# OUTLINE
# The frozen outline is the die. The core stands inside it by whole rows and sites.
set die_width_um [um [$die dx]]
set die_height_um [um [$die dy]]
set width [um [$core dx]]
set height [um [$core dy]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set inset_x [expr {$inset_sites * $site_width}]
set inset_y [expr {$inset_rows * $row_height}]
check outline.inset [expr {abs([um [expr {[$core xMin] - [$die xMin]}]] - $inset_x) < 0.001 &&
    abs([um [expr {[$die xMax] - [$core xMax]}]] - $inset_x) < 0.001 &&
    abs([um [expr {[$core yMin] - [$die yMin]}]] - $inset_y) < 0.001 &&
    abs([um [expr {[$die yMax] - [$core yMax]}]] - $inset_y) < 0.001 &&
    $::core_inset_rows == $inset_rows && $::core_inset_sites == $inset_sites}] \
    "core [format %.2f $width] x [format %.2f $height] um, [format %.2f $inset_x] um inside the west and east edges, [format %.2f $inset_y] um inside the south and north"
check outline.aspect [expr {abs($die_width_um / $die_height_um - $target_aspect) < 0.01}] \
    "width over height [format %.3f [expr {$die_width_um / $die_height_um}]], long edge north"

set summary [open $::env(SYNTH_SUMMARY)]
set synthesis [read $summary]
close $summary
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
}
set start_utilization [expr {([dict get $synthesis cell_area_um2] + $macro_area) / ($die_width_um * $die_height_um)}]
# Once the outline is frozen the die is bound and the utilization only reported: the gated register
# banks of release 1.1 took about 3.5 points of cell area out of a die sized at 52%.
if {[file exists flow/outline.tcl]} {
    source flow/outline.tcl
    check outline.frozen [expr {abs($die_width - $die_width_um) < 0.001 && abs($die_height - $die_height_um) < 0.001}] \
        "die frozen at [format %.2f $die_width] x [format %.2f $die_height] um, synthesis cells and macros fill [format %.4f $start_utilization] of it"
} else {
    check outline.utilization [expr {$start_utilization <= $target_utilization &&
        $start_utilization > $target_utilization - 0.005}] \
        "synthesis cells and macros fill [format %.4f $start_utilization] of the die"
}

# UTILIZATION
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set placed_utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
check utilization.placed [expr {$placed_utilization < 1.0}] \
    "cells and macros fill [format %.4f $placed_utilization] of the core, [format %.0f $cell_area] um2 of cells"

# MACROS
set macros {}
set row_boxes {}
foreach {row west east pins} $rows {
    set boxes {}
    foreach {name column} [list $west west $east east] {
        if {[catch {find_macro $block $name} inst]} {
            check macro.$name 0 $inst
            continue
        }
        dict set macros $name $inst
        set box [$inst getBBox]
        set orient [$inst getOrient]
        set wanted [expr {$pins eq "north" ? "MX" : "R0"}]
        check macro.$name.orient [expr {$orient eq $wanted}] "$orient, pins $pins"
        if {$column eq "west"} {
            set flush [expr {[$box xMin] == [$core xMin]}]
        } else {
            set flush [expr {[$box xMax] == [$core xMax]}]
        }
        check macro.$name.column [expr {$flush}] "flush with the $column edge"
        check macro.$name.fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
            [$inst getPlacementStatus]
        check macro.$name.grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}] \
            "at [format %.3f [um [$box xMin]]] [format %.3f [um [$box yMin]]]"
        lappend boxes $box
    }
    lappend row_boxes $row $pins $boxes
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni [dict values $macros]} {
        check macro.unplanned 0 "[$inst getName] is not in the plan"
    }
}
foreach name [dict keys $macros] {
    set box [[dict get $macros $name] getBBox]
    foreach other [dict keys $macros] {
        if {$other eq $name} continue
        set next [[dict get $macros $other] getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            check macro.$name.overlap 0 "overlaps $other"
        }
    }
}

# ROWS AND CHANNELS
# Between two rows, pins on the facing edges make a channel, and rows without them stand back to back.
set below ""
set channels {}
foreach {row pins boxes} $row_boxes {
    if {$below ne ""} {
        lassign $below below_row below_pins below_boxes
        set gap_bottom [tcl::mathfunc::max {*}[lmap box $below_boxes { $box yMax }]]
        set gap_top [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
        set gap [um [expr {$gap_top - $gap_bottom}]]
        if {$below_pins eq "north" || $pins eq "south"} {
            check rows.$below_row-$row [expr {abs($gap - $channel) < 0.01}] "channel [format %.2f $gap] um"
            lappend channels "$below_row-$row" $gap_bottom $gap_top
        } else {
            # The short macro of a row keeps its back edge on the row's, so each pair is checked.
            set pairs_ok 1
            foreach low $below_boxes high $boxes {
                if {abs([um [expr {[$high yMin] - [$low yMax]}]] - $back_to_back) > 0.01} { set pairs_ok 0 }
            }
            check rows.$below_row-$row $pairs_ok "back to back [format %.2f $gap] um"
        }
    }
    set below [list $row $pins $boxes]
}

foreach {name bottom top} $channels {
    set open_rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $bottom && [$box yMax] <= $top &&
            [$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
            incr open_rows
        }
    }
    set blocked {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] < $top && [$box yMax] > $bottom} { lappend blocked placement }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box yMin] < $top && [$box yMax] > $bottom} { lappend blocked routing }
    }
    check channel.$name [expr {$open_rows > 0 && ![llength $blocked]}] \
        "$open_rows full-width rows, blockages: [expr {[llength $blocked] ? $blocked : "none"}]"
}

# MARGIN
# The margin beside each macro takes no signal wire on any signal layer.
set strips {}
foreach inst [dict values $macros] {
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
        lappend strips [list [$die xMin] [$box yMin] [$core xMin] [$box yMax]]
    } else {
        lappend strips [list [$core xMax] [$box yMin] [$die xMax] [$box yMax]]
    }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend obstructed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set open_strips 0
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    foreach strip $strips {
        if {[list $layer {*}$strip] ni $obstructed} { incr open_strips }
    }
}
check margin.routing [expr {$open_strips == 0}] \
    "[llength $strips] strips on Metal1 to Metal5, $open_strips left open"

# KEEP-OUTS
# No row reaches into a macro's halo. Cells are held to it once they stand in the rows.
set halo_dbu [expr {round($halo * $dbu)}]
proc in_halo {box} {
    foreach macro [dict values $::macros] {
        set mbox [$macro getBBox]
        if {[$box xMin] < [$mbox xMax] + $::halo_dbu && [$mbox xMin] - $::halo_dbu < [$box xMax] &&
            [$box yMin] < [$mbox yMax] + $::halo_dbu && [$mbox yMin] - $::halo_dbu < [$box yMax]} {
            return 1
        }
    }
    return 0
}
set rows_inside [llength [lmap row [$block getRows] { if {![in_halo [$row getBBox]]} continue; set row }]]
check keepout.rows [expr {$rows_inside == 0}] "$rows_inside rows inside a halo"
if {$stage eq "detail"} {
    set intruders {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [in_halo [$inst getBBox]]} {
            lappend intruders [$inst getName]
        }
    }
    check keepout.cells [expr {![llength $intruders]}] \
        "[llength $intruders] cells within $halo um of a macro [lrange $intruders 0 2]"
}

# PINS
set order {}
set file [open $::pin_order_file]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lappend order [lindex $line 0] [lindex $line 2]
}
close $file
set band_bottom [expr {[tcl::mathfunc::max {*}[lmap inst [dict values $macros] { [$inst getBBox] yMax }]] + $halo_dbu}]
set previous {north "" west ""}
set misplaced {}
foreach {edge port} $order {
    set term [$block findBTerm $port]
    if {$term eq "NULL"} {
        lappend misplaced "$port missing"
        continue
    }
    set pins [$term getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        lappend misplaced "$port has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$layer ne [dict get $pin_layers $edge]} { lappend misplaced "$port on $layer" }
    if {$edge eq "north"} {
        if {[$box yMax] != [$die yMax]} { lappend misplaced "$port off the north edge" }
        if {[dict get $previous north] ne "" && $x <= [dict get $previous north]} { lappend misplaced "$port out of order" }
        dict set previous north $x
        foreach {pattern part} $pin_parts {
            if {[string match $pattern $port]} {
                lassign $part side first last
                if {$x < [$die xMin] + $first * [$die dx] / 3 || $x > [$die xMin] + $last * [$die dx] / 3} {
                    lappend misplaced "$port outside its part of the north edge"
                }
            }
        }
    } else {
        if {[$box xMin] != [$die xMin]} { lappend misplaced "$port off the west edge" }
        if {$y < $band_bottom} { lappend misplaced "$port below the north band" }
        if {[dict get $previous west] ne "" && $y >= [dict get $previous west]} { lappend misplaced "$port out of order" }
        dict set previous west $y
        foreach {pattern part} $pin_parts {
            if {[string match $pattern $port]} { lappend misplaced "$port belongs on the north edge" }
        }
    }
}
set listed [lmap {edge port} $order { set port }]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getName] ni $listed} { lappend misplaced "[$term getName] is not in the pin order" }
}
check pins.order [expr {![llength $misplaced]}] \
    "[expr {[llength $order] / 2}] pins in the order file [lrange $misplaced 0 4]"

# LAYERS
set tech [ord::get_db_tech]
set top_layer [[$tech findLayer $top_signal_layer] getRoutingLevel]
set routing_ok [expr {[$block getMaxRoutingLayer] <= $top_layer && [lindex [split $::signal_layers -] end] eq $top_signal_layer}]
check layers.signal $routing_ok "signals up to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"

set supply_layers {}
foreach net {VDD VSS} {
    foreach pin [[$block findBTerm $net] getBPins] {
        foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
}
set supply_layers [lsort -unique $supply_layers]
check layers.supply_pins [expr {$supply_layers eq $supply_pin_layer}] "supply pins on $supply_layers"

set chip_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $chip_layer} { incr chip_shapes }
        }
    }
}
check layers.chip [expr {$chip_shapes == 0}] "$chip_shapes shapes on $chip_layer"

# METAL5 SHARE
# A Metal5 track is lost to a stripe where a minimum wire on it would come closer than the wide-wire
# spacing of 0.24 um.
set pitch 0.42
set reach [expr {0.24 + 0.10}]
foreach name [dict keys $macros] {
    set mbox [[dict get $macros $name] getBBox]
    set lost 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} continue
                if {[$box xMax] <= [$mbox xMin] || [$box xMin] >= [$mbox xMax] ||
                    [$box yMax] <= [$mbox yMin] || [$box yMin] >= [$mbox yMax]} continue
                if {[$box dx] < [$box dy]} continue
                set low [expr {[um [$box yMin]] - $reach}]
                set high [expr {[um [$box yMax]] + $reach}]
                set lost [expr {$lost + int(ceil($high / $pitch - 1e-9)) - int(floor($low / $pitch + 1e-9)) - 1}]
            }
        }
    }
    set tracks [expr {int([um [$mbox dy]] / $pitch)}]
    set share [expr {double($lost) / $tracks}]
    check grid.metal5.$name [expr {$share <= $stripe_share_max && $lost > 0}] \
        "$lost of $tracks tracks, [format %.1f [expr {100 * $share}]]%"
}

# SUPPLY
set floating {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend floating "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
check supply.pins [expr {![llength $floating]}] "[llength $floating] supply pins off their net [lrange $floating 0 2]"
foreach net {VDD VSS} {
    # Cells join the rails only once they stand in the rows.
    set mode [expr {$stage eq "detail" ? {} : {-floorplanning}}]
    set ok [expr {![catch {check_power_grid -net $net {*}$mode} message]}]
    check supply.grid.$net $ok [expr {$ok ? "connected" : $message}]
}

# Each rail meets every stripe of its net that it crosses in full with a via stack. The grid generator
# leaves a stack out where it would touch another shape, such as a pin on the die edge, and the rail
# then carries its cells' current to the next stack along.
foreach net {VDD VSS} {
    set rails {}
    set stripes {}
    set stacks {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
                if {[[$via getBottomLayer] getName] eq "Metal1"} {
                    dict lappend stacks [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
                }
                continue
            }
            switch [[$box getTechLayer] getName] {
                Metal1 {
                    if {[$box getWireShapeType] eq "FOLLOWPIN"} {
                        lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
                    }
                }
                TopMetal1 {
                    lappend stripes [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set missing {}
    foreach rail $rails {
        lassign $rail rail_left rail_right y
        set here [expr {[dict exists $stacks $y] ? [dict get $stacks $y] : {}}]
        foreach stripe $stripes {
            lassign $stripe left right
            if {$left < $rail_left || $right > $rail_right} continue
            set found 0
            foreach x $here {
                if {$x >= $left && $x <= $right} { set found 1; break }
            }
            if {!$found} { lappend missing [format "(%.1f %.2f)" [um [expr {($left + $right) / 2}]] [um $y]] }
        }
    }
    check supply.stacks.$net [expr {[llength $rails] && [llength $stripes] && ![llength $missing]}] \
        "[llength $rails] rails, [llength $stripes] stripes, [llength $missing] crossings without a stack [join [lrange $missing 0 3]]"
}

# CONSTRAINTS
set timed [check_setup -unconstrained_endpoints -verbose]
check constraints.endpoints $timed [expr {$timed ? "every endpoint is timed" : "untimed endpoints, listed above"}]

# ECO RESERVES
foreach region [$block getRegions] {
    set name [$region getName]
    if {![dict exists $::eco_fences $name]} continue
    foreach box [$region getBoundaries] {
        set used 0.0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
            set ibox [$inst getBBox]
            set dx [expr {min([$ibox xMax], [$box xMax]) - max([$ibox xMin], [$box xMin])}]
            set dy [expr {min([$ibox yMax], [$box yMax]) - max([$ibox yMin], [$box yMin])}]
            if {$dx > 0 && $dy > 0} { set used [expr {$used + double($dx) * $dy}] }
        }
        set density [expr {$used / ([$box dx] * double([$box dy]))}]
        check eco.$name [expr {$density <= $eco_density_max}] "density [format %.3f $density]"
    }
}
foreach name [dict keys $::eco_fences] {
    if {[$block findRegion $name] eq "NULL"} { check eco.$name 0 "no fence" }
}
# From legal placement on, no clock gate within reach of the threshold fence, and from the clock tree on,
# enough free pins on the ungated leaves there for the ECO's flops, which load under an enable of their own.
# The gates move out after legalization, so global placement has them anywhere.
set fence [lindex [[$block findRegion threshold] getBoundaries] 0]
set reach [expr {$::gate_keepout * $dbu}]
proc fence_distance {x y} {
    set dx [expr {max([$::fence xMin] - $x, 0, $x - [$::fence xMax])}]
    set dy [expr {max([$::fence yMin] - $y, 0, $y - [$::fence yMax])}]
    expr {hypot($dx, $dy)}
}
set near_gates {}
foreach inst [$block getInsts] {
    if {![string match $::clock_gate_masters [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set closest [tcl::mathfunc::min {*}[lmap corner [list [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMin]] \
        [list [$box xMin] [$box yMax]] [list [$box xMax] [$box yMax]]] { fence_distance {*}$corner }]]
    if {$closest <= $reach || [fence_distance [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] <= $reach} {
        lappend near_gates [$inst getName]
    }
}
if {$stage ne "global"} {
    check eco.gates_clear [expr {![llength $near_gates]}] \
        "[llength $near_gates] clock gates within [format %.0f $::gate_keepout] um of the threshold fence [lrange $near_gates 0 2]"
}

if {$stage in {tree final}} {
    lassign [fence_leaves $block $reach] leaves slots gated_leaves
    check eco.clock_slots [expr {$slots >= $::eco_clock_slots_min}] \
        "$slots free pins on $leaves ungated leaves within [format %.0f $::gate_keepout] um of the threshold fence, $gated_leaves gated leaves there not counted"
}

# The ECO gives alpha and beta offsets of their own, so each needs its own index register. With zero
# offsets the two are equal, and a merge would leave the ECO short of six flops.
foreach table {alpha beta} {
    set bits [llength [get_cells -quiet *threshold*index_${table}*]]
    check eco.index_$table [expr {$bits == 6}] "$bits index flops"
}

# SCAN
set plain {}
set unscanned {}
set stitched 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::scan_swap $master]} { lappend plain [$inst getName] }
    if {$master ni [dict values $::scan_swap]} continue
    if {[source_of [$inst findITerm SCE]] ne [list port $::scan_enable_port]} { lappend unscanned [$inst getName] }
    if {[source_of [$inst findITerm SCD]] ne [list inst $inst]} { incr stitched }
}
check scan.flops [expr {![llength $plain]}] "[llength $plain] flops without scan [lrange $plain 0 2]"
check scan.enable [expr {![llength $unscanned]}] "[llength $unscanned] scan flops off scan_en [lrange $unscanned 0 2]"

if {$stitched} {
    # Walk each chain from its scan output back to its scan input.
    set lengths {}
    set chain_faults {}
    for {set chain 0} {$chain <= $ring_chain} {incr chain} {
        set flops {}
        set clocks {}
        set source [source_of_net [[$block findBTerm scan_out\[$chain\]] getNet]]
        while {[lindex $source 0] eq "inst"} {
            set inst [lindex $source 1]
            if {[[$inst getMaster] getName] ni [dict values $::scan_swap] || $inst in $flops} {
                lappend chain_faults "chain $chain passes [$inst getName]"
                break
            }
            lappend flops $inst
            lappend clocks [lindex [source_of [$inst findITerm CLK]] 1]
            set source [source_of [$inst findITerm SCD]]
        }
        if {![llength $flops]} {
            lappend chain_faults "chain $chain is empty"
            continue
        }
        if {$source ne [list port scan_in\[$chain\]]} {
            lappend chain_faults "chain $chain does not start at scan_in\[$chain\]"
        }
        set domains [lsort -unique $clocks]
        set wanted [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
        if {$domains ne $wanted} { lappend chain_faults "chain $chain clocked by $domains" }
        if {[string match $::synchronizer_first_stages [[lindex $flops 0] getName]]} {
            lappend chain_faults "chain $chain ends on a synchronizer's first stage"
        }
        if {$chain != $ring_chain} { lappend lengths [llength $flops] }
    }
    set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
    check scan.chains [expr {![llength $chain_faults] && [llength $lengths] == $core_chains && $spread <= 1}] \
        "core chains of $lengths flops [lrange $chain_faults 0 3]"
} else {
    check scan.chains 1 "not stitched yet"
}

# SETTINGS
check settings.floorplan [expr {$::core_utilization == $target_utilization && $::core_aspect == $target_aspect &&
    $::macro_halo == $halo && $::macro_back_to_back == $back_to_back && $::channel_width == $channel}] \
    "utilization $::core_utilization, aspect $::core_aspect, halo $::macro_halo, channels $::channel_width"
check settings.pins [expr {$::north_pin_layer eq [dict get $pin_layers north] &&
    $::west_pin_layer eq [dict get $pin_layers west]}] "north $::north_pin_layer, west $::west_pin_layer"
check settings.eco [expr {$::eco_fence_density <= $eco_density_max && $::eco_density_max <= $eco_density_max}] \
    "fences filled to $::eco_fence_density"

# PLACEMENT
if {$stage eq "detail"} {
    set legal [expr {![catch {check_placement} message]}]
    check placement.legal $legal [expr {$legal ? "legal" : $message}]
}

if {$failures} {
    puts "FAIL floorplan check: $failures failed"
    exit 1
}
puts "PASS floorplan check"
