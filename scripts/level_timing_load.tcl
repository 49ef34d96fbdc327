# ============================================================================
# level_timing_load.tcl
# Session of one level's layout database, at one corner, for the path class
# table: libraries, database, constraints and estimated or extracted wires
# ============================================================================

# LEVEL_LIBS     Liberty files of the corner (the partition's view too, at
#                the top)
# LEVEL_DB       layout database of a stage
# LEVEL_SDC      the level's constraints of the mode
# LEVEL_SPEF     extraction of a routed stage, or LEVEL_RCX the extraction
#                rules to extract it with; without either the wires are
#                estimated from placement, or from global routing where
#                the database holds it (LEVEL_WIRES = global_routing)
# LEVEL_CORNER   corner name for the report
# LEVEL_RC       the flow's layer resistance and capacitance script, for
#                estimated wires

proc level_input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "ERROR $name is not set"
        exit 2
    }
    foreach path $::env($name) {
        if {![file readable $path]} {
            puts stderr "ERROR $name: $path cannot be read"
            exit 2
        }
    }
    return $::env($name)
}

foreach lib [level_input LEVEL_LIBS] {
    read_liberty $lib
}
read_db [level_input LEVEL_DB]
set flat_mode   [expr {[info exists ::env(LEVEL_MODE)] ? $::env(LEVEL_MODE) : "func"}]
set flat_corner [expr {[info exists ::env(LEVEL_CORNER)] ? $::env(LEVEL_CORNER) : "slow"}]
set flat_heads  [lsort [lmap cell [get_cells -quiet -filter "ref_name == tae_head" *] { get_full_name $cell }]]

if {[info exists ::env(LEVEL_SPEF)] && $::env(LEVEL_SPEF) ne ""} {
    read_spef [level_input LEVEL_SPEF]
} elseif {[info exists ::env(LEVEL_RCX)] && $::env(LEVEL_RCX) ne ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [level_input LEVEL_RCX]
} elseif {[info exists ::env(LEVEL_WIRES)] && $::env(LEVEL_WIRES) eq "global_routing"} {
    source [level_input LEVEL_RC]
    estimate_parasitics -global_routing
} else {
    source [level_input LEVEL_RC]
    estimate_parasitics -placement
}

# The SDC is read after the wires, since its port budgets take as reference
# the register nearest the mean clock arrival with the wires in.
set ::clock_tree_built 1
read_sdc [level_input LEVEL_SDC]
set_propagated_clock [all_clocks]

