# ============================================================================
# flat_timing_extract.tcl
# Parasitics of one level from its final DEF
# ============================================================================

# Used only where the layout flow has left no SPEF for the level.

foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_RULES} {
    foreach path $::env($name) {
        if {![file readable $path]} {
            puts stderr "ERROR $name: $path cannot be read"
            exit 2
        }
    }
}

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The kit has one set of rules, so the slow, typical and fast corners
# read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
