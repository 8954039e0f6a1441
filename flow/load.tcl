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
read_liberty $::env(STDCELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
if {$stage_in eq ""} {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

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
read_sdc $::env(SDC)
# The flow times scan_en like any input, so that it gets a buffer tree and the shift paths get hold
# repair. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports $::scan_enable_port]
# The ECO's offset add and clip go in ahead of the threshold index registers, so the flow bounds the
# paths into them 2.5 ns under the period. This only tightens timing and stays out of the sign-off SDC.
set core_period [get_property [get_clocks clk] period]
set_max_delay [expr {$core_period - $::threshold_slack_min}] \
    -to [get_pins -of_objects [get_cells $::threshold_index_registers] -filter "lib_pin_name == D"]

# WIRES
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage_in ne ""} {
    set_routing_layers -signal $::signal_layers
}
