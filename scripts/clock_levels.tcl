# ============================================================================
# clock_levels.tcl
# Clock insertion and skew across the engine's levels
# ============================================================================

source [file join [file dirname [info script]] flat_timing_load.tcl]

# Latencies are late arrivals of the rising edge of clk in ps, derates
# included.
set port_limit 250.0

set report [open $::env(CLOCK_LEVELS_REPORT) w]
set faults 0

proc note {text} {
    puts $::report $text
    puts $text
}

proc ps {value} {
    format %.1f $value
}

# ----------------------------------------------------------------------------
# Register clock pins and their arrivals
# ----------------------------------------------------------------------------

# {early late} of the rising edge of clk at a clock pin, or empty.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Clock pin of every register and macro, by instance
set clock_pins {}
set masters {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    dict set clock_pins [get_full_name $cell] $pin
    dict set masters [get_full_name $cell] [get_property $cell ref_name]
}

proc latency {instance side} {
    if {![dict exists $::clock_pins $instance]} {
        return ""
    }
    set arrival [clock_arrival [dict get $::clock_pins $instance]]
    if {![llength $arrival]} {
        return ""
    }
    lindex $arrival [expr {$side eq "late" ? 1 : 0}]
}

# Clock gates and SRAMs are no leaves of the register tree and are left
# out.
set groups {}
set late_of {}
dict for {instance pin} $clock_pins {
    set master [dict get $masters $instance]
    if {[string match ICG* $master] || $master eq "fakeram_256x128"} continue
    set arrival [clock_arrival $pin]
    if {![llength $arrival]} continue
    set group top
    foreach head $flat_heads {
        if {[string match $head/* $instance]} {
            set group $head
        }
    }
    dict lappend groups $group [lindex $arrival 1]
    dict set late_of $instance [lindex $arrival 1]
}

# ----------------------------------------------------------------------------
# Registers at the stream ports
# ----------------------------------------------------------------------------

set stream_inputs  [get_ports {s_load_tdata* s_load_tuser* s_load_tlast s_load_tvalid
                               s_bias_tdata* s_bias_tuser* s_bias_tlast s_bias_tvalid m_res_tready}]
set stream_outputs [get_ports {s_load_tready s_bias_tready
                               m_res_tdata* m_res_tuser* m_res_tlast m_res_tvalid}]

set port_registers {}
foreach path [find_timing_paths -from $stream_inputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
foreach path [find_timing_paths -to $stream_outputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 64 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    lappend port_registers [get_full_name [get_cells -of_objects $start]]
}
set port_registers [lsort -unique $port_registers]

set port_late {}
set port_worst ""
foreach instance $port_registers {
    if {![dict exists $late_of $instance]} continue
    set late [dict get $late_of $instance]
    lappend port_late $late
    if {$port_worst eq "" || $late > [dict get $late_of $port_worst]} {
        set port_worst $instance
    }
}
dict set groups ports $port_late

# ----------------------------------------------------------------------------
# Insertion delay by level
# ----------------------------------------------------------------------------

note "Clock levels, mode $flat_mode, corner $flat_corner, clock clk"
note ""
note [format "%-22s %7s %9s %9s %9s  %s" Registers Count "Min (ps)" "Mean (ps)" "Max (ps)" Verdict]
set means {}
foreach group [list top {*}$flat_heads ports] {
    if {![dict exists $groups $group] || ![llength [dict get $groups $group]]} {
        note [format "%-22s %7s %9s %9s %9s  %s" $group 0 - - - FAIL]
        incr faults
        continue
    }
    set values [dict get $groups $group]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $group $mean
    set max [tcl::mathfunc::max {*}$values]
    set verdict ""
    if {$group eq "ports"} {
        set verdict [expr {$max <= $port_limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr faults
        }
    }
    set label [expr {$group eq "ports" ? "stream port registers" : $group eq "top" ? "top registers" : "$group registers"}]
    note [format "%-22s %7d %9s %9s %9s  %s" $label [llength $values] \
              [ps [tcl::mathfunc::min {*}$values]] [ps $mean] [ps $max] $verdict]
}
foreach head $flat_heads {
    set arrival [clock_arrival [get_pins $head/clk]]
    if {[llength $arrival]} {
        note "Clock pin of $head: [ps [lindex $arrival 1]] ps late, [ps [lindex $arrival 0]] ps early"
    }
}
if {$port_worst ne ""} {
    note "Latest stream port register: $port_worst ([ps [dict get $late_of $port_worst]] ps, limit [ps $port_limit] ps)"
}
if {[dict exists $means top]} {
    set all {}
    foreach group [list top {*}$flat_heads] {
        if {[dict exists $groups $group]} {
            lappend all {*}[dict get $groups $group]
        }
    }
    set engine_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    note "Mean of every register [ps $engine_mean] ps, of the top's own [ps [dict get $means top]] ps"
    foreach head $flat_heads {
        if {[dict exists $means $head]} {
            note "Mean skew $head against the top: [ps [expr {[dict get $means $head] - [dict get $means top]}]] ps"
        }
    }
}

# ----------------------------------------------------------------------------
# Skew on the paths across each partition boundary
# ----------------------------------------------------------------------------

# Setup pairs the late launch with the early capture, hold the reverse,
# without reconvergence credit. Skew is capture minus launch. Only paths
# from register to register count here, since the port paths of the
# chains are judged by the flat timing.
set launch_pins  [all_registers -clock_pins]
set capture_pins [all_registers -data_pins]

set boundary_groups {
    load    {load_valid load_data* load_kind* load_ready}
    bias    {bias_rd_addr* bias_rd_en bias_rd_data* bias_tile_valid bias_tile_done}
    result  {res_data* res_valid res_last res_ready}
    control {rst_n scan_en head_busy scan_in* scan_out*}
}

note ""
note [format "%-8s %-8s %11s %10s %11s %10s  %s" Head Group "Setup (ps)" "Skew (ps)" "Hold (ps)" "Skew (ps)" Verdict]
foreach head $flat_heads {
    dict for {group patterns} $boundary_groups {
        set pins [get_pins [lmap pattern $patterns { string cat $head/ $pattern }]]
        set row [list $head $group]
        set verdict PASS
        foreach side {max min} launch_side {late early} capture_side {early late} {
            set paths [find_timing_paths -path_delay $side -from $launch_pins -through $pins -to $capture_pins \
                           -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                lappend row - -
                continue
            }
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            set start [get_property $path startpoint]
            set launch [latency [get_full_name [get_cells -of_objects $start]] $launch_side]
            set capture ""
            set capture_pin [get_property $path endpoint_clock_pin]
            if {$capture_pin ne "" && $capture_pin ne "NULL"} {
                set arrival [clock_arrival $capture_pin]
                if {[llength $arrival]} {
                    set capture [lindex $arrival [expr {$capture_side eq "late" ? 1 : 0}]]
                }
            }
            set skew [expr {$launch ne "" && $capture ne "" ? [ps [expr {$capture - $launch}]] : "-"}]
            lappend row [ps $slack] $skew
            if {$slack < 0} {
                set verdict FAIL
            }
        }
        if {$verdict eq "FAIL"} {
            incr faults
        }
        note [format "%-8s %-8s %11s %10s %11s %10s  %s" {*}$row $verdict]
    }
}

note ""
if {$faults} {
    note "CLOCK LEVELS FAIL ($faults)"
} else {
    note "CLOCK LEVELS PASS"
}
close $report
exit [expr {$faults ? 1 : 0}]
