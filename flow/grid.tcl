source flow/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails on the rows and TopMetal1 stripes over the whole block. The stripes are the block's
# supply pins, and TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::top_stripe_width -pitch $::top_stripe_pitch \
    -offset $::top_stripe_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The macros bring their supply up on Metal4. Metal5 stripes cross those pins and meet the TopMetal1
# stripes, and are kept narrow because Metal5 is the only signal layer over a macro.
dict for {master stripes} $::macro_stripes {
    define_pdn_grid -name $master -macro -cells [list $master] -voltage_domains CORE -grid_over_boundary
    add_pdn_stripe -grid $master -layer Metal5 -width $::macro_stripe_width -starts_with POWER \
        -pitch [dict get $stripes pitch] -offset [dict get $stripes offset]
    add_pdn_connect -grid $master -layers {Metal4 Metal5}
    add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}

pdngen

# Rails and macro stripes that end on the die edge become pins too. Only the TopMetal1 stripes stay
# pins, since the chip feeds the block from above.
foreach net {VDD VSS} {
    set term [[ord::get_db_block] findBTerm $net]
    set kept {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] eq "TopMetal1"} {
                lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    foreach shape $kept {
        odb::dbBox_create $pin {*}$shape
    }
    $pin setPlacementStatus FIRM
}

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $::env(STAGE_OUT)
