# ============================================================================
# post_global_place.tcl
# Scan chains and spare cells of the partition
# ============================================================================

source $::env(COMMON_FLOW)/scan_stitch.tcl

# The spare cells come after the chains, which they stay out of.
source $::env(COMMON_FLOW)/spares.tcl
