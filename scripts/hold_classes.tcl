# ============================================================================
# hold_classes.tcl
# Hold buffers of one level, by the class of the endpoint that they serve
# ============================================================================

# Every cell that hold repair inserted (named hold<N>) is taken with the
# worst hold path through its output, at FF, in function mode (scan_en
# free, as the flow repairs) and in shift mode; the mode with the smaller
# slack is the one that made the buffer. The buffer is classed by that
# path's ends, and the path's launch and capture clock arrivals are kept.
# The script fails when a buffer has no timed path in either mode, when a
# path cannot be classed, or when the level holds no hold buffer at all.

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    return $path
}

set level      [required HOLD_LEVEL]
set database   [readable [required HOLD_DB]]
set libraries  [required HOLD_LIBS]
set sdc_func   [readable [required HOLD_SDC_FUNC]]
set sdc_shift  [readable [required HOLD_SDC_SHIFT]]
set report     [required HOLD_REPORT]
set rows_file  [required HOLD_ROWS]
set sram       [required HOLD_SRAM_MASTER]
set partition  [required HOLD_PARTITION_MASTER]

# ----------------------------------------------------------------------------
# Design at FF in both modes
# ----------------------------------------------------------------------------

# Timer settings from the tool's make include
if {[info exists ::env(FLAT_TIMER_TCL)]} {
    eval $::env(FLAT_TIMER_TCL)
}

define_corners fast
foreach library $libraries {
    read_liberty -corner fast [readable $library]
}
read_db $database

set_mode func
define_scene func_fast -mode func -liberty $libraries
set_mode shift
define_scene shift_fast -mode shift -liberty $libraries

# A routed level has its extracted parasitics, a placed or globally routed
# one estimated wires.
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    read_spef [readable $::env(HOLD_SPEF)]
    set wires "extracted ([file tail $::env(HOLD_SPEF)])"
} else {
    source [readable [required HOLD_LAYER_RC]]
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# The wires go in ahead of the constraints, and after both scenes exist so
# that both carry them. Each port budget refers to the register nearest the
# mean clock arrival, which must be chosen on the wired tree, as sign-off
# chooses it. Chosen without wires, the top's shift outputs referred to a
# register 6 ps past the mean, whose late arrival stood at 255 ps.
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set_mode shift
read_sdc $sdc_shift
set_propagated_clock [all_clocks]
set_mode func

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

proc master_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    get_property [get_cells -of_objects $pin] ref_name
}

proc port_name {pin} {
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    return [get_property $pin lib_pin_name]
}

# Stream of a partition pin or port: load, bias, res, scan, reset, status
proc stream {name} {
    set name [regsub {\[.*$} $name ""]
    switch -glob -- $name {
        load_* - s_load_* { return load }
        bias_* - s_bias_* { return bias }
        res_* - m_res_*   { return res }
        scan_*            { return scan }
        rst_n - *rst*     { return reset }
        head_busy         { return status }
        ring_*            { return ring }
        default           { return $name }
    }
}

proc is_reset_or_ring {name} {
    expr {[regexp {(^|[./])(u_clock_reset|u_reg_node|u_reset_sync)} $name]
          || [regexp {^(rst_n|ring_)} $name]}
}

# class of a path from START to END (pins)
proc path_class {start end} {
    set start_name [get_full_name $start]
    set end_name   [get_full_name $end]
    set start_master [master_of $start]
    set end_master   [master_of $end]
    if {$end_master eq $::sram} {
        return sram_input
    }
    if {[is_reset_or_ring $start_name] || [is_reset_or_ring $end_name]
        || ($end_master eq $::partition && [stream [port_name $end]] eq "reset")} {
        return ring_reset
    }
    if {$::level eq "tae_top"} {
        if {$end_master eq $::partition} {
            return top_to_partition.[stream [port_name $end]]
        }
        if {$start_master eq $::partition} {
            return partition_to_top.[stream [port_name $start]]
        }
        if {[get_property $start is_port]} {
            return other.chip_input.[stream $start_name]
        }
        if {[get_property $end is_port]} {
            return other.chip_output.[stream $end_name]
        }
    } else {
        if {[get_property $start is_port]} {
            return top_to_partition.[stream $start_name]
        }
        if {[get_property $end is_port]} {
            return partition_to_top.[stream $end_name]
        }
    }
    if {[port_name $end] eq "SI"} {
        return scan_link
    }
    return other.register
}

# Early arrival of CLOCK's rising edge at the clock pin of the cell that
# owns PIN, in ps, in SCENE, or empty for a port
proc launch_arrival {pin clock scene} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set cell [get_cells -of_objects $pin]
    foreach name {CLK clk} {
        set clock_pin [get_pins -quiet [get_full_name $cell]/$name]
        if {$clock_pin eq ""} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $clock_pin]
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):" $text -> early]} {
            return $early
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Worst hold path through each hold buffer, in each mode
# ----------------------------------------------------------------------------

