source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# STACK
# Rows go up from the south edge. A channel separates two rows where either has pins on the edge between
# them, and rows with no pins there stand back to back. A macro shorter than its row keeps its back edge
# on the row's back edge, so its pins face the channel.
set row_bottom [$core yMin]
set below_pins ""
foreach {row entries} $::macro_rows {
    set row_pins [lindex $entries 0 2]
    set row_height 0
    foreach entry $entries {
        lassign $entry name column pins
        if {$pins ne $row_pins} {
            error "macros: row $row mixes pin edges"
        }
        set row_height [expr {max($row_height, [[[find_macro $block $name] getMaster] getHeight])}]
    }
    if {$below_pins ne ""} {
        if {$below_pins eq "north" || $row_pins eq "south"} {
            set gap $::channel_width
        } else {
            set gap $::macro_back_to_back
        }
        set row_bottom [expr {$row_bottom + round($gap * $dbu)}]
    }

    foreach entry $entries {
        lassign $entry name column pins
        set inst [find_macro $block $name]
        set master [$inst getMaster]
        # The macros' pins lie on their south edge as drawn, so north-facing pins need a flip about x.
        set orient [expr {$pins eq "north" ? "MX" : "R0"}]
        if {$column eq "west"} {
            set x [$core xMin]
        } else {
            set x [expr {[$core xMax] - [$master getWidth]}]
        }
        if {$pins eq "north"} {
            set y $row_bottom
        } else {
            set y [expr {$row_bottom + $row_height - [$master getHeight]}]
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts [format "macros: %-3s %-10s %-4s %s at %.2f %.2f" $row $name $orient [$inst getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set row_bottom [expr {$row_bottom + $row_height}]
    set below_pins $row_pins
}

# LEGALITY
set macros [lmap {row entries} $::macro_rows {
    lmap entry $entries { find_macro $block [lindex $entry 0] }
}]
set macros [concat {*}$macros]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: [$inst getName] leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "macros: [$inst getName] overlaps [$other getName]"
        }
    }
}

# MARGIN
# Beside each macro the strip between core and die takes no signal wire, so routes keep to the spine and
# the channels, and the channels stay open at both ends.
set die [$block getDieArea]
set strips {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
        lappend strips [list [$die xMin] [$box yMin] [$core xMin] [$box yMax]]
    } else {
        lappend strips [list [$core xMax] [$box yMin] [$die xMax] [$box yMax]]
    }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    foreach strip $strips {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$strip
    }
}

# KEEP-OUT
cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo

write_db $::env(STAGE_OUT)
