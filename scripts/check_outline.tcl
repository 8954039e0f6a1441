set top $::env(TOP)
set def $::env(OUTLINE_DEF)
set lef $::env(OUTLINE_LEF)
set failures {}

foreach file [list $def $lef] {
    if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
        puts "outline: $file is missing, empty or unreadable"
        puts "CHECK outline_shapes FAIL (missing file)"
        exit 1
    }
}

source scripts/read_cleanly.tcl

# SHAPES
# Every shape goes through tally with its layer, its owner (a net, pin or cell) and its box in database
# units. Each part keeps bounds and a count per layer, and the shapes outside its frame are grouped by
# layer and owner with their reach beyond each edge and a few examples.
proc tally {part layer owner x1 y1 x2 y2} {
    global count west south east north frame outside reach examples group_layer group_owner
    set key $part,$layer
    if {[info exists count($key)]} {
        incr count($key)
        if {$x1 < $west($key)} { set west($key) $x1 }
        if {$y1 < $south($key)} { set south($key) $y1 }
        if {$x2 > $east($key)} { set east($key) $x2 }
        if {$y2 > $north($key)} { set north($key) $y2 }
    } else {
        set count($key) 1
        set west($key) $x1
        set south($key) $y1
        set east($key) $x2
        set north($key) $y2
    }
    lassign $frame($part) fx1 fy1 fx2 fy2
    if {$x1 >= $fx1 && $y1 >= $fy1 && $x2 <= $fx2 && $y2 <= $fy2} {
        return
    }
    set group $part,$layer,$owner
    set beyond [list [expr {$fx1 - $x1}] [expr {$fy1 - $y1}] [expr {$x2 - $fx2}] [expr {$y2 - $fy2}]]
    if {[info exists outside($group)]} {
        incr outside($group)
        set reach($group) [lmap old $reach($group) new $beyond { expr {max($old, $new)} }]
        if {[llength $examples($group)] < 3} {
            lappend examples($group) [list $x1 $y1 $x2 $y2]
        }
    } else {
        set outside($group) 1
        set group_layer($group) $layer
        set group_owner($group) $owner
        set reach($group) [lmap new $beyond { expr {max(0, $new)} }]
        set examples($group) [list [list $x1 $y1 $x2 $y2]]
    }
}

