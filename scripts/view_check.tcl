set views $::env(VIEW_DIR)
set top $::env(TOP)
set failures {}

# A part stops at once when one of its files is missing or unreadable.
proc need_files {args} {
    foreach file $args {
        if {![file readable $file] || [file size $file] == 0} {
            puts "view $::view_part: $file is missing, empty or unreadable"
            puts "CHECK view_$::view_part FAIL (missing file)"
            exit 1
        }
    }
}

source scripts/read_cleanly.tcl

proc read_libraries {corner} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STDCELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    foreach lib [corner_libraries $corner] {
        read_liberty $lib
    }
}

proc corner_libraries {corner} {
    switch $corner {
        slow { concat $::env(STDCELL_LIB) $::env(MACRO_LIBS) }
        typ { concat $::env(STDCELL_LIB_TYP) $::env(MACRO_LIBS_TYP) }
        fast { concat $::env(STDCELL_LIB_FAST) $::env(MACRO_LIBS_FAST) }
    }
}

# The design just read is the block, with every instance placed and every signal net of two or more
# pins wired. A file that holds another design ends the part.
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
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1
            && [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    puts "FIGURE view_${::view_part}_instances [llength [$block getInsts]]"
    puts "FIGURE view_${::view_part}_nets [llength [$block getNets]]"
    puts "FIGURE view_${::view_part}_unrouted_nets $unrouted"
    if {$unplaced} {
        lappend ::failures "$unplaced instances are not placed"
    }
    if {$unrouted} {
        lappend ::failures "$unrouted signal nets have no wires"
    }
}

proc finish {} {
    foreach failure $::failures {
        puts "view $::view_part: $failure"
    }
    if {[llength $::failures]} {
        puts "CHECK view_$::view_part FAIL ([llength $::failures] faults)"
        exit 1
    }
    puts "CHECK view_$::view_part PASS"
}
