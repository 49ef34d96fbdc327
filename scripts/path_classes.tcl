# ============================================================================
# path_classes.tcl
# Failing setup endpoints of a flat session, one line each, for the path
# class table of the speed grade
# ============================================================================
#
# Reads the session of flat_timing_load.tcl or level_timing_load.tcl and writes one
# tab-separated line for each setup endpoint whose worst path has slack
# below PATH_CLASSES_SLACK (ps, default 0): slack, start and end pins,
# their clocks and cell masters, the launch and capture clock arrivals at
# the clock pins, the number of cell arcs, the sums of cell and wire
# delay, the largest fanout and the longest wire delay on the path, and
# the levels (top or a partition instance) that the path passes. The
# classes are given by path_classes.py from these columns.

# A flat session of both levels, or one level's database where LEVEL_DB
# names it
if {[info exists ::env(LEVEL_DB)]} {
    source [file join [file dirname [info script]] level_timing_load.tcl]
} else {
    source [file join [file dirname [info script]] flat_timing_load.tcl]
}

set slack_limit 0.0
if {[info exists ::env(PATH_CLASSES_SLACK)]} {
    set slack_limit $::env(PATH_CLASSES_SLACK)
}
set output [open $::env(PATH_CLASSES_OUT) w]

proc master_of {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    get_property [get_cells -of_objects $pin] ref_name
}

proc level_of {name} {
    foreach head $::flat_heads {
        if {[string match $head/* $name]} {
            return $head
        }
    }
    return top
}

# Early arrival of CLOCK's rising edge at the clock pin of the cell that
# owns PIN, in ps, or "-" for a port
proc clock_arrival {pin clock which} {
    if {[get_property $pin is_port] || $clock eq "none"} {
        return -
    }
    set cell [get_cells -of_objects $pin]
    foreach name {CLK clk} {
        set clock_pin [get_pins -quiet [get_full_name $cell]/$name]
        if {$clock_pin eq ""} {
            continue
        }
        with_output_to_variable text [list report_arrival -digits 3 $clock_pin]
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            return [expr {$which eq "early" ? $early : $late}]
        }
    }
    return -
}

proc clock_name {path property} {
    set clock [get_property $path $property]
    expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}
}

puts $output [join {slack start end start_clock end_clock start_master end_master
                    launch_ps capture_ps cells cell_ps wire_ps max_fanout max_wire_ps levels unpinned} "\t"]

set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
               -slack_max [expr {$slack_limit - 1e-6}] -sort_by_slack]
# One record of PATH; a point that the timer gives without a pin is
# counted in the last column.
proc path_record {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set start_clock [clock_name $path startpoint_clock]
    set end_clock   [clock_name $path endpoint_clock]
    set cells 0
    set cell_ps 0.0
    set wire_ps 0.0
    set max_fanout 0
    set max_wire 0.0
    set levels {}
    set previous ""
    set previous_arrival 0.0
    set unpinned 0
    foreach point [get_property $path points] {
        if {[catch {get_property $point pin} pin] || $pin eq ""} {
            incr unpinned
            continue
        }
        set arrival [get_property $point arrival]
        set name [get_full_name $pin]
        set level [level_of $name]
        if {[lindex $levels end] ne $level} {
            lappend levels $level
        }
        if {$previous ne ""} {
            set step [expr {$arrival - $previous_arrival}]
            set previous_output [expr {[get_property $previous is_port]
                                       ? [get_property $previous direction] eq "input"
                                       : [get_property $previous direction] eq "output"}]
            if {$previous_output} {
                set wire_ps [expr {$wire_ps + $step}]
                if {$step > $max_wire} {
                    set max_wire $step
                }
            } else {
                incr cells
                set cell_ps [expr {$cell_ps + $step}]
            }
        }
        set is_output [expr {[get_property $pin is_port]
                             ? [get_property $pin direction] eq "input"
                             : [get_property $pin direction] eq "output"}]
        if {$is_output} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                set fanout [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                                  + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
                if {$fanout > $max_fanout} {
                    set max_fanout $fanout
                }
            }
        }
        set previous $pin
        set previous_arrival $arrival
    }
    return [list [format %.1f [get_property $path slack]] $start $end $start_clock $end_clock \
                          $cells [format %.1f $cell_ps] [format %.1f $wire_ps] $max_fanout \
                          [format %.1f $max_wire] [join $levels >] $unpinned]
}

set count 0
set records {}
foreach path $paths {
    set record [path_record $path]
    # Some found paths come back without their points' pins; such a path
    # is found again from its endpoint alone.
    if {[lindex $record end] > 0} {
        set again [find_timing_paths -path_delay max -to [lindex $record 2] -group_path_count 1 \
                       -endpoint_path_count 1]
        set record [path_record [lindex $again 0]]
    }
    lappend records $record
    incr count
}
foreach record $records {
    lassign $record slack start end start_clock end_clock cells cell_ps wire_ps max_fanout max_wire levels unpinned
    puts $output [join [list $slack [get_full_name $start] [get_full_name $end] $start_clock $end_clock \
                             [master_of $start] [master_of $end] \
                             [clock_arrival $start $start_clock late] [clock_arrival $end $end_clock early] \
                             $cells $cell_ps $wire_ps $max_fanout $max_wire $levels $unpinned] "\t"]
}
close $output
puts "path_classes: $count endpoints below $slack_limit ps in mode $flat_mode, corner $flat_corner"
