set view_part layout
source scripts/view_check.tcl
set corners {slow typ fast}
set def $views/$top.def
need_files $def {*}[lmap corner $corners { string cat $views/${top}_$corner.spef }]

# DEF
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_cleanly [file tail $def] {
    read_def $def
}
check_routed_design [file tail $def]

# PARASITICS
# Each corner's SPEF onto the design of the DEF, with that corner's libraries. Every driver must be
# annotated.
define_corners {*}$corners
foreach corner $corners {
    foreach lib [corner_libraries $corner] {
        read_liberty -corner $corner $lib
    }
}
foreach corner $corners {
    set spef $views/${top}_$corner.spef
    read_cleanly [file tail $spef] {
        read_spef -name $corner -corner $corner $spef
    }
    check_annotation $corner [file tail $spef] view_spef_${corner}_unannotated_drivers
}

finish
