# ============================================================================
# post_global_place.tcl
# Scan chains of the top group
# ============================================================================

source $::env(COMMON_FLOW)/scan_stitch.tcl
