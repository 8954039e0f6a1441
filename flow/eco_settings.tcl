# FUNCTIONAL ECO
# Registers whose next state the changed RTL alters or adds. Their logic is copied into the routed
# database, and every other cell stays where it is.
set ::eco_changed_registers {u_threshold.index_alpha* u_threshold.index_beta* u_threshold.offset_*}

# New cells join the fence of the unit whose name they carry.
set ::eco_cell_groups {u_threshold.* threshold}

# New flops take the scan chain after this register, and clock, reset and scan enable from nets that
# already feed the same pins nearby. The register goes by its RTL name, to which synthesis adds the
# flop's kind.
set ::eco_chain_after u_threshold.index_valid
set ::eco_fanout_max 8                 ;# the kit's Liberty limit
set ::eco_search_radius 80.0           ;# for the clock leaves, resets and scan enables of new flops
# Clock slew of a leaf's pins once a new flop joins it, at the slow corner on placement estimates. The tree
# aims at 120 ps there, and 160 ps is about 120 ps at the typical corner, under sign-off's limit of 150 ps.
set ::eco_clock_slew_max 0.16
set ::eco_estimate_allowance 1.0       ;# placement estimate over extraction on the index paths
