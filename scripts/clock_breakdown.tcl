# ============================================================================
# clock_breakdown.tcl
# Clock insertion of clk by stage, across both levels
# ============================================================================

source [file join [file dirname [info script]] flat_timing_load.tcl]

# Arrivals are late arrivals of the rising edge of clk in ps, derates
# included, as in the clock level check.
set report [open $::env(CLOCK_BREAKDOWN_REPORT) w]
set faults 0

proc note {text} {
    puts $::report $text
    puts $text
}

proc fault {text} {
    note "FAIL $text"
    incr ::faults
}

proc ps {value} {
    format %.1f $value
}

# Late arrival at a pin of the edge that leaves clk rising, or a fault.
proc arrival {pin inverted} {
    set property [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]
    set value [get_property $pin $property]
    if {![string is double -strict $value] || $value < -1e6 || $value > 1e6} {
        fault "no arrival of clk at [get_full_name $pin] (read '$value')"
        return 0.0
    }
    return $value
}

# ----------------------------------------------------------------------------
# Clock network from the clk port
# ----------------------------------------------------------------------------

# The walk runs forward through buffers, inverters, clock gates, the
# multiplexers and the partitions' clock pins. Each cell keeps the input
# with the latest arrival, as the timer does. A partition pin is a
# hierarchical pin, and its inner net carries the port's name.
set clock_port [get_ports -quiet clk]
if {![llength $clock_port]} {
    fault "the top has no port clk"
    close $report
    exit 1
}
set clock_net [get_nets -quiet -of_objects $clock_port]
if {![llength $clock_net]} {
    fault "the port clk drives no net"
    close $report
    exit 1
}

set heads_by_name {}
foreach head $flat_heads {
    dict set heads_by_name $head 1
}

proc head_of {name} {
    set first [lindex [split $name /] 0]
    expr {[dict exists $::heads_by_name $first] ? $first : ""}
}

# Cell kinds on the clock path
proc cell_kind {cell} {
    if {[get_property $cell is_clock_gate]} {
        return gate
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        return buffer
    }
    if {[get_property $cell is_sequential] || [get_property $cell is_macro]} {
        return sink
    }
    return logic
}

# parent: input pin of a cell -> output pin that drives it, or the port
# entry: cell -> input pin on the clock path with the latest arrival
# inverted: pin -> 1 where the edge of clk is inverted
set parent {}
set entry {}
set inverted {}
set kinds {}
set sinks {}
set waiting [list [list $clock_net "" 0]]
set visited {}

while {[llength $waiting]} {
    lassign [lindex $waiting 0] net driver sense
    set waiting [lrange $waiting 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $visited $net_name]} continue
    dict set visited $net_name 1

    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set pin_name [get_full_name $pin]

        # Partition clock pin
        if {[get_property $pin is_hierarchical]} {
            set inner [get_nets -quiet $pin_name]
            if {![llength $inner]} {
                fault "no net inside the partition pin $pin_name"
                continue
            }
            lappend waiting [list $inner $driver $sense]
            continue
        }

        dict set parent $pin_name $driver
        dict set inverted $pin_name $sense
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        set kind [cell_kind $cell]
        dict set kinds $cell_name $kind
        if {$kind eq "sink"} {
            if {[get_property $pin is_register_clock] && ![get_property $cell is_macro]} {
                dict set sinks $cell_name $pin_name
            }
            continue
        }

        set late [arrival $pin $sense]
        if {[dict exists $entry $cell_name]} {
            set other [dict get $entry $cell_name]
            if {$late <= [arrival [get_pins $other] [dict get $inverted $other]]} continue
        }
        dict set entry $cell_name $pin_name

        set output_sense [expr {[get_property $cell is_inverter] ? !$sense : $sense}]
        foreach output [get_pins -of_objects $cell] {
            if {[get_property $output direction] ne "output"} continue
            set output_net [get_nets -quiet -of_objects $output]
            if {![llength $output_net]} continue
            dict set inverted [get_full_name $output] $output_sense
            lappend waiting [list $output_net [get_full_name $output] $output_sense]
        }
    }
}

if {![dict size $sinks]} {
    fault "no register clock pin is reached from clk"
    close $report
    exit 1
}

# ----------------------------------------------------------------------------
# Stages of one register's clock path
# ----------------------------------------------------------------------------

