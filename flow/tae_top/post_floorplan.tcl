# ============================================================================
# post_floorplan.tcl
# Scan flops of the top group
# ============================================================================

# The layout leaves scan_en free, so that repairs also see the shift paths.
# Sign-off's modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

source $::env(COMMON_FLOW)/scan_swap.tcl
