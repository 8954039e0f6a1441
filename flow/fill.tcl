set ::both_corners 1
set ::clock_tree_built 1
source flow/load.tcl

# FILL
# Plain fill cells only. They carry nothing but the rails, so they go in after routing, and decap cells
# stay out because they break the kit's Metal1 rules.
filler_placement $::fill_cells
global_connect
check_placement

write_db $::env(STAGE_OUT)
