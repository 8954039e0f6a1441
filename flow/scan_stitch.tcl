source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOPS BY DOMAIN
set scan_masters [dict values $::scan_swap]
set domains {clk {} ring_clk {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lassign [source_of [$inst findITerm CLK]] kind port
    if {$kind ne "port" || ![dict exists $domains $port]} {
        error "scan: [$inst getName] is clocked from [list $kind $port], which no chain takes"
    }
    dict lappend domains $port $inst
}

# ORDER
# Flops are taken in bands across the die, west to east and back, so each chain is a compact patch.
set band [expr {round(50.0 * $dbu)}]
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# A chain may not end on a synchronizer's first stage, since its output may go metastable in capture.
proc safe_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match $::synchronizer_first_stages [[lindex $chain $index] getName]]} break
    }
    if {$index < 0} { error "scan: a chain holds only first synchronizer stages" }
    set end [lindex $chain $index]
    return [linsert [lreplace $chain $index $index] end $end]
}

set chains {}
set core_flops [serpentine [dict get $domains clk] $band]
set count [llength $core_flops]
for {set chain 0} {$chain < $::scan_chains_core} {incr chain} {
    set first [expr {$chain * $count / $::scan_chains_core}]
    set last [expr {($chain + 1) * $count / $::scan_chains_core - 1}]
    lappend chains $chain [lrange $core_flops $first $last]
}
lappend chains $::scan_chain_ring [serpentine [dict get $domains ring_clk] $band]

# STITCH
# The scan output ports are tied low in the RTL: each port moves to the output of its chain's last flop,
# and its tie cell goes.
proc output_net {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName].scan_q]
        [$inst findITerm Q] connect $net
    }
    return $net
}

foreach {chain flops} $chains {
    set flops [safe_end $flops]
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach inst $flops {
        set term [$inst findITerm SCD]
        $term disconnect
        $term connect $previous
        set previous [output_net $inst]
    }

    set port [$block findBTerm scan_out\[$chain\]]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    foreach term [$old getITerms] {
        set driver [$term getInst]
        if {[$term isOutputSignal] && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
        odb::dbNet_destroy $old
    }
    puts "scan: chain $chain, [llength $flops] flops"
}

# Buffers that the placer put on the old scan loops now drive nothing.
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} continue
        set output [$inst getFirstOutput]
        set net [expr {$output in {"" NULL} ? "NULL" : [$output getNet]}]
        if {$net eq "NULL" || (![llength [$net getBTerms]] && [llength [$net getITerms]] == 1)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            set swept 1
        }
    }
}

write_db $::env(STAGE_OUT)
