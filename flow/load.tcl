source flow/settings.tcl
set_thread_count $::env(THREADS)

# DESIGN
set stage_in [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : ""}]
if {$stage_in ne ""} {
    read_db $stage_in
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STDCELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}
# From the clock tree on, a stage times the slow and the fast corner, each with the macros' own views.
if {[info exists ::both_corners] && $::both_corners} {
    define_corners slow fast
    foreach lib [concat $::env(STDCELL_LIB) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(STDCELL_LIB_FAST) $::env(MACRO_LIBS_FAST)] {
        read_liberty -corner fast $lib
    }
} else {
    read_liberty $::env(STDCELL_LIB)
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
}
if {$stage_in eq ""} {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}
source $::env(OPTIMIZATION_HOOK)

# Macros sit inside the units, so each is found by its master and by one part of its hierarchical name.
proc find_macro {block name} {
    set found {}
    foreach inst [$block getInsts] {
        if {![string match $::macro_masters [[$inst getMaster] getName]]} continue
        if {$name in [split [$inst getName] "./"]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances of $::macro_masters named $name"
    }
    return [lindex $found 0]
}

# What drives a pin, behind the buffers and inverters of repair and the clock gates of the tree: a port
# name, or the instance of the first other driver.
proc source_of {term} {
    source_of_net [$term getNet]
}
proc source_of_net {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [list port [$port getName]] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return {} }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$driver getFirstInput] getNet]
        } else {
            return [list inst $driver]
        }
    }
    return {}
}

# Whether a clock gate drives a net, directly or through buffers and inverters of the tree
proc behind_gate {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match $::clock_gate_masters $master]} { return 1 }
        if {![regexp {^sg13g2_(buf|inv)} $master]} { return 0 }
        set net [[$driver getFirstInput] getNet]
    }
    return 0
}

# Clock leaves for the ECO's flops: the tree's clock nets that reach registers and whose driver stands
# within a reach of the threshold fence. The tree builder puts a buffer under most gates, so a leaf counts
# as gated when a gate stands anywhere between it and the clock port. Returns the ungated leaves, their
# free pins under the fanout limit, and the gated leaves.
proc fence_leaves {block reach} {
    set fence [lindex [[$block findRegion threshold] getBoundaries] 0]
    set leaves 0
    set slots 0
    set gated 0
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set registers 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } elseif {[[$term getMTerm] getName] eq "CLK" && [[[$term getInst] getMaster] getName] in [dict values $::scan_swap]} {
                incr registers
            }
        }
        if {$driver eq "" || !$registers} continue
        lassign [$driver getLocation] x y
        set dx [expr {max([$fence xMin] - $x, 0, $x - [$fence xMax])}]
        set dy [expr {max([$fence yMin] - $y, 0, $y - [$fence yMax])}]
        if {hypot($dx, $dy) > $reach} continue
        if {[behind_gate $net]} {
            incr gated
            continue
        }
        incr leaves
        incr slots [expr {$::clock_fanout_max - [llength [$net getITerms]] + 1}]
        lappend nets $net
    }
    list $leaves $slots $gated $nets
}

# CONSTRAINTS
# A query in the constraints that finds nothing stops the stage, because the constraint would be lost.
foreach query {get_ports get_clocks get_pins get_cells get_nets} {
    if {[info commands ::flow_unchecked_$query] eq ""} {
        rename ::$query ::flow_unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::flow_unchecked_QUERY {*}$args]]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraints: QUERY $args matches nothing"
            }
            return $found
        }]
    }
}
# The stages after the tree read the constraints again once it stands, since port budgets count from
# its mean arrival.
proc read_constraints {} {
    read_sdc $::env(SDC)
    # The flow times scan_en like any input, so that it gets a buffer tree and the shift paths get hold
    # repair. Sign-off holds it by case analysis in each mode.
    unset_case_analysis [get_ports $::scan_enable_port]
    # The ECO's offset add and clip go in ahead of the threshold index registers, so the flow bounds the
    # paths into them 2.5 ns under the period. This only tightens timing and stays out of the sign-off SDC.
    set core_period [get_property [get_clocks clk] period]
    set_max_delay [expr {$core_period - $::threshold_slack_min}] \
        -to [get_pins -of_objects [get_cells $::threshold_index_registers] -filter "lib_pin_name == D"]
    # scan_en is a clk input, so the crossing bound would hold its paths into the ring node to one core
    # period. It is constant in every mode that sign-off times, so only hold is kept there.
    set_false_path -setup -from [get_ports $::scan_enable_port] -to [get_clocks ring_clk]
}
read_constraints

# WIRES
source $::env(PLATFORM_DIR)/setRC.tcl

# Extraction of the routes, for the stages after detailed routing. setRC.tcl writes its estimator's via
# values over the cut resistances, so these are taken again from the technology LEF. The slow corner
# reads the capacitance 12% up and the fast one 12% down, the spread of sign-off's extraction corners.
proc extract_routes {stem} {
    set file [open $::env(TECH_LEF)]
    set text [read $file]
    close $file
    set cut 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            set cut 0
        }
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $stem.spef
    foreach {corner scale} $::corner_capacitance {
        set file [open $stem.spef]
        set text [read $file]
        close $file
        regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $scale PF" text
        set file [open ${stem}_$corner.spef w]
        puts -nonewline $file $text
        close $file
        read_spef -corner $corner ${stem}_$corner.spef
    }
}
if {$stage_in ne ""} {
    set_routing_layers -signal $::signal_layers
}
