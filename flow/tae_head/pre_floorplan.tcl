# ============================================================================
# pre_floorplan.tcl
# Cell bars, scan enable and die size
# ============================================================================

# The stock floorplan step repairs timing before it bars any cell, which
# moved most flops to RVT. Bar them here first.
set_dont_use $::env(DONT_USE_CELLS)

# The layout leaves scan_en free, so that repairs also see its paths in
# shift. Sign-off's modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

source $::env(HEAD_FLOW)/floorplan_size.tcl