set stage_names {
    "port buffer" "buffers to multiplexer" "clock multiplexer" "top tree" "top clock gate"
    "partition clock pin" "partition root gate" "partition tree" "leaf"
}

# Cells from the port to a register, each with its input and output pin
proc path_cells {sink_pin} {
    set cells {}
    set pin $sink_pin
    while {1} {
        set driver [dict get $::parent $pin]
        if {$driver eq ""} break
        set cell_name [get_full_name [get_cells -of_objects [get_pins $driver]]]
        set input [dict get $::entry $cell_name]
        set cells [linsert $cells 0 [list $cell_name $input $driver]]
        set pin $input
        if {[llength $cells] > 64} {
            fault "clock path of $sink_pin does not end at clk"
            return {}
        }
    }
    return $cells
}

# Delay of each stage on the path into one clock pin, the cells in it, and
# the arrival at the pin
proc stages_of {sink_pin} {
    if {![dict exists $::stage_cache $sink_pin]} {
        dict set ::stage_cache $sink_pin [walk_stages $sink_pin]
    }
    dict get $::stage_cache $sink_pin
}
set stage_cache {}

proc walk_stages {sink_pin} {
    set cells [path_cells $sink_pin]
    set delay {}
    set count {}
    foreach name $::stage_names {
        dict set delay $name 0.0
        dict set count $name 0
    }
    if {![llength $cells]} {
        return [list $delay $count 0.0]
    }

    set sink_arrival [arrival [get_pins $sink_pin] [dict get $::inverted $sink_pin]]
    set muxes 0
    set previous_out 0.0
    set previous_head ""
    set last [expr {[llength $cells] - 1}]
    set index 0
    foreach item $cells {
        lassign $item cell_name input output
        set kind [dict get $::kinds $cell_name]
        set head [head_of $cell_name]
        set in_arrival  [arrival [get_pins $input] [dict get $::inverted $input]]
        set out_arrival [arrival [get_pins $output] [dict get $::inverted $output]]

        if {$head ne "" && $previous_head eq ""} {
            dict set delay "partition clock pin" [expr {$in_arrival - $previous_out}]
            dict incr count "partition clock pin"
            set own [expr {$out_arrival - $in_arrival}]
        } else {
            set own [expr {$out_arrival - $previous_out}]
        }

        if {$index == $last && $kind eq "buffer"} {
            set stage leaf
            set own [expr {$sink_arrival - ($head ne "" && $previous_head eq "" ? $in_arrival : $previous_out)}]
        } elseif {$head ne ""} {
            set stage [expr {$kind eq "gate" ? "partition root gate" : "partition tree"}]
            if {$kind eq "logic"} {
                fault "$cell_name in a partition's clock path is neither buffer nor gate"
            }
        } elseif {$kind eq "logic"} {
            set stage "clock multiplexer"
            incr muxes
        } elseif {$kind eq "gate"} {
            set stage "top clock gate"
        } elseif {$index == 0} {
            set stage "port buffer"
        } elseif {$muxes == 0} {
            set stage "buffers to multiplexer"
        } else {
            set stage "top tree"
        }
        dict set delay $stage [expr {[dict get $delay $stage] + $own}]
        dict incr count $stage
        set previous_out $out_arrival
        set previous_head $head
        incr index
    }

    # A gate or multiplexer that drives the register itself leaves only
    # the wire to the leaf stage.
    lassign [lindex $cells end] cell_name input output
    if {[dict get $::kinds $cell_name] ne "buffer"} {
        dict set delay leaf [expr {$sink_arrival - $previous_out}]
        dict set count leaf 1
    }
    if {$muxes > 1} {
        fault "$sink_pin passes $muxes clock multiplexers"
    }
    return [list $delay $count $sink_arrival]
}

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------

set stream_inputs  [get_ports {s_load_tdata* s_load_tuser* s_load_tlast s_load_tvalid
                               s_bias_tdata* s_bias_tuser* s_bias_tlast s_bias_tvalid m_res_tready}]
set stream_outputs [get_ports {s_load_tready s_bias_tready
                               m_res_tdata* m_res_tuser* m_res_tlast m_res_tvalid}]

set port_registers {}
foreach path [find_timing_paths -from $stream_inputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to $stream_outputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 64 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
}

