# Arguments: view name, folder of the run logs, then the runs. Each run's log is FOLDER/RUN.log.
set view [lindex $argv 0]
set folder [lindex $argv 1]
set runs [lrange $argv 2 end]
set report_limit 10
set faults {}
set names {pictures words writes entries releases node_entries node_releases}

proc fault {message} {
    global faults report_limit
    if {[llength $faults] < $report_limit} {
        puts "internal rules: $message"
    }
    lappend faults $message
}

foreach name $names {
    set total($name) 0
}
if {[llength $runs] == 0} {
    fault "no run given"
}

# RUNS
foreach run $runs {
    set log [file join $folder $run.log]
    if {![file readable $log]} {
        fault "run $run left no log"
        continue
    }
    set channel [open $log]
    set text [read $channel]
    close $channel

    set status ""
    set bench 0
    set result ""
    array unset figure
    foreach line [split $text "\n"] {
        if {[regexp {^exit ([0-9]+)$} $line -> code]} {
            set status $code
        } elseif {[string match "BENCH PASS*" $line]} {
            set bench 1
        } elseif {[regexp {^CHECK internal_rules_run (PASS|FAIL) \(([A-Za-z0-9_]+)} $line -> verdict test]} {
            set result $verdict
            set result_line $line
            if {$test ne $run} {
                fault "log $log holds run $test, not $run"
            }
        } elseif {[regexp {^FIGURE internal_rules_([a-z_]+) ([0-9]+)$} $line -> name value]
                  && $name in $names} {
            set figure($name) $value
        } elseif {[string match "FIGURE internal_rules*" $line] || [string match "CHECK internal_rules*" $line]} {
            fault "unparsed line in $log: $line"
        }
    }

    if {$status ne "0"} {
        fault "run $run ended with exit [expr {$status eq {} ? {unknown} : $status}]"
    }
    if {!$bench} {
        fault "run $run has no BENCH PASS"
    }
    if {$result eq ""} {
        fault "run $run has no result line"
    } elseif {$result ne "PASS"} {
        fault "run $run: [string range $result_line 6 end]"
    }
    set counts {}
    foreach name $names {
        set label [string map {_ { }} $name]
        if {[info exists figure($name)]} {
            incr total($name) $figure($name)
            lappend counts "$figure($name) $label"
        } else {
            fault "run $run has no $label figure"
            lappend counts "no $label"
        }
    }
    puts "internal rules: $view $run, [join $counts {, }], [expr {$result eq {PASS} ? {passed} : {failed}}]"
}

# RESULT
foreach name $names {
    puts "FIGURE internal_rules_${name}_$view $total($name)"
    if {$total($name) == 0} {
        fault "no [string map {_ { }} $name] judged over all runs"
    }
}
if {[llength $faults] == 0} {
    puts "CHECK internal_rules PASS ($view, [llength $runs] runs, $total(pictures) pictures,\
        ring reset entries and releases judged: $total(entries) and $total(releases) in the core half,\
        $total(node_entries) and $total(node_releases) in the node)"
} else {
    set count [llength $faults]
    puts "CHECK internal_rules FAIL ($view, $count fault[expr {$count == 1 ? {} : {s}}], the first:\
        [lindex $faults 0])"
    exit 1
}
