fconfigure stdout -buffering line
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set reports $::env(REPORT_DIR)
set report [open $reports/congestion_map.rpt w]
proc say {text} {
    puts $text
    puts $::report $text
}

# OVERFLOW MAP
# Each character is a square of 50 um, from the router's list of gcells over their adjusted capacity.
set bin 50.0
set overflow {}
set file [open $reports/congestion.rpt]
set text [read $file]
close $file
foreach {- count x1 y1 x2 y2} [regexp -all -inline \
    {congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    set key [expr {int(($x1 + $x2) / 2 / $bin)}],[expr {int(($y1 + $y2) / 2 / $bin)}]
    dict incr overflow $key $count
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set columns [expr {int([$die xMax] / $dbu / $bin)}]
set rows [expr {int([$die yMax] / $dbu / $bin)}]
say "overflow by 50 um square: . under 5 tracks, o under 30, O under 100, # more; M marks a macro"
for {set row $rows} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column <= $columns} {incr column} {
        set count [expr {[dict exists $overflow $column,$row] ? [dict get $overflow $column,$row] : 0}]
        set x [expr {round(($column + 0.5) * $bin * $dbu)}]
        set y [expr {round(($row + 0.5) * $bin * $dbu)}]
        set mark " "
        foreach box $macro_boxes {
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { set mark M }
        }
        if {$count >= 100} { set mark # } elseif {$count >= 30} { set mark O } elseif {$count >= 5} { set mark o } \
            elseif {$count > 0} { set mark . }
        append line $mark
    }
    say [format "%6.0f |%s|" [expr {$row * $bin}] $line]
}

# CHANNELS
# Horizontal wires through a vertical cut across each channel, by layer, against the tracks of Metal3
# and Metal5 over the channel's height. Metal1 is left out of the tracks, because the rails and the
# cells take most of it. Cuts lie at both mouths and 100 um inside each column.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set west_edge [tcl::mathfunc::min {*}[lmap inst $macros { expr {[[$inst getBBox] xMax]} }]]
set east_edge [tcl::mathfunc::max {*}[lmap inst $macros { expr {[[$inst getBBox] xMin]} }]]
# Channels by column, as the bottom and top of the gap between two pin edges that face each other
set channels {}
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        set next [$other getBBox]
        set gap [expr {[$next yMin] - [$box yMax]}]
        if {$gap > 50 * $dbu && $gap < 200 * $dbu && [$box xMin] == [$next xMin]} {
            set column [expr {[$box xMin] < $west_edge ? "west" : "east"}]
            lappend channels $column [$box yMax] [$next yMin]
        }
    }
}
set cuts [dict create \
    west [list "west, 100 um in" [expr {$west_edge - 100 * $dbu}] "west mouth" $west_edge] \
    east [list "east mouth" $east_edge "east, 100 um in" [expr {$east_edge + 100 * $dbu}]]]

# GUIDES
# A net counts once in every gcell and layer that one of its guide boxes covers, and once at a cut that
# a horizontal box of it crosses.
set gcell [expr {round(7.2 * $dbu)}]
set usage {}
set crossings {}
set file [open $reports/route.guide]
while {[gets $file line] >= 0} {
    if {[llength $line] != 5} continue
    lassign $line x1 y1 x2 y2 layer
    for {set x [expr {$x1 / $gcell}]} {$x < $x2 / $gcell} {incr x} {
        for {set y [expr {$y1 / $gcell}]} {$y < $y2 / $gcell} {incr y} {
            dict incr usage $layer,$x,$y
        }
    }
    if {$layer ni {Metal1 Metal3 Metal5} || $x2 - $x1 <= $gcell} continue
    foreach {column bottom top} $channels {
        if {$y1 < $bottom || $y2 > $top} continue
        foreach {place x} [dict get $cuts $column] {
            if {$x1 < $x && $x < $x2} { dict incr crossings $bottom,$place,$layer }
        }
    }
}
close $file
proc used {layer x y} {
    expr {[dict exists $::usage $layer,$x,$y] ? [dict get $::usage $layer,$x,$y] : 0}
}

set tracks_per_um [expr {2 / 0.42}]
say ""
say [format "%-20s %8s %7s %7s %7s %7s %7s" "channel cut" "x (um)" Metal1 Metal3 Metal5 tracks usage]
foreach {column bottom top} [lsort -integer -index 1 -stride 3 $channels] {
    set name [expr {$bottom == [lindex [lsort -integer [lmap {c b t} $channels { set b }]] 0] ? "B" : "A"}]
    set tracks [expr {int(($top - $bottom) / double($dbu) * $tracks_per_um)}]
    foreach {place x} [dict get $cuts $column] {
        set wires {}
        foreach layer {Metal1 Metal3 Metal5} {
            set key $bottom,$place,$layer
            lappend wires [expr {[dict exists $crossings $key] ? [dict get $crossings $key] : 0}]
        }
        say [format "%-20s %8.1f %7d %7d %7d %7d %6.0f%%" "$name $place" [expr {$x / double($dbu)}] {*}$wires \
            $tracks [expr {100.0 * ([lindex $wires 1] + [lindex $wires 2]) / $tracks}]]
    }
}

# MACRO PIN EDGES
# The row of gcells just outside each macro's pin edge, where every pin leaves on Metal2 and turns onto
# Metal3: the mean and the highest count of nets per gcell on each layer.
say ""
say [format "%-28s %6s %14s %14s" macro edge "Metal2 mean/max" "Metal3 mean/max"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set box [$inst getBBox]
    set pins_north [expr {[$inst getOrient] eq "MX"}]
    set y [expr {$pins_north ? [$box yMax] / $gcell : ([$box yMin] - 1) / $gcell}]
    set figures {}
    foreach layer {Metal2 Metal3} {
        set counts {}
        for {set x [expr {[$box xMin] / $gcell}]} {$x < [$box xMax] / $gcell} {incr x} {
            lappend counts [used $layer $x $y]
        }
        lappend figures [format "%5.1f/%-3d" [expr {[tcl::mathop::+ {*}$counts] / double([llength $counts])}] \
            [tcl::mathfunc::max {*}$counts]]
    }
    say [format "%-28s %6s %14s %14s" [$inst getName] [expr {$pins_north ? "north" : "south"}] {*}$figures]
}
say "A gcell of 7.2 um holds 15 Metal2 and 17 Metal3 tracks."
close $report
