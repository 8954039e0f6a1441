source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ECO RESERVES
# The deblocking threshold logic and the parameter input register are kept in fences of their own, sized
# so that their cells fill them to the fence density. The ECO adds its cells to the same groups, which
# stay under the ECO density limit.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($::macro_halo * $dbu)}]
dict for {name fence} $::eco_fences {
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![string match [dict get $fence cells] [$inst getName]]} continue
        lappend members $inst
        set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
    if {![llength $members]} {
        puts "place: WARNING no cells match [dict get $fence cells], fence $name left out"
        continue
    }
    set needed [expr {$area / $::eco_fence_density}]

    switch [dict get $fence place] {
        channel_b_east {
            # In channel B, from the west end of the east line macros along their pin edges.
            set below [[find_macro $block u_line_y2] getBBox]
            set above [[find_macro $block u_line_y1] getBBox]
            set y1 [expr {[$below yMax] + $halo}]
            set y2 [expr {[$above yMin] - $halo}]
            set x1 [$below xMin]
            set x2 [expr {$x1 + round($needed / ($y2 - $y1))}]
        }
        north_param {
            # Under the parameter pins, against the north edge.
            set xs [lmap term [$block getBTerms] {
                if {![string match param_* [$term getName]]} continue
                lindex [$term getFirstPinLocation] 1
            }]
            set x1 [tcl::mathfunc::min {*}$xs]
            set x2 [tcl::mathfunc::max {*}$xs]
            set y2 [$core yMax]
            set y1 [expr {$y2 - max($row_height, round($needed / ($x2 - $x1)))}]
        }
    }
    set y1 [expr {$y1 - ($y1 - [$core yMin]) % $row_height}]

    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "place: fence %s, %d cells, %.0f um2 in %.1f x %.1f um" $name [llength $members] \
        [expr {$area / $dbu / $dbu}] [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::place_density
# The placer's buffers join the supply nets here.
global_connect

write_db $::env(STAGE_OUT)
