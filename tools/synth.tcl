set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# LIBRARIES
# The standard cells come first, since the first Liberty file sets the units.
set_thread_count $::env(THREADS)
read_liberty $::env(STDCELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef -library $lef
}

# Scan flops are swapped in after the floorplan, and delay cells belong to hold repair.
set_dont_use [list sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* \
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS
# Every register of the RTL keeps its flop and its polarity, so the sign-off RTL comparison can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# The threshold module keeps its border and its cells their path, so that the floorplan can fence it for
# the ECO and the ECO can find its logic by name.
set_keep_hierarchy mbrec_dbk_threshold

# READ
set parameters [concat {*}[lmap parameter $::env(PARAMETERS) { list -parameter $parameter }]]
read_rtl -top $top -language 1800-2017 {*}$parameters {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SDC)
# Every clock gate of the RTL stays, also one whose enable turns out constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# SYNTHESIZE
synthesize -stages $out_dir/stages

# NETLIST
write_netlist -flat -paths $::env(NETLIST)

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_checks -unconstrained -path_count 1 > $out_dir/unconstrained.rpt

# Counts for the floorplan and the run records. Buffers and tie cells are counted apart, because placement
# rebuilds the buffer trees and the specification's cell estimate is of logic.
set counts [dict create cells 0 buffers 0 inverters 0 ties 0 flops 0 clock_gates 0 macros 0]
set areas [dict create cells 0.0 buffers 0.0 macros 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
        dict set areas buffers [expr {[dict get $areas buffers] + $area}]
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    }
    if {[string match sg13g2_tie* $master]} { dict incr counts ties }
    if {[string match sg13g2_dfr* $master]} { dict incr counts flops }
    if {[string match sg13g2_slgcp* $master]} { dict incr counts clock_gates }
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]

set summary [open $out_dir/summary.rpt w]
puts $summary "cells [dict get $counts cells]"
puts $summary "logic_cells $logic"
puts $summary "buffers [dict get $counts buffers]"
puts $summary "inverters [dict get $counts inverters]"
puts $summary "ties [dict get $counts ties]"
puts $summary "flops [dict get $counts flops]"
puts $summary "clock_gates [dict get $counts clock_gates]"
puts $summary "macros [dict get $counts macros]"
puts $summary [format "cell_area_um2 %.1f" [dict get $areas cells]]
puts $summary [format "buffer_area_um2 %.1f" [dict get $areas buffers]]
puts $summary [format "macro_area_um2 %.1f" [dict get $areas macros]]
puts $summary [format "setup_wns_ns %.3f" [worst_slack -max]]
close $summary
