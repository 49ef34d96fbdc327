# ============================================================================
# post_global_route.tcl
# Setup and hold repair on the global routes
# ============================================================================

estimate_parasitics -global_routing

# Delay cells allowed, as after the tree
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper {*}[env_var_or_empty HOLD_REPAIR_ARGS]

global_route -start_incremental
detailed_placement
global_route -end_incremental
