set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set top $::env(TOP)

# DESIGN
# One corner in each session. With several loaded, every view would get the slow clock to output.
read_db $::env(STAGE_IN)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The sign-off SDC in functional mode, without the driving cells.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# MODEL
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEW_OUT)
