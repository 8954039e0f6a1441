set view_part database
source scripts/view_check.tcl
set database $views/$top.odb
need_files $database

# OPEN
read_cleanly [file tail $database] {
    read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $top} {
    lappend failures "[file tail $database] holds no design $top"
    finish
}

# CONTENT
# A routed database: every instance placed and every signal net with two or more pins wired.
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
puts "FIGURE view_database_instances [llength [$block getInsts]]"
puts "FIGURE view_database_nets [llength [$block getNets]]"
puts "FIGURE view_database_unrouted_nets $unrouted"
if {$unplaced} {
    lappend failures "$unplaced instances are not placed"
}
if {$unrouted} {
    lappend failures "$unrouted signal nets have no wires"
}

finish
