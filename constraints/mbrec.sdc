# MODE
# MODE is func (scan_mode and scan_en low, the default) or scan (shift, both high).
set mode func
if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
if {$mode ni {func scan}} {
    error "constraints: unknown mode $mode"
}

# CLOCKS
set core_period [expr {$mode eq "func" ? 7.299 : 20.0}]
set ring_period 20.0

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# CASE ANALYSIS
if {$mode eq "func"} {
    # Functional mode: scan muxes select functional data, clock gates follow their enables and the
    # resets come through their synchronizers.
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift: every scan flop takes its scan input, clock gates are held open, the wrappers keep the
    # macros disabled and the resets come straight from the ports.
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The timing views are written with VIEW_SDC set and without the driving cells, because a model writer can
# count the clock port's driver into every arc. The chip's own drivers take their place.
if {![info exists ::env(VIEW_SDC)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# PORT DELAYS
# Budgets count from the mean clock arrival at the registers, which sign-off's procedures find once the
# tree is built. In shift the tester takes half the period on every port.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
if {$mode eq "func"} {
    set budgets {decoder 2.9 request 3.3 data 4.0 pixel 3.65 ring 9.0}
} else {
    set budgets [list decoder [expr {0.5 * $core_period}] request [expr {0.5 * $core_period}] \
        data [expr {0.5 * $core_period}] pixel [expr {0.5 * $core_period}] ring [expr {0.5 * $ring_period}]]
}

# Coefficients and parameters, from the adjacent entropy decoder
set decoder_inputs [get_ports {coef_valid coef_data[*] param_valid param_data[*]}]
set decoder_outputs [get_ports {coef_ready param_ready}]
set_input_delay {*}$core_outside -max [dict get $budgets decoder] $decoder_inputs
set_input_delay {*}$core_outside -min 0.0 $decoder_inputs
set_output_delay {*}$core_outside -max [dict get $budgets decoder] $decoder_outputs
set_output_delay {*}$core_outside -min 0.0 $decoder_outputs

# Reference request
set_input_delay {*}$core_outside -max [dict get $budgets request] [get_ports refreq_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports refreq_ready]
set_output_delay {*}$core_outside -max [dict get $budgets request] [get_ports {refreq_valid refreq_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {refreq_valid refreq_data[*]}]

# Reference data, from the distant frame-store arbiter
set_input_delay {*}$core_outside -max [dict get $budgets data] [get_ports {refrd_valid refrd_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {refrd_valid refrd_data[*]}]
set_output_delay {*}$core_outside -max [dict get $budgets data] [get_ports refrd_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports refrd_ready]

# Pixel output
set_input_delay {*}$core_outside -max [dict get $budgets pixel] [get_ports pix_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports pix_ready]
set_output_delay {*}$core_outside -max [dict get $budgets pixel] [get_ports {pix_valid pix_data[*] pix_addr[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {pix_valid pix_data[*] pix_addr[*]}]

# Register ring, on ring_clk
set_input_delay {*}$ring_outside -max [dict get $budgets ring] [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max [dict get $budgets ring] [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Test ports, half of their own clock's period in both modes
set core_test_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]

# CROSSINGS
# clk and ring_clk are asynchronous in both modes, and no scan chain crosses between them. Configuration
# and status cross as held words under a toggle handshake, so the words only need to settle within one
# core period, and hold is meaningless.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound for the way back from the ring node into the core.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# RESETS
# rst_n is asserted asynchronously and released through a synchronizer. In func ring_rst_n only reaches the
# first stages of two synchronizers without a clear, one on ring_clk for the node and one on clk for the core
# half, so the ring reset nets start at clock edges and are timed like data. scan_mode bypasses all three so
# that the ports reach every flop in shift and capture. The zero input delays only anchor the bounds below.
# For rst_n and for ring_rst_n in scan they stand in for recovery, and in func the ring_rst_n bound keeps
# the port's arrival at the two first stages within one ring period. Removal has no meaning for them.
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
# rst_n is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is bounded to one ring period.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
