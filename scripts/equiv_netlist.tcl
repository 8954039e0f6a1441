read_db $::env(STAGE_IN)

# The scan outputs are tied low in the RTL and move onto the chains in the layout, so the comparison
# leaves them out on both sides.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[string match scan_out* [$term getName]]} {
        odb::dbBTerm_destroy $term
    }
}

write_verilog $::env(NETLIST_OUT)
