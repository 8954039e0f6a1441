set view_part package
source scripts/view_check.tcl
set names $::env(VIEW_FILES)
set manifest ${top}_manifest.md5
need_files $views/$manifest

# MANIFEST
# It lists exactly the package's files, the folder holds nothing else, and every checksum holds.
set file [open $views/$manifest]
set lines [split [string trim [read $file]] "\n"]
close $file
set header {}
set listed {}
foreach line $lines {
    if {[regexp {^# (run|commit) (.+)$} $line -> key value]} {
        puts "FIGURE view_manifest_$key $value"
        dict set header $key $value
    } elseif {[regexp {^([0-9a-f]{32})  (\S+)$} $line -> sum name]} {
        dict set listed $name $sum
    } elseif {![string match "#*" $line]} {
        lappend failures "manifest line not understood: $line"
    }
}
foreach key {run commit} {
    if {![dict exists $header $key]} {
        lappend failures "the manifest names no $key"
    }
}
puts "FIGURE view_manifest_files [dict size $listed]"
set present [lsort [glob -nocomplain -tails -directory $views *]]
foreach name $names {
    if {![dict exists $listed $name]} {
        lappend failures "$name is not in the manifest"
    }
    if {$name ni $present} {
        lappend failures "$name is missing"
    }
}
foreach name [dict keys $listed] {
    if {$name ni $names} {
        lappend failures "the manifest lists $name, which is no part of the package"
    }
}
foreach name $present {
    if {$name ni $names && $name ne $manifest} {
        lappend failures "$name is in the folder but no part of the package"
    }
}
set readable {}
foreach name [dict keys $listed] {
    if {[file readable $views/$name]} {
        lappend readable $views/$name
    }
}
if {[llength $readable]} {
    foreach line [split [exec md5sum {*}$readable] "\n"] {
        regexp {^(\S+)  (\S+)$} $line -> sum path
        if {$sum ne [dict get $listed [file tail $path]]} {
            lappend failures "[file tail $path] differs from its checksum in the manifest"
        }
    }
}

# TIMING REPORTS
# Each session's report holds its setup and hold rows and between one and ten paths of each, and the
# summary repeats every row.
set rows {}
foreach name $names {
    if {![regexp "^${top}_timing_(\\w+)_(\\w+)\\.rpt\$" $name -> mode corner]} continue
    if {![file readable $views/$name]} continue
    set file [open $views/$name]
    set text [read $file]
    close $file
    foreach check {setup hold} {
        if {![regexp -line "^$check +$mode +$corner +(\\S+) +(\\S+) +(\\d+)\$" $text row slack tns]
            || ![string is double -strict $slack] || ![string is double -strict $tns]} {
            lappend failures "$name has no $check row"
            continue
        }
        lappend rows $row
        puts "FIGURE view_${check}_slack_${mode}_${corner}_ns $slack"
    }
    set setup_start [string first "Ten worst setup paths" $text]
    set hold_start [string first "Ten worst hold paths" $text]
    if {$setup_start < 0 || $hold_start < $setup_start} {
        lappend failures "$name has no path sections"
        continue
    }
    foreach {check section} [list setup [string range $text $setup_start $hold_start] \
        hold [string range $text $hold_start end]] {
        set paths [regexp -all {slack \((MET|VIOLATED)\)} $section]
        if {$paths < 1 || $paths > 10} {
            lappend failures "$name holds $paths $check paths"
        }
    }
}
set summary ${top}_timing.rpt
if {[file readable $views/$summary]} {
    set file [open $views/$summary]
    set summary_rows [split [string trim [read $file]] "\n"]
    close $file
    foreach row $rows {
        if {$row ni $summary_rows} {
            lappend failures "$summary lacks the row: $row"
        }
    }
}

# CLOCK REPORT
set clocks ${top}_clocks.rpt
if {[file readable $views/$clocks]} {
    set file [open $views/$clocks]
    set text [read $file]
    close $file
    foreach corner {slow fast} {
        set start [string first "corner $corner\n" $text]
        if {$start < 0} {
            lappend failures "$clocks has no corner $corner"
            continue
        }
        set section [string range $text $start end]
        foreach clock {clk ring_clk} {
            if {![regexp -line "^ +$clock +(\\d+) +(\\S+) +(\\S+) +(\\S+) +(\\S+)\$" $section -> sinks low mean high skew]
                || ![string is double -strict $skew]} {
                lappend failures "$clocks has no $clock row at $corner"
                continue
            }
            puts "FIGURE view_${clock}_latency_${corner}_ns $mean"
            puts "FIGURE view_${clock}_skew_${corner}_ns $skew"
        }
    }
}

# ONE LAYOUT
# The physical netlist, the DEF and the database hold the same instances, as the other parts counted
# them.
set counts {}
foreach part {physical layout database} {
    set log $::env(VIEW_WORK)/check_$part.log
    if {[file readable $log]} {
        set file [open $log]
        regexp -line "^FIGURE view_${part}_instances (\\d+)\$" [read $file] -> count
        close $file
    }
    if {![info exists count]} {
        lappend failures "no instance count from the $part part"
        continue
    }
    dict set counts $part $count
    unset count
}
if {[llength [lsort -unique [dict values $counts]]] > 1} {
    lappend failures "instance counts differ: $counts"
}

finish
