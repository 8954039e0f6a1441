set_thread_count $::env(THREADS)
set top $::env(TOP)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)

# DESIGN
# One corner in each session, as sign-off times them.
read_db $::env(STAGE_IN)
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_spef $::env(REPORT_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
set ::MODE $mode
read_sdc $::env(SDC)

# SUMMARY
set report [open $::env(REPORT_OUT) w]
puts $report "$top, mode $mode, corner $corner, parasitics from [file tail $::env(REPORT_SPEF)]"
puts $report ""
puts $report [format "%-8s %-6s %-8s %18s %12s %18s" check mode corner "worst slack (ns)" "TNS (ns)" "failing endpoints"]
foreach {check side} {setup max hold min} {
    puts $report [format "%-8s %-6s %-8s %18.3f %12.3f %18d" $check $mode $corner [worst_slack -$side] \
        [total_negative_slack -$side] [sta::endpoint_violation_count $side]]
}

# WORST PATHS
# The ten worst endpoints over every path group, one path each.
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack]
    with_output_to_variable paths { sta::report_path_ends [lrange $ends 0 9] }
    puts $report ""
    puts $report "Ten worst $check paths"
    puts $report $paths
}
close $report
