# ============================================================================
# post_global_place.tcl
# Scan chains of the partition
# ============================================================================

source $::env(COMMON_FLOW)/scan_stitch.tcl
