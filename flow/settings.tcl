# FLOORPLAN
set ::core_utilization 0.52            ;# cells and macros over the die, from the first synthesis
set ::core_aspect 1.6                  ;# width over height, long edge north
set ::site CoreSite
set ::core_inset_rows 1                ;# core inside the die, south and north
set ::core_inset_sites 15              ;# core inside the die, west and east

# MACROS
set ::macro_halo 10.0
set ::macro_back_to_back 20.0          ;# between macros with no pins on the facing edges
set ::channel_width 100.0              ;# between the pin edges across channels A and B

# Rows from the south edge up. Each entry: instance name, column, edge that holds the pins.
set ::macro_rows {
    R5 {{u_line_c1 west north} {u_line_y2 east north}}
    R4 {{u_line_c0 west south} {u_line_y1 east south}}
    R3 {{u_above_c west north} {u_line_y0 east north}}
    R2 {{u_above_y west south} {u_work east south}}
    R1 {{u_win0 west north} {u_win1 east north}}
}
set ::macro_masters {RM_IHPSG13_1P_*}

# PINS
set ::pin_order_file flow/pin_order.txt
set ::north_pin_layer Metal4
set ::west_pin_layer Metal3
# Share of each north-edge part over which its pins are spread, the rest kept as a margin at both ends.
set ::pin_spread 0.8

# POWER GRID
set ::rail_width 0.44
set ::top_stripe_width 2.2
set ::top_stripe_pitch 75.6
set ::top_stripe_offset 13.6
set ::macro_stripe_width 1.2
# Metal5 stripes over each macro, VDD first, from the macro's south edge. The macros' VDD! pins cover the
# lowest 38.8 um as drawn and VDDARRAY! the rest above 45.5 um, so a VDD stripe must cross each part.
set ::macro_stripes {
    RM_IHPSG13_1P_256x64_c2_bm_bist {pitch 60.0 offset 22.0}
    RM_IHPSG13_1P_64x64_c2_bm_bist  {pitch 35.0 offset 20.0}
}

# ROUTING
set ::signal_layers Metal1-Metal5      ;# Metal1 also holds the rails and the cells' pins

# SCAN
set ::scan_swap {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set ::scan_enable_port scan_en
set ::scan_chains_core 8               ;# on clk, scan_in[0..7]
set ::scan_chain_ring 8                ;# the one chain on ring_clk
set ::synchronizer_first_stages {*_sync.stage1*}

# PLACEMENT
set ::place_density 0.60
# Percent of each slew limit that design repair keeps in hand. The ECO's incremental route lengthened a
# base net that stood at 2.29 of its 2.51 ns limit past it, and took setup to -0.091 ns (r10).
set ::slew_margin 20
set ::eco_density_max 0.60
# ECO reserves: cells that the base revision keeps in a fence at this density, and where the fence lies.
set ::eco_fence_density 0.50
set ::eco_fences {
    threshold   {cells {u_threshold.*} place channel_b_east}
    param_input {cells {*u_seq*param_data_q*} place north_param}
}
set ::threshold_index_registers {*threshold*index_*}
set ::clock_gate_masters {sg13g2_slgcp*}
set ::gate_keepout 60.0                ;# clock gates stay this far from the threshold fence
set ::eco_clock_slots_min 12           ;# free pins on ungated leaves within that reach, for the ECO's flops
set ::eco_leaf_drive 4                 ;# least drive of those leaves' buffers, so that they can take the flops
set ::threshold_slack_min 2.5          ;# kept for the ECO's add and clip
set ::timing_target_wns -0.37          ;# about 5% of the period, at placement

# CLOCK TREE
set ::clock_fanout_max 8               ;# the kit's Liberty limit, which binds clock nets too
set ::clock_cluster_diameter 60.0
set ::clock_skew_max 0.15              ;# between registers, at the slow corner
# Slew aimed at on register clock pins, at the slow corner. The tree builder's own aim from the libraries is
# 83.6 ps, and it took the tree to 22 levels and 2.84 ns of insertion, with 36% of the block's power in the
# clock (r14). 120 ps is about 80 ps at the typical corner, against the sign-off limit of 150 ps there.
set ::clock_slew_aim 0.12
set ::macro_clock_advance 0.5          ;# macros ahead of the registers of their wrappers
set ::hold_margin 0.1                  ;# into the macros, whose hold the fast corner sets

# GLOBAL ROUTE
# Capacity held back on each layer. Metal1 and Metal2 carry the pin access and are kept light. The
# horizontal layers give nearly all their tracks, because the east mouths of the channels need them.
set ::route_adjustments {Metal1 0.3 Metal2 0.5 Metal3 0.1 Metal4 0.15 Metal5 0.05}
set ::clock_layers Metal3-Metal5

# ROUTING AND FINISH
set ::corner_capacitance {slow 1.12 fast 0.88}   ;# routed capacitance against the nominal extraction
set ::antenna_margin 10                ;# percent under the allowed ratios, on a repair
set ::fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set ::port_buffer sg13g2_buf_4
set ::eco_setup_margin 0.15            ;# sign-off read setup 0.05 ns under the flow in r06
