# ============================================================================
# write_netlist.tcl
# Logic netlist of a layout, without physical cells
# ============================================================================

read_db $::env(NETLIST_ODB)

# Taps, fillers and decaps carry no logic and have no timing view.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
