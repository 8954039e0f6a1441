source flow/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm $::scan_enable_port] getNet]

# SWAP
# Each flop becomes its scan twin under the same name, with every pin on its old net. The scan enable
# goes to scan_en, and the scan input to the flop's own output until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $::scan_swap $old_master]} continue
    set name [$inst getName]
    set scan_master [$db findMaster [dict get $::scan_swap $old_master]]

    set nets {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && ![$term isSpecial]} {
            dict set nets [[$term getMTerm] getName] [$term getNet]
        }
    }
    $inst rename $name.unswapped
    set scan [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst

    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    if {![dict exists $nets Q]} {
        set output [odb::dbNet_create $block $name.scan_q]
        [$scan findITerm Q] connect $output
        dict set nets Q $output
    }
    [$scan findITerm SCE] connect $enable
    [$scan findITerm SCD] connect [dict get $nets Q]
    incr swapped
}
puts "scan: $swapped flops swapped"

# The grid follows, so the new cells join the supply nets there.
write_db $::env(STAGE_OUT)
