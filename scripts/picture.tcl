read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]

# UNITS OF THE CELLS
# The netlist is flat, and only flops, ties and clock gates keep their unit in their name. Every other
# cell takes the unit of the nearest named cell, searched breadth first over the signal nets. Clock
# nets and nets of more than 40 pins are not followed, so that resets and scan enables join no units
# and the clock tree stays without one.
set macros {}
set queue {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK"} {
        lappend macros $inst
    } elseif {$type eq "CORE" && [regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit]} {
        set unit_of($inst) $unit
        lappend queue $inst
    }
}

for {set head 0} {$head < [llength $queue]} {incr head} {
    set inst [lindex $queue $head]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
            continue
        }
        foreach pin [$net getITerms] {
            set other [$pin getInst]
            if {![info exists unit_of($other)] && [[$other getMaster] getType] eq "CORE"} {
                set unit_of($other) $unit_of($inst)
                lappend queue $other
            }
        }
    }
}

# COLOURS
# Highlight group and colour of each unit, in the order of the legend. The GUI gives each group a
# fixed colour, so the legend repeats it here. Neighbouring units get contrasting colours.
set unit_colours {
    u_fetch      {1  "#ffff00"}
    u_interp     {2  "#00ffff"}
    u_itx        {4  "#ff0000"}
    u_intra      {3  "#ff00ff"}
    u_recon      {12 "#ffc0cb"}
    u_dbk        {0  "#00ff00"}
    u_threshold  {8  "#ffa500"}
    u_out        {6  "#800080"}
    u_seq        {7  "#0000ff"}
    u_ring       {10 "#bfff00"}
    u_reset_sync {13 "#8b4513"}
}
foreach {inst unit} [array get unit_of] {
    if {![dict exists $unit_colours $unit]} {
        error "picture: [$inst getName] belongs to $unit, which has no colour"
    }
    set found($unit) 1
}
foreach unit [dict keys $unit_colours] {
    if {![info exists found($unit)]} {
        error "picture: no cell belongs to $unit"
    }
}

# DRAWING
# Labels grow more slowly than the picture, and the legend right of the die is as wide as its text.
proc save_picture {path width} {
    global block macros unit_colours

    set die [$block getDieArea]
    set left [ord::dbu_to_microns [$die xMin]]
    set bottom [ord::dbu_to_microns [$die yMin]]
    set right [ord::dbu_to_microns [$die xMax]]
    set top [ord::dbu_to_microns [$die yMax]]
    set margin [expr {0.02 * ($right - $left)}]
    set text_size [expr {round(8 + $width / 160.0)}]
    gui::clear_labels

    foreach inst $macros {
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set wrapper [lindex [split [$inst getName] .] end-1]
        add_label -position [list $x $y] -anchor center -color white -size $text_size $wrapper
    }

    set x [expr {$right + 1.5 * $margin}]
    set step [expr {($top - $bottom) / ([dict size $unit_colours] + 2)}]
    set y [expr {$top - $step}]
    foreach {unit colour} $unit_colours {
        add_label -position [list $x $y] -anchor "left center" -color [lindex $colour 1] -size $text_size $unit
        set y [expr {$y - $step}]
    }
    add_label -position [list $x $y] -anchor "left center" -color gray -size $text_size "clock tree"

    set legend_pixels [expr {12 * $text_size}]
    set microns_per_pixel [expr {($right - $left + 2 * $margin) / ($width - $legend_pixels)}]
    save_image -width $width -area [list [expr {$left - $margin}] [expr {$bottom - $margin}] \
        [expr {$right + $margin + $legend_pixels * $microns_per_pixel}] [expr {$top + $margin}]] $path
}

# The display controls and highlights exist only while the GUI runs, so the pictures are drawn in a
# GUI that closes when they are saved. Wires, the supply grid, blockages and filler cells are left out.
proc draw_pictures {} {
    global unit_of unit_colours

    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Blockages/*" visible false

    foreach {inst unit} [array get unit_of] {
        gui::highlight_inst [$inst getName] [lindex [dict get $unit_colours $unit] 0]
    }

    foreach {path width} $::env(PICTURES) {
        save_picture $path $width
    }
}

foreach {path width} $::env(PICTURES) {
    file delete $path
}
gui::show draw_pictures false

foreach {path width} $::env(PICTURES) {
    if {![file exists $path]} {
        error "picture: $path was not written"
    }
}
