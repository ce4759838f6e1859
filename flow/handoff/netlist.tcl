# Netlists of the routed block: the logical one, and the physical one with
# supplies, fill, taps and decap for LVS and checks at the top

read_db $::env(HANDOFF_ODB)

# Masters without a signal pin are physical only
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
    set signals 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
}

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