# A via's shapes on every layer, relative to its origin, read once for each via.
proc via_shapes {via} {
    global via_cache
    if {![info exists via_cache($via)]} {
        set via_cache($via) [lmap box [$via getBoxes] {
            list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
    }
    return $via_cache($via)
}

proc tally_via {part owner via x y} {
    foreach shape [via_shapes $via] {
        lassign $shape layer x1 y1 x2 y2
        tally $part $layer $owner [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    }
}

proc tally_box {part owner box} {
    if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
            set via [$box getBlockVia]
        }
        tally_via $part $owner $via {*}[$box getViaXY]
    } else {
        tally $part [[$box getTechLayer] getName] $owner [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

proc tally_rect {part layer owner rect} {
    tally $part $layer $owner [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc um {value} {
    format %.3f [expr {double($value) / $::units}]
}

proc um_box {box} {
    join [lmap value $box { um $value }]
}

# A part's layers, then its groups of shapes outside, the largest first
proc report_part {part label} {
    global count west south east north outside reach examples group_layer group_owner
    set read 0
    foreach key [lsort [array names count $part,*]] {
        set layer [lindex [split $key ,] 1]
        incr read $count($key)
        puts "outline $label: $layer, $count($key) shapes within\
            ([um_box [list $west($key) $south($key) $east($key) $north($key)]]) um"
    }
    set groups [lsort -command [list by_count outside] [array names outside $part,*]]
    set beyond 0
    set worst 0
    foreach group $groups {
        incr beyond $outside($group)
        set worst [tcl::mathfunc::max $worst {*}$reach($group)]
    }
    puts "FIGURE outline_${part}_shapes $read"
    puts "FIGURE outline_${part}_outside $beyond"
    puts "FIGURE outline_${part}_reach_um [um $worst]"
    foreach group [lrange $groups 0 39] {
        set layer $group_layer($group)
        set owner $group_owner($group)
        lassign [lmap value $reach($group) { um $value }] to_west to_south to_east to_north
        set boxes [join [lmap box $examples($group) { string cat ( [um_box $box] ) }]]
        puts "outline $label: $outside($group) outside on $layer, $owner, reach west $to_west south $to_south\
            east $to_east north $to_north um, e.g. $boxes"
    }
    if {[llength $groups] > 40} {
        puts "outline $label: [expr {[llength $groups] - 40}] more groups outside"
    }
    if {$read == 0} {
        lappend ::failures "$label has no shapes"
    }
    if {$beyond} {
        lappend ::failures "$beyond of $read $label shapes outside the die"
    }
}

proc by_count {name first second} {
    upvar #0 $name counts
    expr {$counts($second) - $counts($first)}
}

proc finish {} {
    foreach failure $::failures {
        puts "outline: $failure"
    }
    if {[llength $::failures]} {
        puts "CHECK outline_shapes FAIL ([join [lrange $::failures 0 2] {; }])"
        exit 1
    }
    puts "CHECK outline_shapes PASS"
    exit 0
}

# DEF
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
read_cleanly [file tail $def] {
    read_def $def
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $top} {
    lappend failures "[file tail $def] holds no design $top"
    finish
}
set die [$block getDieArea]
if {[$die dx] <= 0 || [$die dy] <= 0} {
    lappend failures "[file tail $def] has no DIEAREA"
    finish
}
set frame(def) [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
puts "FIGURE outline_die_um [um [$die dx]]x[um [$die dy]]"
puts "outline: die ([um_box $frame(def)]) um"

# Supply wires and vias, then the routes of every net, segment by segment, with each via's pads
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set undecoded 0
foreach net [$block getNets] {
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            tally_box def "net $name" $box
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                tally_via def "net $name" $via {*}[$shape getViaXY]
            } else {
                tally def [[$shape getTechLayer] getName] "net $name" \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }

    # The path iterator skips the router's patches (RECT in the DEF), and the decoder hands their offsets
    # to C++ only. They are read from the wire's own data instead, at the patch's opcode (14) and the three
    # operands (11) after it, and a patch that does not decode as an ordered rectangle fails the check.
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode != $odb::dbWireDecoder_RECT} {
            continue
        }
        set index [$decoder getJunctionId]
        set offsets [lmap step {0 1 2 3} { $wire getData [expr {$index + $step}] }]
        set codes [lmap step {0 1 2 3} { expr {[$wire getOpcode [expr {$index + $step}]] & 0x1f} }]
        lassign $offsets dx1 dy1 dx2 dy2
        if {$codes ne {14 11 11 11} || $dx1 > $dx2 || $dy1 > $dy2} {
            if {[incr undecoded] == 1} {
                puts "outline DEF: net $name has a patch that can't be decoded, opcodes $codes, data $offsets"
            }
            continue
        }
        lassign [$decoder getPoint] x y
        tally def [[$decoder getLayer] getName] "net $name" \
            [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]
    }
}

if {$undecoded} {
    lappend failures "$undecoded router patches can't be decoded"
}

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            tally_box def "pin [$bterm getName]" $box
        }
    }
}

# Cell outlines, fill and routing blockages
foreach inst [$block getInsts] {
    tally_rect def instances "[[$inst getMaster] getName] cells" [$inst getBBox]
}
foreach fill [$block getFills] {
    tally_rect def [[$fill getTechLayer] getName] fill [$fill getRect]
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    tally_rect def [[$box getTechLayer] getName] blockage $box
}
report_part def DEF

# ABSTRACT
# Read as a library beside the design. Its own frame is the SIZE rectangle, moved by ORIGIN, and the
# SIZE must be the die.
read_cleanly [file tail $lef] {
    read_lef -library $lef
}
set master NULL
foreach lib [[ord::get_db] getLibs] {
    if {[$lib getName] eq [file rootname [file tail $lef]]} {
        set master [$lib findMaster $top]
    }
}
if {$master eq "NULL"} {
    lappend failures "[file tail $lef] holds no macro $top"
    finish
}
lassign [$master getOrigin] origin_x origin_y
set frame(lef) [list [expr {-$origin_x}] [expr {-$origin_y}] \
    [expr {[$master getWidth] - $origin_x}] [expr {[$master getHeight] - $origin_y}]]
puts "FIGURE outline_lef_size_um [um [$master getWidth]]x[um [$master getHeight]]"
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend failures "SIZE [um [$master getWidth]] BY [um [$master getHeight]] is not the die"
}

foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            tally_box lef "pin [$term getName]" $box
        }
        foreach polygon [$pin getPolygonGeometry] {
            tally_rect lef [[$polygon getTechLayer] getName] "pin [$term getName]" \
                [[$polygon getPolygon] getEnclosingRect]
        }
    }
}
foreach box [$master getObstructions] {
    tally_box lef obstruction $box
}
foreach polygon [$master getPolygonObstructions] {
    tally_rect lef [[$polygon getTechLayer] getName] obstruction [[$polygon getPolygon] getEnclosingRect]
}
report_part lef LEF

finish
