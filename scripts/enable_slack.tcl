set_thread_count $::env(THREADS)

# DESIGN
# A database written by another version of the router can't be read back here, so its DEF export is
# taken instead, over the kit's LEF.
set design $::env(STAGE_IN)
if {[file extension $design] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STDCELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_def $design
} else {
    read_db $design
}
read_liberty $::env(STDCELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_spef $::env(SLACK_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
set ::MODE func
read_sdc $::env(SDC)

# NETLIST WALK
# A net's source behind buffers, delay cells and inverters, with the number of inversions.
proc source_of {net} {
    if {[info exists ::source($net)]} { return $::source($net) }
    set start $net
    set parity 0
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$driver getMaster] getName] -> kind]} break
        if {$kind eq "inv"} { set parity [expr {!$parity}] }
        set net [[$driver findITerm A] getNet]
    }
    set ::source($start) [list $net $parity]
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

# Loads of a source net behind its buffers and inverters.
proc load_count {net} {
    if {[info exists ::loads($net)]} { return $::loads($net) }
    set count 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { incr count [load_count [$out getNet]] }
            }
        } else {
            incr count
        }
    }
    set ::loads($net) $count
}

# Output function of a cell as a Tcl expression over bit vectors: each pin is a vector of its value in
# every row of the truth table. Cells without a plain function (flops, gates, macros) give none.
proc cell_function {master} {
    if {[info exists ::function($master)]} { return $::function($master) }
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "OUTPUT"} { lappend outputs [$mterm getName] }
    }
    set result {}
    if {[llength $outputs] == 1} {
        set pin [lindex $outputs 0]
        set text [get_property [lindex [get_lib_pins -quiet */[$master getName]/$pin] 0] function]
        if {$text ne "" && ![string match *IQ* $text]} {
            set body ""
            foreach token [regexp -all -inline {[A-Za-z_]\w*|[01]|[!*+^()]} $text] {
                switch -- $token {
                    ! { append body "~" }
                    * { append body "&" }
                    + { append body "|" }
                    0 { append body "0" }
                    1 { append body "\$full" }
                    ^ - ( - ) { append body $token }
                    default { append body "\$value($token)" }
                }
            }
            set result [list $pin "(($body) & \$full)" $text]
        }
    }
    set ::function($master) $result
}

# The other factor of a two-factor product that holds the given pin, in a cell whose function is a sum
# of products (A2 for A1 of an a22oi, S for A1 of a mux2). Other cells give none.
proc partner_of {inst pin} {
    set master [$inst getMaster]
    set text [lindex [cell_function $master] 2]
    if {[string first + $text] < 0} { return "" }
    foreach {group product} [regexp -all -inline {\(([^()+]*)\)} $text] {
        set factors [split [string map {! {}} $product] *]
        if {[llength $factors] == 2 && $pin in $factors} {
            return [lsearch -inline -not -exact $factors $pin]
        }
    }
    return ""
}

# The cone behind a flop's D pin, a few cells deep. Each net is named by its source, so an enable and
# its complement are one variable. Q is the variable Q.
proc expand {net depth} {
    lassign [source_of $net] net parity
    if {$net eq $::q_net} { return [list Q $parity] }
    if {![info exists ::depth_of($net)]} { set ::depth_of($net) [expr {$::cone_depth - $depth}] }
    set term [driver_of $net]
    set function {}
    if {$term ne ""} { set function [cell_function [[$term getInst] getMaster]] }
    if {$term eq "" || $depth == 0 || ![llength $function]} {
        set ::leaf($net) 1
        return [list $net $parity]
    }
    set inst [$term getInst]
    if {![info exists ::cell($inst)]} {
        set ::cell($inst) {}
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isOutputSignal] || [$input getNet] eq "NULL"} continue
            if {[[$input getMTerm] getSigType] in {POWER GROUND}} continue
            lappend inputs [[$input getMTerm] getName] [expand [$input getNet] [expr {$depth - 1}]]
        }
        set ::cell($inst) [list $net $function $inputs]
    }
    return [list cell:$inst $parity]
}

# Value of a node as a truth-table vector.
proc node_value {node} {
    lassign $node name parity
    if {[string match cell:* $name]} {
        set inst [string range $name 5 end]
        if {![info exists ::cell_value($inst)]} {
            lassign $::cell($inst) net function inputs
            foreach {pin input} $inputs {
                set value($pin) [node_value $input]
            }
            set full $::full
            set ::cell_value($inst) [expr [lindex $function 1]]
        }
        set result $::cell_value($inst)
    } else {
        set result $::variable($name)
    }
    expr {$parity ? $result ^ $::full : $result}
}