# The repair's hold buffers and the timing ECO's delay cells
set buffers [concat [get_cells -quiet hold*] [get_cells -quiet eco_hold_*]]
set buffers [lsearch -all -inline -regexp [lmap cell $buffers {get_full_name $cell}] {^(hold[0-9]+|eco_hold_[0-9]+)$}]
if {[llength $buffers] == 0} {
    fail "no hold buffer (hold<N>) in $database"
}

set found {}
foreach mode {func shift} {
    set_mode $mode
    foreach name $buffers {
        set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
        set path [lindex [find_timing_paths -path_delay min -through $output -group_path_count 1 \
                              -scenes ${mode}_fast] 0]
        if {$path eq "" || [get_property $path endpoint_clock] eq ""} {
            continue
        }
        set slack [get_property $path slack]
        if {[dict exists $found $name] && [lindex [dict get $found $name] 1] <= $slack} {
            continue
        }
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        set launch [launch_arrival $start [get_full_name [get_property $path startpoint_clock]] ${mode}_fast]
        # The capture arrival less the pessimism that the check gives back on
        # the common part of the two clock paths
        set capture [expr {([$path target_clk_delay] + [$path check_crpr]) * 1e12}]
        dict set found $name [list $mode $slack [get_full_name $start] [get_full_name $end] \
            [path_class $start $end] $launch $capture [get_full_name [get_property $path endpoint_clock]] \
            [get_property [get_cells $name] ref_name]]
    }
}
set_mode func

set missing {}
foreach name $buffers {
    if {![dict exists $found $name]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail "[llength $missing] of [llength $buffers] hold buffers have no timed hold path, first [lrange $missing 0 4]"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set rows [open $rows_file w]
puts $rows "buffer,cell,mode,slack_ps,startpoint,endpoint,class,launch_ps,capture_ps,capture_clock"
dict for {name row} $found {
    lassign $row mode slack start end class launch capture clock cell
    puts $rows [join [list $name $cell $mode [format %.1f $slack] $start $end $class \
        [expr {$launch eq "" ? "" : [format %.1f $launch]}] [format %.1f $capture] $clock] ,]
}
close $rows

set classes {}
dict for {name row} $found {
    dict lappend classes [lindex $row 4] $name
}

set out [open $report w]
proc note {text} {
    puts $::out $text
    puts $text
}

note "HOLD CLASSES $level: [llength $buffers] hold buffers in $database"
note "Worst hold path through each buffer at FF, function (scan_en free) and shift mode; wires $wires."
note "Skew is the capture clock's late arrival, less the reconvergence pessimism given back, minus"
note "the launch clock's early arrival at the launching cell's clock pin (ps), derates included;"
note "A port launches at its budget and a partition pin at the partition's clock pin, so"
note "neither is a register-to-register skew: the former has none here, and the latter leaves"
note "out the partition's own tree, which its view counts into the pin's arcs."
note ""
note [format "%-30s %6s %6s %6s %9s %9s %8s" Class Buffers Ends Shift "Mean skew" "Max skew" "Worst"]
foreach class [lsort [dict keys $classes]] {
    set names [dict get $classes $class]
    set ends {}
    set skews {}
    set shift 0
    set worst ""
    foreach name $names {
        lassign [dict get $found $name] mode slack start end class_ launch capture
        lappend ends $end
        if {$mode eq "shift"} {
            incr shift
        }
        if {$launch ne ""} {
            lappend skews [expr {$capture - $launch}]
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set ends [llength [lsort -unique $ends]]
    if {[llength $skews]} {
        set mean [format %.1f [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]]
        set max  [format %.1f [tcl::mathfunc::max {*}$skews]]
    } else {
        set mean -
        set max -
    }
    note [format "%-30s %6d %6d %6d %9s %9s %8.1f" $class [llength $names] $ends $shift $mean $max $worst]
}
note ""
note "Examples, largest skew first (buffer: mode, startpoint -> endpoint, launch / capture arrival, slack now)"
proc skew_of {name} {
    lassign [dict get $::found $name] mode slack start end class launch capture
    expr {$launch eq "" ? -1e9 + $slack : $capture - $launch}
}
foreach class [lsort [dict keys $classes]] {
    set names [lsort -command {apply {{a b} {expr {[skew_of $b] < [skew_of $a] ? -1 : 1}}}} [dict get $classes $class]]
    set shown {}
    foreach name $names {
        lassign [dict get $found $name] mode slack start end class_ launch capture
        if {$end in $shown} {
            continue
        }
        lappend shown $end
        note [format "  %-28s %s: %s %s -> %s, %s / %.1f ps, slack %.1f ps" $class $name $mode $start $end \
            [expr {$launch eq "" ? "port" : [format %.1f $launch]}] $capture $slack]
        if {[llength $shown] == 3} {
            break
        }
    }
}
note "HOLD CLASSES DONE $level [llength $buffers]"
close $out
