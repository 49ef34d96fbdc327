# ============================================================================
# layer_rc.tcl
# Wire values of the kit, with the top's mesh layers
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid's drop
# analysis (PSM-0021). These are the sheet values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
