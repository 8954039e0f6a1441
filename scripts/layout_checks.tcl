# The design just read is the block, with every instance placed, every signal net of two or more pins
# wired, and a load on every net that has a driver. A file that holds another design ends the part.
proc check_routed_design {what} {
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block getName] ne $::top} {
        lappend ::failures "$what holds no design $::top"
        finish
    }
    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    set unrouted 0
    set unloaded {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
            incr unrouted
        }
        set drivers 0
        set loads 0
        foreach term [$net getITerms] {
            set direction [[$term getMTerm] getIoType]
            if {$direction in {OUTPUT INOUT}} { incr drivers }
            if {$direction in {INPUT INOUT}} { incr loads }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] in {INPUT INOUT}} { incr drivers }
            if {[$port getIoType] in {OUTPUT INOUT}} { incr loads }
        }
        if {$drivers && !$loads} {
            lappend unloaded [$net getName]
        }
    }
    puts "FIGURE ${::check_name}_instances [llength [$block getInsts]]"
    puts "FIGURE ${::check_name}_nets [llength [$block getNets]]"
    puts "FIGURE ${::check_name}_unrouted_nets $unrouted"
    puts "FIGURE ${::check_name}_unloaded_nets [llength $unloaded]"
    if {$unplaced} {
        lappend ::failures "$unplaced instances are not placed"
    }
    if {$unrouted} {
        lappend ::failures "$unrouted signal nets have no wires"
    }
    foreach name [lrange $unloaded 0 9] {
        lappend ::failures "net $name has a driver and no load"
    }
    if {[llength $unloaded] > 10} {
        lappend ::failures "[expr {[llength $unloaded] - 10}] more nets have a driver and no load"
    }
}

# Every driver must be annotated by the parasitics read for the corner.
proc check_annotation {corner what figure} {
    set annotation [read_cleanly "annotation of $what" {
        report_parasitic_annotation -name $corner
    }]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        lappend ::failures "no annotation count for $what"
        return
    }
    puts "FIGURE $figure [expr {$missing + $partial}]"
    if {$missing + $partial} {
        lappend ::failures "$what leaves $missing drivers unannotated and $partial in part"
    }
}

proc finish {} {
    foreach failure $::failures {
        puts "$::check_name: $failure"
    }
    if {[llength $::failures]} {
        puts "CHECK $::check_name FAIL ([llength $::failures] faults)"
        exit 1
    }
    puts "CHECK $::check_name PASS"
}