# Rows of a truth table over count variables in which variable index is 1.
proc variable_rows {count index} {
    set rows [expr {1 << $count}]
    set full [expr {(1 << $rows) - 1}]
    set half [expr {1 << $index}]
    set every [expr {$full / ((1 << (2 * $half)) - 1)}]
    expr {$every * (((1 << $half) - 1) << $half)}
}

# Reads the D cone of one flop into ::cell, ::leaf and ::depth_of, and returns its top node.
proc read_cone {flop depth} {
    foreach name {cell leaf depth_of variable cell_value} {
        array unset ::$name
    }
    set ::q_net [[$flop findITerm Q] getNet]
    set ::cone_depth $depth
    expand [[$flop findITerm D] getNet] $depth
}

set block [ord::get_db_block]
set most_variables 12

# HOLD STRUCTURES
# A flop holds when some net of its D cone, at one value, makes D equal to Q in every row. The net
# nearest to D that does so is the enable. Where no single net does, the nearest pair of nets whose
# values together make it hold is taken, for registers that load under two conditions.
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} { lappend flops $inst }
}
if {![llength $flops]} {
    error "enable slack: no scan flops in $design"
}
set structures {}
foreach flop $flops {
    for {set depth 3} {$depth > 0} {incr depth -1} {
        set top [read_cone $flop $depth]
        if {[array size ::leaf] < $most_variables} break
    }
    set name [string map {\\ {}} [$flop getName]]
    set register [regsub {\$.*$} $name {}]
    set entry [list register $register flop $flop kind none pins {} cells {}]
    if {![string match cell:* [lindex $top 0]]} {
        dict set entry kind direct
        lappend structures $entry
        continue
    }
    if {[array size ::leaf] >= $most_variables} {
        dict set entry kind unread
        lappend structures $entry
        continue
    }

    set names [lsort [array names ::leaf]]
    set count [expr {[llength $names] + 1}]
    set ::full [expr {(1 << (1 << $count)) - 1}]
    set ::variable(Q) [variable_rows $count 0]
    set index 1
    foreach net $names {
        set ::variable($net) [variable_rows $count $index]
        incr index
    }
    set differs [expr {[node_value $top] ^ $::variable(Q)}]
    if {$differs == 0} {
        dict set entry kind constant
        lappend structures $entry
        continue
    }

    # Candidate nets, nearest to D first, with their vectors. D's own source is no candidate.
    set candidates {}
    foreach net [array names ::depth_of] {
        if {$::depth_of($net) == 0} continue
        if {[info exists ::leaf($net)]} {
            set value $::variable($net)
        } else {
            set value $::cell_value([[driver_of $net] getInst])
        }
        lappend candidates [list $::depth_of($net) $net $value]
    }
    set candidates [lsort -integer -index 0 $candidates]

    set selects {}
    foreach candidate $candidates {
        lassign $candidate depth net value
        foreach rows [list $value [expr {$value ^ $::full}]] {
            if {$rows != 0 && ($differs & $rows) == 0} {
                set selects [list $net]
                break
            }
        }
        if {[llength $selects]} break
    }
    # A pair is taken only from nets that reach more than this flop, since a bank's conditions fan
    # out to the bank while a data net that is 0 in hold would pass as the second condition.
    set kind single
    if {![llength $selects]} {
        set kind pair
        set shared {}
        foreach candidate $candidates {
            if {[load_count [lindex $candidate 1]] > 1} { lappend shared $candidate }
        }
        set size [llength $shared]
        for {set first 0} {$first < $size && ![llength $selects]} {incr first} {
            set one [lindex $shared $first 2]
            for {set second [expr {$first + 1}]} {$second < $size && ![llength $selects]} {incr second} {
                set other [lindex $shared $second 2]
                foreach rows_one [list $one [expr {$one ^ $::full}]] {
                    foreach rows_other [list $other [expr {$other ^ $::full}]] {
                        set rows [expr {$rows_one & $rows_other}]
                        if {$rows != 0 && ($differs & $rows) == 0} {
                            set selects [list [lindex $shared $first 1] [lindex $shared $second 1]]
                        }
                    }
                }
            }
        }
    }

    # Where the cone is too shallow to show the hold, or the register has more sources than a pair
    # can hold back, the cell nearest to D that takes Q in a product is read as the multiplexer, and
    # the other factor of that product is the enable.
    set d_driver [[driver_of [lindex [source_of [[$flop findITerm D] getNet]] 0]] getInst]
    if {![llength $selects]} {
        set kind product
        set nearest {}
        foreach inst [array names ::cell] {
            lappend nearest [list $::depth_of([lindex $::cell($inst) 0]) $inst]
        }
        foreach item [lsort -integer -index 0 $nearest] {
            set inst [lindex $item 1]
            foreach input [$inst getITerms] {
                if {[$input isOutputSignal] || [$input getNet] eq "NULL"} continue
                if {[lindex [source_of [$input getNet]] 0] ne $::q_net} continue
                set partner [partner_of $inst [[$input getMTerm] getName]]
                if {$partner ne ""} {
                    set selects [list [lindex [source_of [[$inst findITerm $partner] getNet]] 0]]
                    break
                }
            }
            if {[llength $selects]} break
        }
    }

    if {![llength $selects]} {
        lappend structures $entry
        continue
    }

    # Enable pins are the cone's inputs on the enable nets. The hold cells are the cone cells that take
    # Q or an enable and drive nothing outside the cone, with the cell at D always among them.
    set pins {}
    set cells {}
    foreach inst [array names ::cell] {
        set takes 0
        foreach input [$inst getITerms] {
            if {[$input isOutputSignal] || [$input getNet] eq "NULL"} continue
            set net [lindex [source_of [$input getNet]] 0]
            if {$net in $selects} {
                lappend pins [sta::db_to_sta_pin $input]
                set takes 1
            } elseif {$net eq $::q_net} {
                set takes 1
            }
        }
        set own [expr {$inst eq $d_driver || [load_count [lindex $::cell($inst) 0]] == 1}]
        if {$takes && $own} { lappend cells $inst }
    }
    set cells [concat [list $d_driver] [lsearch -all -inline -not -exact $cells $d_driver]]
    dict set entry kind $kind
    dict set entry pins $pins
    dict set entry cells $cells
    lappend structures $entry
}

