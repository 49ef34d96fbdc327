# ============================================================================
# flat_timing.tcl
# Flat setup and hold of the engine, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] flat_timing_load.tcl]

set report [open $::env(FLAT_REPORT) w]

proc note {text} {
    puts $::report $text
    puts $text
}

proc ps {value} {
    format %.1f $value
}

proc clock_name {path property} {
    set clock [get_property $path $property]
    expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}
}

proc path_line {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set clocks "[clock_name $path startpoint_clock] to [clock_name $path endpoint_clock]"
    format "  %9s  %-60s -> %s (%s)" [ps [get_property $path slack]] $start $end $clocks
}

note "Flat timing, mode $flat_mode, corner $flat_corner"
note "  netlists   $flat_top_netlist, $flat_head_netlist x [llength $flat_heads]"
note "  parasitics $flat_top_spef, $flat_head_spef"
note "  SDC        $flat_sdc"

# ----------------------------------------------------------------------------
# Whole engine
# ----------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

note ""
note [format "%-8s %12s %12s" Check "Worst (ps)" "TNS (ps)"]
note [format "%-8s %12s %12s" setup [ps $setup_wns] [ps $setup_tns]]
note [format "%-8s %12s %12s" hold  [ps $hold_wns]  [ps $hold_tns]]

foreach side {max min} label {setup hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
        note ""
        note "Worst $label path"
        note [path_line [lindex $paths 0]]
    }
}

# ----------------------------------------------------------------------------
# Endpoints by level
# ----------------------------------------------------------------------------

set endpoints [dict create top [all_outputs]]
foreach head $flat_heads {
    dict set endpoints $head {}
}
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
    set level top
    foreach head $flat_heads {
        if {[string match $head/* [get_full_name $pin]]} {
            set level $head
        }
    }
    dict lappend endpoints $level $pin
}

note ""
note [format "%-8s %11s %9s %11s %9s" Level "Setup (ps)" Failing "Hold (ps)" Failing]
dict for {level pins} $endpoints {
    set row [list $level]
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -to $pins -group_path_count 1 -sort_by_slack]
        set failing [find_timing_paths -path_delay $side -to $pins -slack_max 0 \
                         -group_path_count 1000000 -endpoint_path_count 1]
        lappend row [expr {[llength $paths] ? [ps [get_property [lindex $paths 0] slack]] : "-"}] [llength $failing]
    }
    note [format "%-8s %11s %9s %11s %9s" {*}$row]
}

# ----------------------------------------------------------------------------
# Paths across the partition boundaries
# ----------------------------------------------------------------------------

set boundary {}
foreach head $flat_heads {
    lappend boundary {*}[get_pins $head/*]
}

set boundary_worst {}
foreach side {max min} label {setup hold} {
    set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 5 -sort_by_slack]
    note ""
    note "Worst $label paths across a partition boundary"
    foreach path [lrange $paths 0 4] {
        note [path_line $path]
    }
    lappend boundary_worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
}

# ----------------------------------------------------------------------------
# Figures for the summary
# ----------------------------------------------------------------------------

note ""
note "FIGURES $flat_mode $flat_corner [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] [ps $hold_tns] [join [lmap value $boundary_worst { expr {$value eq "none" ? $value : [ps $value]} }]]"
close $report
