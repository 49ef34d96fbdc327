# ============================================================================
# handoff_sdc_load.tcl
# Final layout of one level at the slow and fast corners
# ============================================================================

# A missing or unreadable input stops the session with exit code 2.
proc handoff_input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "ERROR $name is not set"
        exit 2
    }
    foreach path $::env($name) {
        if {![file readable $path]} {
            puts stderr "ERROR $name: $path cannot be read"
            exit 2
        }
    }
    return $::env($name)
}

set handoff_corners {slow fast}
set handoff_odb  [handoff_input SDC_ODB]
set handoff_spef [handoff_input SDC_SPEF]
set handoff_libs [dict create slow [handoff_input SDC_SLOW_LIBS] fast [handoff_input SDC_FAST_LIBS]]

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------

if {[info exists ::env(FLAT_TIMER_TCL)]} {
    eval $::env(FLAT_TIMER_TCL)
}

define_corners {*}$handoff_corners
foreach corner $handoff_corners {
    foreach lib [dict get $handoff_libs $corner] {
        read_liberty -corner $corner $lib
    }
}

read_db $handoff_odb

# The kit has one set of extraction rules, so both corners read the same
# file.
foreach corner $handoff_corners {
    read_spef -corner $corner $handoff_spef
}

# ----------------------------------------------------------------------------
# Slack figures
# ----------------------------------------------------------------------------

# {name slack} in ps for every corner: the worst setup and hold slack of
# the whole level, of the paths from its inputs, of the paths to its
# outputs and of each clock's endpoints. INF stands for no path.
proc slack_figures {} {
    set figures {}
    set inputs  [all_inputs -no_clocks]
    set outputs [all_outputs]
    foreach corner $::handoff_corners {
        foreach side {max min} check {setup hold} {
            dict set figures "$corner $check all" [worst_slack -$side -scene $corner]
            dict set figures "$corner $check tns" [total_negative_slack -$side -scene $corner]
            foreach {label selection} [list inputs [list -from $inputs] outputs [list -to $outputs]] {
                set paths [find_timing_paths {*}$selection -path_delay $side -scenes $corner \
                               -group_path_count 1 -sort_by_slack]
                dict set figures "$corner $check $label" \
                    [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
            }
            foreach clock [all_clocks] {
                set name [get_name $clock]
                set paths [find_timing_paths -path_group $name -path_delay $side -scenes $corner \
                               -group_path_count 1 -sort_by_slack]
                dict set figures "$corner $check clock_$name" \
                    [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
            }
        }
    }
    return $figures
}
