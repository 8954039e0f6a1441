set ::both_corners 1
set ::clock_tree_built 1
source flow/load.tcl
set reports $::env(REPORT_DIR)

# TIMING ON THE ROUTES
extract_routes $reports/eco_before
set setup [worst_slack -corner slow -max]
set hold [tcl::mathfunc::min [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
    [sta::max_fanout_violation_count]}]
puts [format "eco: setup %.3f ns at slow, hold %.3f ns, %d slew, load or fanout violations, before" \
    $setup $hold $electrical]

# PORT BUFFERS
# Repairs can hang loads straight on an input port beside its buffer, and every input must meet a
# buffer first.
set block [ord::get_db_block]
set unbuffered {}
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || [$term getNet] eq "NULL"} continue
    set loads [[$term getNet] getITerms]
    if {[llength $loads] <= 1} continue
    set pins {}
    foreach load $loads {
        if {![regexp {^sg13g2_buf_} [[[$load getInst] getMaster] getName]]} {
            lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
    }
    if {[llength $pins]} {
        dict set unbuffered [$term getName] $pins
    }
}

# REPAIR
# Only failing ends are repaired, so a clean route stays as it is, and only the nets that the repair
# touches are routed again. Setup is taken to a small margin, which covers the difference between this
# extraction and sign-off's.
if {$setup < $::eco_setup_margin || $hold < 0 || $electrical || [dict size $unbuffered]} {
    remove_fillers
    global_route -start_incremental
    dict for {port pins} $unbuffered {
        puts "eco: [llength $pins] loads of $port get a buffer"
        insert_buffer -buffer_cell $::port_buffer -load_pins $pins
    }
    if {$electrical} {
        repair_design
    }
    if {$setup < $::eco_setup_margin} {
        repair_timing -setup -setup_margin $::eco_setup_margin
    }
    # Hold that meets stays as it is. A margin here buys hundreds of delay cells for ends that already
    # pass on the extracted routes.
    if {$hold < 0} {
        repair_timing -hold
    }
    detailed_placement
    global_route -end_incremental
    lassign [split $::signal_layers -] bottom top
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
    filler_placement $::fill_cells
    global_connect
    check_placement
    extract_routes $reports/eco_after
}

# REPORTS
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
        > $reports/final_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
        > $reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
source flow/summary.tcl
stage_summary final

write_db $::env(STAGE_OUT)
