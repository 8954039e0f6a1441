source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
# Core area is the first synthesis's cell area plus the macros' area, over the starting utilization.
set summary [open $::env(SYNTH_SUMMARY)]
set cell_area [dict get [read $summary] cell_area_um2]
close $summary

set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}

# OUTLINE
# Rows and sites round the sides up, so the utilization ends just under its target. Once the outline is
# frozen, flow/outline.tcl holds the die's sides and wins over the synthesis figures.
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $::site]] ne "NULL"} {
        set row_site $found
    }
}
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set inset_x [expr {$::core_inset_sites * $site_width}]
set inset_y [expr {$::core_inset_rows * $row_height}]
if {[file exists flow/outline.tcl]} {
    source flow/outline.tcl
} else {
    set core_area [expr {($cell_area + $macro_area) / $::core_utilization}]
    set height [expr {sqrt($core_area / $::core_aspect)}]
    set die_height [expr {ceil($height / $row_height) * $row_height}]
    set die_width [expr {ceil($::core_aspect * $height / $site_width) * $site_width}]
}
file mkdir $::env(REPORT_DIR)
set outline [open $::env(REPORT_DIR)/outline.tcl w]
puts $outline [format "# From %.0f um2 of cells and %.0f um2 of macros at a utilization of %.2f" \
    $cell_area $macro_area $::core_utilization]
puts $outline "set die_width $die_width"
puts $outline "set die_height $die_height"
close $outline

# The core stands inside the die by whole rows and sites, so that the edge rows' rails and their via
# stacks keep clear of the outline. Only the supply stripes and the signal pins reach the die edge.
set core [list $inset_x $inset_y [expr {$die_width - $inset_x}] [expr {$die_height - $inset_y}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, core inset %.2f and %.2f um, utilization %.3f" \
    $cell_area $macro_area $die_width $die_height $inset_x $inset_y \
    [expr {($cell_area + $macro_area) / (($die_width - 2 * $inset_x) * ($die_height - 2 * $inset_y))}]]

# Macros stand flush with the core's west and east edges, and the block has no ring.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $::site

# TRACKS
# Tracks on the cells' own grid: 0.48 um across a row, 0.42 um along it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $::signal_layers

write_db $::env(STAGE_OUT)
