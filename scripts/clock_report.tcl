fconfigure stdout -buffering line
set ::both_corners 1
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
if {$::env(PARASITICS) eq "extracted"} {
    extract_routes [file rootname $::env(CLOCK_REPORT)]
} else {
    estimate_parasitics $::env(PARASITICS)
}

# ARRIVALS
# The rising edge at each clock pin, midway between early and late, at each corner. Clock gates are
# branch points of the tree and stay out of the figures.
proc arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [list $clock [expr {($early + $late) / 2}]]
    }
    return {}
}
proc stats {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [lindex $sorted 0] $mean [lindex $sorted end] [llength $values]
}

set macros {}
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[string match $::macro_masters [get_property $cell ref_name]]} {
        lappend macros $pin
    } else {
        lappend registers $pin
    }
}

set report [open $::env(CLOCK_REPORT) w]
proc say {text} {
    puts $text
    puts $::report $text
}

foreach corner {slow fast} {
    set by_clock {}
    set by_pin {}
    foreach pin $registers {
        set found [arrival $pin $corner]
        if {![llength $found]} continue
        lassign $found clock time
        dict lappend by_clock $clock $time
        dict set by_pin [get_full_name $pin] $time
    }

    say "corner $corner"
    say [format "  %-9s %8s %8s %8s %8s %7s" clock sinks min mean max skew]
    dict for {clock times} $by_clock {
        lassign [stats $times] low mean high count
        say [format "  %-9s %8d %8.3f %8.3f %8.3f %7.3f" $clock $count $low $mean $high [expr {$high - $low}]]
    }

    # A macro against the registers of its own wrapper, which drive its inputs and capture its output.
    say [format "  %-32s %8s %8s %8s" macro clock registers offset]
    foreach pin $macros {
        lassign [arrival $pin $corner] clock time
        set wrapper [join [lrange [split [get_full_name [$pin instance]] .] 0 end-1] .]
        set near {}
        dict for {name value} $by_pin {
            if {[string match $wrapper.* $name]} { lappend near $value }
        }
        lassign [stats $near] low mean high count
        say [format "  %-32s %8.3f %8.3f %8.3f" [get_full_name [$pin instance]] $time $mean [expr {$time - $mean}]]
    }
}

# ECO LEAVES
# Free fanout on the leaf nets of clk whose driver stands within 60 um of the threshold fence, for the
# ECO's new flops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {60 * $dbu}]
set fence [lindex [[$block findRegion threshold] getBoundaries] 0]
set leaves 0
set free 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } elseif {[[$term getMTerm] getName] eq "CLK" && [string match *sdfr* [[[$term getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$driver eq "" || !$sinks} continue
    lassign [$driver getLocation] x y
    set dx [expr {max([$fence xMin] - $x, 0, $x - [$fence xMax])}]
    set dy [expr {max([$fence yMin] - $y, 0, $y - [$fence yMax])}]
    if {hypot($dx, $dy) > $reach} continue
    incr leaves
    incr free [expr {$::clock_fanout_max - [llength [$net getITerms]] + 1}]
}
say "leaves within 60 um of the threshold fence: $leaves, free fanout slots $free"
close $report
