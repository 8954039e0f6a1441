source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ORDER
set order {}
set file [open $::pin_order_file]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lassign $line edge part port
    dict lappend order $edge,$part $port
}
close $file

set listed [concat {*}[dict values $order]]
set ports [lmap term [$block getBTerms] { $term getName }]
foreach port $ports {
    if {$port ni $listed} { error "pins: $port is missing from $::pin_order_file" }
}
foreach port $listed {
    if {$port ni $ports} { error "pins: $::pin_order_file lists $port, which the design lacks" }
}

# SPANS
# The north edge is split in thirds: coefficients and parameters west, reference ports in the middle,
# pixel output east. West pins stay on the north band's stretch, above the top macro row and its halo.
set width [expr {[$die dx] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
set band_bottom 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax] / double($dbu) + $::macro_halo)}]
    }
}
set spans [dict create \
    north,west   [list 0.0 [expr {$width / 3}]] \
    north,middle [list [expr {$width / 3}] [expr {2 * $width / 3}]] \
    north,east   [list [expr {2 * $width / 3}] $width] \
    west,band    [list $top $band_bottom]]

# PLACE
# Each part's pins are spread evenly over the middle of its span, on the pin layer's own tracks.
dict for {key names} $order {
    lassign [split $key ,] edge part
    lassign [dict get $spans $key] from to
    set margin [expr {(1.0 - $::pin_spread) / 2 * ($to - $from)}]
    set first [expr {$from + $margin}]
    set step [expr {($to - $from) * $::pin_spread / max(1, [llength $names] - 1)}]
    set index 0
    foreach name $names {
        set along [expr {$first + $index * $step}]
        if {$edge eq "north"} {
            set x [expr {round($along / 0.48) * 0.48}]
            place_pin -pin_name $name -layer $::north_pin_layer -location [list $x $top] -force_to_die_boundary
        } else {
            set y [expr {round($along / 0.42) * 0.42}]
            place_pin -pin_name $name -layer $::west_pin_layer -location [list 0 $y] -force_to_die_boundary
        }
        incr index
    }
}

write_db $::env(STAGE_OUT)
