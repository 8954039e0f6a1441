set_thread_count $::env(THREADS)
set mode $::env(VIEW_MODE)

# DESIGN
# Both corners, each with its extracted parasitics, so that every port budget is written against the
# register nearest the mean clock arrival at both.
read_db $::env(STAGE_IN)
define_corners slow fast
foreach lib [concat $::env(STDCELL_LIB) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(STDCELL_LIB_FAST) $::env(MACRO_LIBS_FAST)] {
    read_liberty -corner fast $lib
}
read_spef -corner slow $::env(VIEW_SPEF_SLOW)
read_spef -corner fast $::env(VIEW_SPEF_FAST)

# CONSTRAINTS
# The sign-off SDC alone, without the flow's own bounds from flow/load.tcl. A query that matches nothing
# is only a warning to the reader, so any warning stops the view here.
set ::clock_tree_built 1
set ::MODE $mode
with_output_to_variable messages { read_sdc $::env(SDC) }
puts $messages
if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
    error "views: the $mode constraints did not read cleanly: $line"
}

# The writer gives each port budget as a plain delay against the reference pin that the budget
# procedures chose, so the file stands alone.
write_sdc -no_timestamp $::env(SDC_OUT)

# The writer names the slow library in each driving cell, which a reader at another corner lacks. The
# name is taken out, as the sign-off SDC leaves it out, so that the cell is found in the loaded library.
set file [open $::env(SDC_OUT)]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
set file [open $::env(SDC_OUT) w]
puts -nonewline $file $text
close $file
