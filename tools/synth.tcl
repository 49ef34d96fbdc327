# ============================================================================
# synth.tcl
# Synthesis of the partition or the top
# ============================================================================

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the units, and its Vt gives the flops and clock gates.
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set rtl_options [list -top $::env(SYNTH_TOP)]
foreach module $blackboxes {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)

# Registers pair by name with the RTL, and none is merged or inverted, so
# that equivalence and sign-off can follow every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also those that are always enabled.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set synth_options {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
    lappend synth_options -stages $::env(SYNTH_STAGES)
}
synthesize {*}$synth_options

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $::env(SYNTH_NETLIST)

set reports $::env(SYNTH_REPORTS)
report_results         > $reports/synth_results.txt
report_cell_usage      > $reports/synth_cells.txt
report_estimate        > $reports/synth_estimate.txt
report_checks          > $reports/synth_checks.txt
