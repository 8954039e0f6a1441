set ::both_corners 1
set ::clock_tree_built 1
source flow/load.tcl
source flow/eco_settings.tcl
source $::env(ECO_CONES)
set reports $::env(REPORT_DIR)
file mkdir $reports

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The base revision bounds the threshold index paths 2.5 ns under the period to keep room for this
# change. The room is now taken, so they are timed against the clock alone.
set index_pins [get_pins -of_objects [get_cells $::threshold_index_registers] -filter "lib_pin_name == D"]
unset_path_exceptions -to $index_pins

proc layout_name {name} {
    string map {\[ \\\[ \] \\\]} $name
}
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc load_count {net} {
    set count 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK"} { incr count }
    }
    return $count
}
proc clock_pin_slew {net} {
    set worst 0.0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set pin [get_pins [layout_name [[$term getInst] getName]]/[[$term getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}
proc unique_net {block name} {
    set candidate $name
    for {set index 1} {[$block findNet $candidate] ne "NULL"} {incr index} {
        set candidate ${name}_$index
    }
    return $candidate
}
proc unique_inst {block name} {
    set candidate $name
    for {set index 1} {[$block findInst $candidate] ne "NULL"} {incr index} {
        set candidate ${name}_$index
    }
    return $candidate
}

remove_fillers
global_route -start_incremental

# Every cell of the base stays where it is. Its status comes back after legalization.
set base_status {}
foreach inst [$block getInsts] {
    dict set base_status [$inst getName] [$inst getPlacementStatus]
}
set base_nets {}
foreach net [$block getNets] {
    dict set base_nets [$net getName] 1
}

# CHANGED REGISTERS
# Existing registers keep their flop and lose only the net at D. New ones are scan flops like the rest.
set changed_nets {}
set old_data_nets {}
set new_flops {}
set registers {}
foreach entry $::eco_registers {
    lassign $entry name master pins
    set inst [$block findInst [layout_name $name]]
    if {$inst eq "NULL"} {
        set scan_master [dict get $::scan_swap $master]
        set inst [odb::dbInst_create $block [$db findMaster $scan_master] [layout_name $name]]
        lappend new_flops $inst
    } else {
        set old [[$inst findITerm D] getNet]
        if {$old ne "NULL"} {
            lappend old_data_nets $old
            lappend changed_nets [$old getName]
            [$inst findITerm D] disconnect
        }
    }
    dict set registers $name $inst
}

# BOUNDARY NETS
# The centre of the changed registers that exist decides between layout nets of the same function.
set anchor {0 0}
set count 0
dict for {name inst} $registers {
    if {$inst in $new_flops} continue
    lassign [center $inst] x y
    set anchor [list [expr {[lindex $anchor 0] + $x}] [expr {[lindex $anchor 1] + $y}]]
    incr count
}
set anchor [list [expr {[lindex $anchor 0] / $count}] [expr {[lindex $anchor 1] / $count}]]

set nets {}
foreach entry $::eco_boundaries {
    lassign $entry net kind candidates
    switch $kind {
        register {
            lassign $candidates name pin
            set inst [$block findInst [layout_name $name]]
            if {$inst eq "NULL"} { error "eco: register $name is not in the layout" }
            set layout_net [[$inst findITerm $pin] getNet]
            if {$layout_net eq "NULL"} {
                set layout_net [odb::dbNet_create $block [unique_net $block [layout_name $name].eco_q]]
                [$inst findITerm $pin] connect $layout_net
            }
        }
        new {
            lassign $candidates name pin
            set inst [dict get $registers $name]
            set layout_net [odb::dbNet_create $block [unique_net $block [layout_name $net]]]
            [$inst findITerm $pin] connect $layout_net
        }
        port {
            set layout_net [[$block findBTerm [layout_name $net]] getNet]
        }
        reuse {
            # The driver nearest the changed registers, among those with a free fanout slot
            set best ""
            foreach candidate $candidates {
                set found [$block findNet [layout_name $candidate]]
                if {$found eq "NULL" || [load_count $found] >= $::eco_fanout_max} continue
                set driver ""
                foreach term [$found getITerms] {
                    if {[$term isOutputSignal]} { set driver [$term getInst] }
                }
                if {$driver eq ""} continue
                set gap [distance [center $driver] $anchor]
                if {$best eq "" || $gap < $best_gap} {
                    set best $found
                    set best_gap $gap
                }
            }
            if {$best eq ""} {
                # All are full: the first one takes the load, and repair buffers it.
                set best [$block findNet [layout_name [lindex $candidates 0]]]
            }
            set layout_net $best
        }
    }
    if {$layout_net eq "NULL"} { error "eco: no layout net for $net ($kind)" }
    dict set nets $net $layout_net
    lappend changed_nets [$layout_net getName]
}

# CONE CELLS
set group_of {}
foreach {pattern group} $::eco_cell_groups {
    lappend group_of $pattern [$block findGroup $group]
}
set new_cells {}
foreach entry $::eco_cone_cells {
    lassign $entry name master pins
    regsub {\._?([0-9]+)_?$} $name {.eco_\1} base_name
    if {$base_name eq $name} { set base_name eco_[string map {. _} $name] }
    set inst [odb::dbInst_create $block [$db findMaster $master] [unique_inst $block [layout_name $base_name]]]
    lappend new_cells $inst
    foreach {pin net} $pins {
        if {![dict exists $nets $net]} {
            regsub {\._?([0-9]+)_?$} $net {.eco_n\1} net_name
            dict set nets $net [odb::dbNet_create $block [unique_net $block [layout_name $net_name]]]
            lappend changed_nets [[dict get $nets $net] getName]
        }
        [$inst findITerm $pin] connect [dict get $nets $net]
    }
}

# REGISTER DATA
foreach entry $::eco_registers {
    lassign $entry name master pins
    set inst [dict get $registers $name]
    foreach {pin net} $pins {
        if {$pin in {CLK RESET_B SET_B Q Q_N}} continue
        if {![dict exists $nets $net]} { error "eco: net $net at $name/$pin has no driver in the patch" }
        [$inst findITerm $pin] connect [dict get $nets $net]
    }
}

# SWEEP
# The old data cones of the changed registers drive nothing now.
set removed 0
set removed_names {}
set candidates [lsort -unique [lmap net $old_data_nets { $net getName }]]
while {[llength $candidates]} {
    set next {}
    foreach name $candidates {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [load_count $net] > 0} continue
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend next [[$term getNet] getName] }
        }
        lappend removed_names [$driver getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
    }
    set candidates [lsort -unique $next]
}
puts "eco: [llength $new_cells] cells and [llength $new_flops] flops added, $removed cells of the old logic removed"
set file [open $reports/eco_removed.txt w]
puts $file [join [lsort $removed_names] "\n"]
close $file

# FIRST PLACES
# Each new cell goes to the centre of the pins that it connects to, a few times over, so that chains of
# new cells settle between their fixed ends. New flops start at the changed registers. A cell of a
# fenced unit stays inside its fence.
set fence_of {}
foreach inst [concat $new_cells $new_flops] {
    foreach {pattern group} $group_of {
        if {$group ne "NULL" && [string match $pattern [$inst getName]]} {
            $group addInst $inst
            dict set fence_of $inst [lindex [[$group getRegion] getBoundaries] 0]
            break
        }
    }
}
foreach inst $new_flops {
    $inst setLocation {*}$anchor
    $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
    $inst setLocation {*}$anchor
    $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst [concat $new_cells $new_flops] {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
            if {[$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                lassign [center $peer] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set x [expr {$sum_x / $count - $width / 2}]
            set y [expr {$sum_y / $count - $height / 2}]
            if {[dict exists $fence_of $inst]} {
                set box [dict get $fence_of $inst]
                set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
                set y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
            }
            $inst setLocation $x $y
        }
    }
}

# LEGALIZE
# Only the new cells move. Clock, reset, scan enable and the chain are chosen at the legal places, and
# repair then buffers the long nets of the patch.
foreach inst [$block getInsts] {
    if {[dict exists $base_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement

# CLOCK, RESET AND SCAN ENABLE
# A new flop joins the nearest net that already feeds the same pin, keeps within the fanout limit, and
# comes from the same source as that pin of its twin, an existing register that the new netlist clocks
# and resets from the same nets. Scan enable follows the clock's twin.
set radius [expr {round($::eco_search_radius * $dbu)}]
set pools {}
foreach inst $new_flops {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $::eco_twins $name]} { error "eco: $name has no twin for its clock and reset" }
    set twins [dict get $::eco_twins $name]
    dict set twins SCE [dict get $twins CLK]
    set here [center $inst]
    foreach pin {CLK RESET_B SCE} {
        set twin [$block findInst [layout_name [dict get $twins $pin]]]
        if {$twin eq "NULL"} { error "eco: twin [dict get $twins $pin] is not in the layout" }
        set source [source_of [$twin findITerm $pin]]
        if {![dict exists $pools [list $pin $source]]} {
            set pool {}
            foreach other [$block getInsts] {
                if {$other in $new_flops} continue
                set term [$other findITerm $pin]
                if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
                if {[distance [center $other] $anchor] > 4 * $radius} continue
                set net [$term getNet]
                if {[dict exists $pool [$net getName]]} continue
                if {[source_of_net $net] ne $source} continue
                if {$pin eq "CLK" && [behind_gate $net]} continue
                dict set pool [$net getName] $net
            }
            dict set pools [list $pin $source] $pool
        }
        # The clock tree is frozen, so a clock leaf must have room and is judged by its driver. Its
        # driver cannot be sized for the new load either, so the nearest leaf that keeps the clock slew
        # of all its pins within the limit is taken, and failing that the one with the least slew.
        if {$pin eq "CLK"} {
            set candidates {}
            dict for {net_name net} [dict get $pools [list $pin $source]] {
                if {[load_count $net] >= $::eco_fanout_max} continue
                foreach term [$net getITerms] {
                    if {[$term isOutputSignal]} { lappend candidates [list [distance [center [$term getInst]] $here] $net] }
                }
            }
            if {![llength $candidates]} { error "eco: no clock leaf with room near [$inst getName]" }
            set clock_term [$inst findITerm CLK]
            set best ""
            set least ""
            foreach candidate [lsort -integer -index 0 $candidates] {
                lassign $candidate gap net
                $clock_term connect $net
                estimate_parasitics -placement
                set slew [clock_pin_slew $net]
                $clock_term disconnect
                if {$slew <= $::eco_clock_slew_max} {
                    set best $net
                    set best_gap $gap
                    break
                }
                if {$least eq "" || $slew < $least_slew} {
                    set least $net
                    set least_gap $gap
                    set least_slew $slew
                }
            }
            if {$best eq ""} {
                set best $least
                set best_gap $least_gap
                puts [format "eco: WARNING %s/CLK joins %s with a clock slew of %.3f ns" [$inst getName] \
                    [$best getName] $least_slew]
            }
            if {$best_gap > $radius} {
                puts [format "eco: WARNING %s/CLK joins %s %.0f um away" [$inst getName] [$best getName] \
                    [expr {$best_gap / double($dbu)}]]
            }
            $clock_term connect $best
            lappend changed_nets [$best getName]
            continue
        }

        # A reset or scan enable net is judged by its nearest pin, since its buffers can stand far from
        # their loads, and one without room nearby takes the load anyway, which repair then buffers.
        set best ""
        foreach room {1 0} {
            dict for {net_name net} [dict get $pools [list $pin $source]] {
                if {$room && [load_count $net] >= $::eco_fanout_max} continue
                set gap ""
                foreach term [$net getITerms] {
                    set pin_gap [distance [center [$term getInst]] $here]
                    if {$gap eq "" || $pin_gap < $gap} { set gap $pin_gap }
                }
                if {$best eq "" || $gap < $best_gap} {
                    set best $net
                    set best_gap $gap
                }
            }
            if {$best ne "" && $best_gap <= $radius} break
        }
        if {$best eq ""} { error "eco: no net with room feeds $pin near [$inst getName]" }
        if {$best_gap > $radius} {
            puts [format "eco: WARNING %s/%s joins %s %.0f um away" [$inst getName] $pin [$best getName] \
                [expr {$best_gap / double($dbu)}]]
        }
        [$inst findITerm $pin] connect $best
        lappend changed_nets [$best getName]
    }
}

# SCAN CHAIN
# The new flops follow the chosen register in its chain, in order of place. They start from the net that
# fed its successor, so a hold delay cell of the base on that link stays in the chain and keeps a load.
set after ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name eq $::eco_chain_after || [string first "$::eco_chain_after\$" $name] == 0} {
        lappend after $inst
    }
}
if {[llength $after] != 1} { error "eco: [llength $after] registers named $::eco_chain_after in the layout" }
set after [lindex $after 0]
set successor ""
foreach inst [$block getInsts] {
    set term [$inst findITerm SCD]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set source [source_of $term]
    if {[lindex $source 0] eq "inst" && [lindex $source 1] eq $after} {
        set successor $term
        break
    }
}
if {$successor eq ""} { error "eco: nothing follows [$after getName] in its chain" }
set chain_net [$successor getNet]
set keyed [lmap inst $new_flops { list [lindex [center $inst] 1] [lindex [center $inst] 0] $inst }]
set previous $chain_net
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $entry 2]
    [$inst findITerm SCD] connect $previous
    lappend changed_nets [$previous getName]
    set previous [[$inst findITerm Q] getNet]
}
$successor disconnect
$successor connect $previous
lappend changed_nets [$previous getName]

