set ::both_corners 1
set ::clock_tree_built 1
source flow/load.tcl
set views $::env(VIEW_DIR)
set top $::env(TOP)
file mkdir $views

# NETLISTS
write_verilog -remove_cells $::fill_cells $views/$top.v
write_verilog -include_pwr_gnd $views/${top}_physical.v

# ABSTRACT
# The writer blocks every layer that holds a shape, TopMetal1 too. Its obstruction there is taken out
# again, because it would cover the supply stripes, which are the block's only supply pins.
write_abstract_lef -bloat_occupied_layers $views/$top.lef
set file [open $views/$top.lef]
set text [read $file]
close $file
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text range]} {
    error "views: the abstract has no obstructions"
}
lassign $range first last
regsub {\n    LAYER TopMetal1 ;\n(     RECT [^\n]*\n)+} [string range $text $first $last] "\n" obstructions
set file [open $views/$top.lef w]
puts -nonewline $file [string replace $text $first $last $obstructions]
close $file

# PARASITICS
# The nominal extraction serves the typical corner.
extract_routes $views/$top
file rename -force $views/$top.spef $views/${top}_typ.spef
