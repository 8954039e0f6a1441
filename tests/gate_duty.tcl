package require json

# Arguments: design file, gate count file (+gates=N), then one log a run
lassign $argv design_file count_file
set logs [lsort -dictionary [lrange $argv 2 end]]
set report_limit 10
set faults {}

proc read_file {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

proc fault {message} {
    global faults report_limit
    if {[llength $faults] < $report_limit} {
        puts "gate duty: $message"
    }
    lappend faults $message
}

# EXPECTED RUNS AND GATES
set runs [dict get [json::json2dict [read_file $design_file]] bench plusargs]
if {![regexp {\+gates=([0-9]+)} [read_file $count_file] -> gates_expected]} {
    puts "CHECK gate_duty FAIL (no gate count in $count_file)"
    exit 1
}
if {[llength $logs] != [llength $runs]} {
    fault "[llength $logs] run logs for [llength $runs] runs in $design_file"
}

# RUNS
# Logs and runs pair up in the order of the design file.
set gates {}
foreach log $logs arguments $runs {
    if {$log eq ""} {
        continue
    }
    if {![file readable $log]} {
        fault "no log $log"
        continue
    }
    set name $log
    set passed 0
    set status ""
    set count 0
    foreach line [split [read_file $log] "\n"] {
        if {[regexp {^test (\S+):} $line -> test]} {
            set name $test
        } elseif {[regexp {^exit ([0-9]+)$} $line -> code]} {
            set status $code
        } elseif {[string match "BENCH PASS*" $line]} {
            set passed 1
        } elseif {[regexp {^GATE (\S+)\.u_duty ([0-9]+) ([0-9]+)$} $line -> gate open closed]} {
            incr count
            if {[dict exists $gates $gate]} {
                lassign [dict get $gates $gate] open_sum closed_sum
                dict set gates $gate [list [expr {$open_sum + $open}] [expr {$closed_sum + $closed}]]
            } else {
                dict set gates $gate [list $open $closed]
            }
        } elseif {[string match "GATE *" $line]} {
            fault "unparsed line in $log: $line"
        }
    }
    puts "gate duty: run $name, $count gates, [expr {$passed ? {bench passed} : {bench did not pass}}]"
    if {$name eq $log} {
        fault "$log names no test"
    } elseif {[regexp {\+test=(\S+)} $arguments -> test] && $test ne $name} {
        fault "$log holds run $name, the design file's run is $arguments"
    }
    if {$status ne "0"} {
        fault "run $name ended with exit [expr {$status eq {} ? {unknown} : $status}]"
    }
    if {!$passed} {
        fault "run $name did not pass, see $log"
    }
    if {$count != $gates_expected} {
        fault "run $name reported $count gates, the design holds $gates_expected"
    }
}

# GATES AND UNITS
set both 0
set units {}
dict for {gate counts} $gates {
    lassign $counts open closed
    set unit [lindex [split $gate .] 2]
    dict incr units $unit
    dict lappend unit_duty $unit [expr {double($open) / max(1, $open + $closed)}]
    if {$open > 0 && $closed > 0} {
        incr both
        dict incr unit_both $unit
    } else {
        fault "$gate enable never [expr {$open == 0 ? 1 : 0}] at a clk edge out of reset ($open open, $closed closed)"
    }
}
foreach unit [lsort [dict keys $units]] {
    set duty [dict get $unit_duty $unit]
    set mean [expr {[tcl::mathop::+ {*}$duty] / [llength $duty]}]
    set seen [expr {[info exists unit_both] && [dict exists $unit_both $unit] ? [dict get $unit_both $unit] : 0}]
    puts [format "gate duty: unit %s, %d gates, %d at both values, mean duty %.4f" $unit [dict get $units $unit] \
        $seen $mean]
}

puts "FIGURE gate_duty_runs [llength $logs]"
puts "FIGURE gate_duty_gates [dict size $gates]"
puts "FIGURE gate_duty_gates_both $both"
if {[dict size $gates] == 0} {
    fault "no gate reported"
} elseif {[dict size $gates] != $gates_expected} {
    fault "[dict size $gates] gates reported over all runs, the design holds $gates_expected"
}
if {[llength $faults] == 0} {
    puts "CHECK gate_duty PASS ($both of $gates_expected gates open and closed over [llength $logs] runs)"
} else {
    set count [llength $faults]
    puts "CHECK gate_duty FAIL ($count fault[expr {$count == 1 ? {} : {s}}], the first: [lindex $faults 0])"
    exit 1
}