set groups [dict create ports {} partitions {} top {}]
set head_groups {}
dict for {cell_name pin_name} $sinks {
    set head [head_of $cell_name]
    if {$head ne ""} {
        dict lappend groups partitions $pin_name
        dict lappend head_groups $head $pin_name
    } elseif {[dict exists $port_registers $cell_name]} {
        dict lappend groups ports $pin_name
    } else {
        dict lappend groups top $pin_name
    }
}
dict for {cell_name flag} $port_registers {
    if {![dict exists $sinks $cell_name]} {
        fault "stream port register $cell_name is not clocked from clk"
    }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# Stages that every register of a group must pass
set required {
    ports      {"port buffer" "clock multiplexer" "leaf"}
    partitions {"port buffer" "clock multiplexer" "partition clock pin" "partition tree" "leaf"}
    top        {"port buffer" "clock multiplexer" "leaf"}
}
set titles {
    ports      "Stream port registers of the top"
    partitions "Registers of the four partitions"
    top        "Other registers of the top"
}

proc statistics {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set totals {}
note "Clock insertion by stage, mode $flat_mode, corner $flat_corner, clock clk"
note "  netlists   $flat_top_netlist, $flat_head_netlist x [llength $flat_heads]"
note "  parasitics $flat_top_spef, $flat_head_spef"

dict for {group pins} $groups {
    note ""
    note "[dict get $titles $group], [llength $pins] registers"
    if {![llength $pins]} {
        fault "no register in the group $group"
        continue
    }
    set values {}
    set cells {}
    set total {}
    set latest ""
    set latest_arrival 0.0
    foreach pin $pins {
        lassign [stages_of $pin] delay count sink_arrival
        lappend total $sink_arrival
        if {$latest eq "" || $sink_arrival > $latest_arrival} {
            set latest $pin
            set latest_arrival $sink_arrival
        }
        foreach name $stage_names {
            if {[dict get $count $name]} {
                dict lappend values $name [dict get $delay $name]
                dict lappend cells $name [dict get $count $name]
            }
        }
    }
    dict set totals $group $total

    note [format "%-24s %9s %7s %9s %9s %9s" Stage Registers Cells "Mean (ps)" "Min (ps)" "Max (ps)"]
    foreach name $stage_names {
        if {![dict exists $values $name]} {
            if {$name in [dict get $required $group]} {
                fault "no register of the group $group passes the stage '$name'"
            }
            note [format "%-24s %9d %7s %9s %9s %9s" $name 0 - - - -]
            continue
        }
        set reached [llength [dict get $values $name]]
        if {$name in [dict get $required $group] && $reached != [llength $pins]} {
            fault "[expr {[llength $pins] - $reached}] registers of the group $group miss the stage '$name'"
        }
        lassign [statistics [dict get $values $name]] mean min max
        set mean_cells [format %.1f [expr {double([tcl::mathop::+ {*}[dict get $cells $name]]) / $reached}]]
        note [format "%-24s %9d %7s %9s %9s %9s" $name $reached $mean_cells [ps $mean] [ps $min] [ps $max]]
    }
    lassign [statistics $total] mean min max
    note [format "%-24s %9d %7s %9s %9s %9s" "clock pin of register" [llength $total] - [ps $mean] [ps $min] [ps $max]]
    note "Latest: $latest ([ps $latest_arrival] ps)"
}

# Every partition needs registers behind its root gates.
note ""
note [format "%-10s %9s %9s %11s %12s" Partition Registers Gated "Pin (ps)" "Mean (ps)"]
foreach head $flat_heads {
    if {![dict exists $head_groups $head]} {
        fault "no register of $head is clocked from clk"
        continue
    }
    set gated 0
    set total {}
    foreach pin [dict get $head_groups $head] {
        lassign [stages_of $pin] delay count sink_arrival
        lappend total $sink_arrival
        if {[dict get $count "partition root gate"]} {
            incr gated
        }
    }
    if {!$gated} {
        fault "no register of $head lies behind a root gate"
    }
    set head_pin [get_pins -quiet $head/clk]
    set pin_arrival [expr {[llength $head_pin] ? [ps [arrival $head_pin 0]] : "-"}]
    if {![llength $head_pin]} {
        fault "$head has no pin clk"
    }
    lassign [statistics $total] mean
    note [format "%-10s %9d %9d %11s %12s" $head [llength $total] $gated $pin_arrival [ps $mean]]
}

note ""
if {$faults} {
    note "CLOCK BREAKDOWN FAIL ($faults)"
} else {
    note "CLOCK BREAKDOWN DONE"
}
close $report
exit [expr {$faults ? 1 : 0}]
