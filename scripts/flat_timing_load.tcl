# ============================================================================
# flat_timing_load.tcl
# Flat engine session: netlists, parasitics and constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# A missing or unreadable file stops the session with exit code 2.
proc flat_input {name} {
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

set flat_libs         [flat_input FLAT_LIBS]
set flat_top_netlist  [flat_input FLAT_TOP_NETLIST]
set flat_top_spef     [flat_input FLAT_TOP_SPEF]
set flat_head_netlist [flat_input FLAT_HEAD_NETLIST]
set flat_head_spef    [flat_input FLAT_HEAD_SPEF]
set flat_sdc          [flat_input FLAT_SDC]
set flat_mode         $::env(FLAT_MODE)
set flat_corner       $::env(FLAT_CORNER)

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# Timer settings from the tool's make include
if {[info exists ::env(FLAT_TIMER_TCL)]} {
    eval $::env(FLAT_TIMER_TCL)
}

foreach lib $flat_libs {
    read_liberty $lib
}

read_verilog $flat_top_netlist
read_verilog $flat_head_netlist
link_design tae_top

# A cell that is in no library becomes an empty box at link time and
# is refused here.
set masters {}
foreach cell [get_cells -hierarchical *] {
    dict set masters [get_property $cell ref_name] 1
}
foreach master [dict keys $masters] {
    if {$master ne "tae_head" && ![llength [get_lib_cells -quiet */$master]]} {
        puts stderr "ERROR $master is in no library"
        exit 2
    }
}

set flat_heads [lsort [lmap cell [get_cells -filter "ref_name == tae_head" *] { get_full_name $cell }]]
if {[llength $flat_heads] != 4} {
    puts stderr "ERROR the top holds [llength $flat_heads] tae_head instances, not four"
    exit 2
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The partition's extraction is read once for each instance.
read_spef $flat_top_spef
foreach head $flat_heads {
    read_spef -path $head $flat_head_spef
}

# Only outputs that drive nothing, and have no wire, may stay
# unannotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set flat_unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || [llength [get_pins -of_objects $net]] == 1} continue
    }
    lappend flat_unannotated $name
}
if {[llength $flat_unannotated]} {
    puts stderr "ERROR [llength $flat_unannotated] drivers lack parasitics, first [lrange $flat_unannotated 0 4]"
    exit 2
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets take their reference pins from the built trees.
set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
