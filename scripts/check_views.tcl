source flow/settings.tcl
set views $::env(VIEW_DIR)
set top $::env(TOP)
set corner $::env(VIEW_CORNER)
set failures {}

foreach file [list $views/$top.lef $views/${top}_$corner.lib $views/${top}_func.sdc] {
    if {![file readable $file]} {
        puts "view abstract_$corner: $file is missing or unreadable"
        puts "CHECK view_abstract_$corner FAIL (missing file)"
        exit 1
    }
}

# ABSTRACT
read_lef $::env(TECH_LEF)
read_lef $views/$top.lef
set master [[ord::get_db] findMaster $top]
set lef_pins {}
set supply_layers {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                dict set supply_layers [$term getName] [[$box getTechLayer] getName] 1
            }
        }
    } else {
        dict set lef_pins [$term getName] [string tolower [$term getIoType]]
    }
}
puts "FIGURE view_lef_signal_pins [dict size $lef_pins]"
foreach net {VDD VSS} {
    if {![dict exists $supply_layers $net] || [dict keys [dict get $supply_layers $net]] ne "TopMetal1"} {
        lappend failures "supply pin $net is not on TopMetal1 alone"
    }
}

# Obstructions on every signal layer and on nothing else
lassign [split $::signal_layers -] bottom top_layer
set tech [ord::get_db_tech]
set expected {}
for {set level [[$tech findLayer $bottom] getRoutingLevel]} {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} \
    {incr level} {
    lappend expected [[$tech findRoutingLayer $level] getName]
}
set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
puts "FIGURE view_obstruction_layers [join $blocked ,]"
if {$blocked ne [lsort $expected]} {
    lappend failures "obstructions on $blocked, not on $expected"
}

# LIBERTY
read_liberty $views/${top}_$corner.lib
set lib_pins {}
foreach pin [get_lib_pins ${top}_$corner/$top/*] {
    if {![$pin is_bus]} {
        dict set lib_pins [get_name $pin] [get_property $pin direction]
    }
}
puts "FIGURE view_liberty_pins_$corner [dict size $lib_pins]"
dict for {name direction} $lef_pins {
    if {![dict exists $lib_pins $name]} {
        lappend failures "$name is missing from the Liberty"
    } elseif {[dict get $lib_pins $name] ne $direction} {
        lappend failures "$name is $direction in the LEF and [dict get $lib_pins $name] in the Liberty"
    }
}
dict for {name direction} $lib_pins {
    if {![dict exists $lef_pins $name]} {
        lappend failures "$name is missing from the LEF"
    }
}

# TIMING
# One instance of the block in a top of its own, with the block's clocks and every other port at zero
# delay against each of them. The clocks are asynchronous, so each port is timed against its own.
set widths {}
dict for {name direction} $lef_pins {
    regexp {^([^\[]+)(\[(\d+)\])?$} $name -> bus - bit
    set width [expr {$bit eq "" ? 0 : $bit + 1}]
    if {![dict exists $widths $bus] || [dict get $widths $bus] < $width} {
        dict set widths $bus $width
    }
    dict set directions $bus $direction
}
set wrapper $::env(VIEW_WORK)/view_top_$corner.v
set file [open $wrapper w]
puts $file "module view_top ([join [dict keys $widths] {, }]);"
dict for {bus width} $widths {
    puts $file "  [dict get $directions $bus] [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$bus;"
}
puts $file "  $top u_block ([join [lmap bus [dict keys $widths] { string cat . $bus ( $bus ) }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design view_top

set file [open $views/${top}_func.sdc]
foreach line [split [read $file] "\n"] {
    if {[string match "create_clock *" $line]} {
        eval $line
    }
}
close $file
foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
set_clock_groups -asynchronous {*}[concat {*}[lmap clock [all_clocks] { list -group [get_name $clock] }]]
puts [format "FIGURE view_setup_slack_%s_ns %.3f" $corner [worst_slack -max]]
puts [format "FIGURE view_hold_slack_%s_ns %.3f" $corner [worst_slack -min]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# RESULT
foreach failure $failures {
    puts "view abstract_$corner: $failure"
}
if {[llength $failures]} {
    puts "CHECK view_abstract_$corner FAIL ([llength $failures] faults)"
    exit 1
}
puts "CHECK view_abstract_$corner PASS"
