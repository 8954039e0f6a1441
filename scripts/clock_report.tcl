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

# Registers behind a clock gate, through the tree's buffers below it, and the gates' own clock pins
set block [ord::get_db_block]
set gated {}
set gate_pins {}
foreach inst [$block getInsts] {
    if {![string match $::clock_gate_masters [[$inst getMaster] getName]]} continue
    lappend gate_pins [get_pins [$inst getName]/CLK]
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set sink [$term getInst]
            if {[regexp {^sg13g2_(buf|inv)} [[$sink getMaster] getName]]} {
                foreach output [$sink getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            } else {
                dict set gated [string map {\\ {}} [$sink getName]] 1
            }
        }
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

    # The same registers split by whether a gate clocks them, and the gates' clock pins
    set split {}
    foreach pin $registers {
        if {![dict exists $by_pin [get_full_name $pin]]} continue
        if {[get_property [lindex [get_property $pin clocks] 0] name] ne "clk"} continue
        set kind [expr {[dict exists $gated [string map {\\ {}} [get_full_name [$pin instance]]]] ? "gated" : "free"}]
        dict lappend split $kind [dict get $by_pin [get_full_name $pin]]
    }
    foreach pin $gate_pins {
        set found [arrival $pin $corner]
        if {[llength $found]} { dict lappend split gates [lindex $found 1] }
    }
    say "  clk by branch"
    foreach kind {free gated gates} {
        if {![dict exists $split $kind]} {
            say [format "  %-9s %8d" $kind 0]
            continue
        }
        lassign [stats [dict get $split $kind]] low mean high count
        say [format "  %-9s %8d %8.3f %8.3f %8.3f %7.3f" $kind $count $low $mean $high [expr {$high - $low}]]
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
# Free fanout on the ungated leaves within 60 um of the threshold fence, for the ECO's new flops, which
# load under an enable of their own.
say "clock gates: [llength $gate_pins], registers behind them: [dict size $gated]"
lassign [fence_leaves $block [expr {$::gate_keepout * [$block getDbUnitsPerMicron]}]] leaves free gated_leaves
say "ungated leaves within 60 um of the threshold fence: $leaves, free fanout slots $free, gated leaves there $gated_leaves"
close $report