# Chain lengths, counted back from each scan output, for the scan check
foreach term [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$term getName] -> chain]} continue
    set length 0
    set net [$term getNet]
    while {1} {
        set source [source_of_net $net]
        if {[lindex $source 0] ne "inst"} break
        incr length
        set net [[[lindex $source 1] findITerm SCD] getNet]
    }
    if {[lindex $source 0] ne "port" || ![string match scan_in* [lindex $source 1]]} {
        error "eco: chain $chain does not lead back to a scan input"
    }
    puts "scan: chain $chain, $length flops"
}

# REPAIR
# Repair may buffer and size only the patch. Every other cell and net of the base is held.
set patch_nets [lsort -unique $changed_nets]
proc hold_base {} {
    global block base_status base_nets patch_nets
    foreach inst [$block getInsts] {
        if {![dict exists $base_status [$inst getName]]} continue
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL}} continue
        if {![dict exists $base_nets [$net getName]]} continue
        if {[lsearch -exact -sorted $patch_nets [$net getName]] < 0} { $net setDoNotTouch 1 }
    }
}
proc release_base {} {
    global block base_status
    foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
    foreach net [$block getNets] { $net setDoNotTouch 0 }
    foreach inst [$block getInsts] {
        if {[dict exists $base_status [$inst getName]]} {
            $inst setPlacementStatus [dict get $base_status [$inst getName]]
        }
    }
}
proc index_slack {pins} {
    get_property [lindex [find_timing_paths -corner slow -path_delay max -to $pins] 0] slack
}

