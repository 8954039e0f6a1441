set view_part $::env(VIEW_PART)
source scripts/view_check.tcl
set netlist [expr {$view_part eq "physical" ? "$views/${top}_physical.v" : "$views/$top.v"}]
need_files $netlist

# LINK
# The kit's Liberty gives no cell a supply pin, so each supply connection of a fill cell in the physical
# netlist is reported as a pin that the cell lacks (STA-0201). Those messages are held back, and the
# supplies are checked on the text below against the LEF instead.
read_libraries slow
if {$view_part eq "physical"} {
    suppress_message STA 201
}
read_cleanly [file tail $netlist] {
    read_verilog $netlist
    link_design $top
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $top} {
    lappend failures "[file tail $netlist] did not link as $top"
    finish
}
set instances [llength [$block getInsts]]
puts "FIGURE view_${view_part}_instances $instances"
puts "FIGURE view_${view_part}_ports [llength [$block getBTerms]]"

# SUPPLIES
# Every instance of the physical netlist ties each supply pin of its LEF master to VDD or VSS, and
# names no pin that the master lacks. A bus is named by its bit 0 in the LEF.
if {$view_part eq "physical"} {
    set file [open $netlist]
    set lines [split [read $file] "\n"]
    close $file
    set statements 0
    set supplied 0
    set connections ""
    foreach line $lines {
        if {$connections eq ""} {
            if {![regexp {^ (\w+) (\\\S+ |\S+) \((.*)$} $line -> master_name name connections]} continue
        } else {
            append connections " " $line
        }
        if {![string match "*);" $line]} continue

        incr statements
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            lappend failures "$name is of an unknown master $master_name"
            set connections ""
            continue
        }
        set pins {}
        foreach {- pin net} [regexp -all -inline {\.\\?([^\s(]+) ?\(([^)]*)\)} $connections] {
            dict set pins $pin [string trim $net]
        }
        set connections ""
        dict for {pin net} $pins {
            if {[$master findMTerm $pin] eq "NULL" && [$master findMTerm "$pin\[0\]"] eq "NULL"} {
                lappend failures "$name connects $pin, which $master_name lacks"
            }
        }
        set missing {}
        foreach term [$master getMTerms] {
            set type [$term getSigType]
            if {$type ni {POWER GROUND}} continue
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {![dict exists $pins [$term getName]] || [dict get $pins [$term getName]] ne $expected} {
                lappend missing [$term getName]
            }
        }
        if {[llength $missing]} {
            lappend failures "$name leaves [join $missing ,] off its supply"
        } else {
            incr supplied
        }
    }
    puts "FIGURE view_physical_supplied_instances $supplied"
    if {$statements != $instances} {
        lappend failures "$statements instance statements read, $instances linked"
    }
}

finish