# SLACKS
set table [open $::env(SLACK_TSV) w]
puts $table "register\thold_cell\tenable_slack_ns\td_slack_ns"
set units {u_fetch u_interp u_recon u_dbk u_seq u_out u_itx u_intra}
set tight {}
foreach name {flop_count held_count tight_count unmeasured_count form_count} {
    set $name {}
}
foreach entry $structures {
    dict with entry {}
    set d_pin [sta::db_to_sta_pin [$flop findITerm D]]
    set d_slack [get_property $d_pin slack_max]
    set type none
    set enable_slack ""
    if {$kind in {single pair product}} {
        set types {}
        foreach inst $cells {
            lappend types [[$inst getMaster] getName]
            set hold_cell([string map {\\ {}} [$inst getName]]) 1
        }
        set type [join $types +]
        set ends [find_timing_paths -path_delay max -through $pins -to $d_pin]
        if {[llength $ends]} {
            set enable_slack [format %.3f [get_property [lindex $ends 0] slack]]
        }
    }
    puts $table [join [list $register $type $enable_slack [format %.3f $d_slack]] \t]

    set unit [lindex [split $register .] 0]
    if {$unit ni $units} { set unit others }
    dict incr flop_count $unit
    dict incr form_count "$kind $type"
    if {$type ne "none"} {
        dict incr held_count $unit
        if {$enable_slack eq ""} {
            dict incr unmeasured_count $unit
        } elseif {$enable_slack < 0.5} {
            dict incr tight_count $unit
            lappend tight [list $register $type $enable_slack]
        }
    }
}
close $table
set cell_file [open $::env(HOLD_CELLS) w]
foreach name [lsort [array names hold_cell]] {
    puts $cell_file $name
}
close $cell_file

# SUMMARY
set summary [open $::env(SLACK_SUMMARY) w]
puts $summary [format "%-10s %7s %10s %12s %12s %12s" unit flops "hold mux" "no hold mux" "enable <0.5" "no path"]
foreach unit [concat $units others total] {
    if {$unit eq "total"} {
        set counts {}
        foreach name {flop_count held_count tight_count unmeasured_count} {
            lappend counts [tcl::mathop::+ 0 {*}[dict values [set $name]]]
        }
    } else {
        set counts {}
        foreach name {flop_count held_count tight_count unmeasured_count} {
            lappend counts [expr {[dict exists [set $name] $unit] ? [dict get [set $name] $unit] : 0}]
        }
    }
    lassign $counts flops held tight_flops unmeasured
    puts $summary [format "%-10s %7d %10d %12d %12d %12d" $unit $flops $held [expr {$flops - $held}] $tight_flops $unmeasured]
}
puts $summary ""
puts $summary "Hold structures (how found, cells from D back)"
foreach {form number} [lsort -stride 2 -index 1 -integer -decreasing $form_count] {
    puts $summary [format "%7d  %s" $number $form]
}
puts $summary ""
puts $summary "Enable slack under 0.5 ns"
foreach row [lsort -index 2 -real $tight] {
    puts $summary [join $row \t]
}
close $summary