hold_base
estimate_parasitics -placement
repair_design

# The add and clip come in as small cells at the end of a long path, so setup is repaired on the patch too.
# The patch sits in a congested channel, where its routes detour to twice their length and the estimate
# reads the index paths 0.5 to 0.9 ns above their extracted slack. Those paths are therefore bounded by
# the margin and that allowance under the period while the repair runs. The bound also puts them ahead
# of the base's macro paths, which the estimate reads below zero and which the repair may not touch.
set period [get_property [get_clocks clk] period]
set_max_delay [expr {$period - $::eco_setup_margin - $::eco_estimate_allowance}] -to $index_pins
repair_timing -setup -setup_margin $::eco_setup_margin
unset_path_exceptions -to $index_pins
puts [format "eco: threshold index %.3f ns on placement estimates" [index_slack $index_pins]]
detailed_placement
release_base
set repairs 0
set outside 0
foreach inst [$block getInsts] {
    if {[dict exists $base_status [$inst getName]] || $inst in $new_cells || $inst in $new_flops} continue
    incr repairs
    set root [[$inst getFirstInput] getNet]
    while {$root ne "NULL" && [lsearch -exact -sorted $patch_nets [$root getName]] < 0} {
        set driver ""
        foreach term [$root getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || [dict exists $base_status [$driver getName]] && ![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} {
            set root "NULL"
            break
        }
        set root [[$driver getFirstInput] getNet]
    }
    if {$root eq "NULL"} { incr outside }
}
puts "eco: $repairs repair buffers, $outside of them on nets outside the patch"

# ROUTE
foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
lassign [split $::signal_layers -] bottom top
detailed_route -output_drc $reports/eco_patch_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
set violations [check_antennas -report_file $reports/eco_patch_antennas.rpt]
puts "eco: $violations nets over the antenna ratio after routing"
if {$violations > 0} {
    hold_base
    repair_antennas -ratio_margin $::antenna_margin
    detailed_placement
    release_base
    detailed_route -output_drc $reports/eco_patch_antenna_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
    set violations [check_antennas -report_file $reports/eco_patch_antennas_after.rpt]
    puts "eco: $violations nets over the antenna ratio after repair"
}
filler_placement $::fill_cells
global_connect
check_placement

# TIMING ON THE ROUTES
extract_routes $reports/eco_patch
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
    [sta::max_fanout_violation_count]}]
puts "eco: $electrical slew, load or fanout violations"
puts [format "eco: setup %.3f ns at slow, hold %.3f ns at fast, threshold index %.3f ns" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min] [index_slack $index_pins]]
report_checks -corner slow -path_delay max -to $index_pins -fields {slew capacitance fanout} \
    > $reports/eco_patch_threshold.rpt

write_db $::env(STAGE_OUT)
