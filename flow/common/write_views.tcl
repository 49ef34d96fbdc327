# ============================================================================
# write_views.tcl
# Timing view of one corner, and the abstract
# ============================================================================

# Each corner is written in a session of its own, because with several
# loaded every view gets the slow corner's clock-to-output. The SDC is read
# without port drivers, whose delay the model would count into every arc.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

set ::clock_tree_built 1
set ::env(SDC_FOR_VIEWS) 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# The model carries the tree's own delay, and the top adds the source
# latency.
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $::env(CORNERS) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
