set views $::env(VIEW_DIR)
set top $::env(TOP)
set failures {}

# A part stops at once when one of its files is missing or unreadable.
proc need_files {args} {
    foreach file $args {
        if {![file readable $file] || [file size $file] == 0} {
            puts "view $::view_part: $file is missing, empty or unreadable"
            puts "CHECK view_$::view_part FAIL (missing file)"
            exit 1
        }
    }
}

source scripts/read_cleanly.tcl
set check_name view_$view_part
source scripts/layout_checks.tcl

proc read_libraries {corner} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STDCELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    foreach lib [corner_libraries $corner] {
        read_liberty $lib
    }
}

proc corner_libraries {corner} {
    switch $corner {
        slow { concat $::env(STDCELL_LIB) $::env(MACRO_LIBS) }
        typ { concat $::env(STDCELL_LIB_TYP) $::env(MACRO_LIBS_TYP) }
        fast { concat $::env(STDCELL_LIB_FAST) $::env(MACRO_LIBS_FAST) }
    }
}
