set mode $::env(VIEW_MODE)
set view_part sdc_$mode
source scripts/view_check.tcl
set sdc $views/${top}_$mode.sdc
need_files $sdc $views/$top.v

# STAND-ALONE
# The file must not lean on the sign-off command's helpers, which the chip does not have.
set file [open $sdc]
set text [read $file]
close $file
foreach word {/opt/signoff sdc.tcl at_mean_arrival mean_clock_arrival clock_arrival} {
    if {[string first $word $text] >= 0} {
        lappend failures "names $word"
    }
}
if {[regexp -line {^\s*source\s.*$} $text line]} {
    lappend failures "sources a file: $line"
}
set held [expr {$mode eq "scan" ? 1 : 0}]
if {[string first "\nset_case_analysis $held \[get_ports {scan_mode}\]\n" $text] < 0} {
    lappend failures "scan_mode is not held at $held"
}

# READ BACK
# The fast corner's libraries alone, so that a file tied to the slow library fails here.
read_libraries fast
read_cleanly $top.v {
    read_verilog $views/$top.v
    link_design $top
}
read_cleanly [file tail $sdc] {
    read_sdc $sdc
}
set clocks [lsort [lmap clock [all_clocks] { format "%s:%.3f" [get_name $clock] [get_property $clock period] }]]
puts "FIGURE view_sdc_${mode}_clocks [join $clocks ,]"
set setup [read_cleanly "check_setup" {
    check_setup -verbose
}]
if {[string trim $setup] ne ""} {
    lappend failures "check_setup: [lindex [split [string trim $setup] "\n"] 0]"
}

finish
