# ============================================================================
# post_cts.tcl
# Port budgets on the built tree, then timing repair
# ============================================================================

# The port delays count from the registers' mean clock arrival, which
# exists only once the tree is built, so the SDC is read again here and the
# stock repair after the tree is skipped. SDC_FILE is unset in this step.
set ::clock_tree_built 1
read_sdc $::env(HEAD_SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
