# ============================================================================
# post_cts.tcl
# SRAM clocks on the register tree, port budgets, timing repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Nets of the tree below a root, through its buffers only, so that no net
# behind a clock gate is taken
proc tree_nets {root} {
    set waiting [list $root]
    set found {}
    while {[llength $waiting]} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend waiting $output
                }
            }
        }
    }
    return $found
}

# Each SRAM gets a buffer of its own on the net three levels above the leaf
# of its old tree whose driver stands nearest to its clock pin. That clocks
# it about two levels, some 40 ps at FF, before the registers beside it,
# which covers most of the 50 ps of hold that its inputs need and leaves
# setup into it ample. The buffer keeps the pin's 25 fF off the upper net.
set levels_up   3
set sram_buffer BUFx8_ASAP7_75t_SL

dict for {name root_name} $::tae_sram_clocks {
    set sram [$block findInst $name]
    set pin  [$sram findITerm clk]
    set box  [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set best ""
    set best_distance 0
    foreach net [tree_nets [$block findNet $root_name]] {
        set registers 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {!$registers || $driver eq ""} {
            continue
        }
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 951 "post cts: no register leaf below $root_name for $name"
    }
    set net $best
    set branch [tree_nets [$block findNet $root_name]]
    for {set level 0} {$level < $levels_up} {incr level} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set above [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$above in $branch} {
            set net $above
        }
    }
    $pin connect $net
    insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins $name/clk] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name [$sram getName]_clock -net_name [$sram getName]_clock
    puts "SRAM $name clocked from [$net getName], above the leaf [$best getName]"
}

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

# The port delays count from the registers' mean clock arrival, which
# exists only once the tree is built, so the SDC is read again here and the
# stock repair after the tree is skipped. SDC_FILE is unset in this step.
# The wires are estimated first, since the budgets take as reference the
# register nearest the mean clock arrival with the wires in, as sign-off
# does.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port registers clocked early
# ----------------------------------------------------------------------------

# Sign-off holds every register on a port path within 5% of the period
# (46.9 ps) of their mean clock arrival. The tree clocks the bias ingress's
# input registers in the middle of the spine about 60 ps after that mean,
# and the load ingress's registers behind their gates well before it. The
# port registers of each leaf that arrive more than 15 ps before the mean
# get a buffer of their own after that leaf, which raises the mean toward
# the late ones. A leaf whose port registers still arrive more than 25 ps
# after the mean then has its leaf buffer and the one above it made the
# strongest tree buffer, or its leaf fed one level higher in the tree,
# wherever that leaves fewer port registers more than 30 ps from the mean,
# in up to three passes. The 17 ps left to the limit cover the routed
# clock wires, which moved the late registers by up to 15 ps (R90).
proc clk_arrival {pin} {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_full_name $clock]
    }
    if {"clk" ni $names} {
        return ""
    }
    return [get_property $pin arrival_max_rise]
}

proc port_arrivals {} {
    set instances {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend instances [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 64 -unique_paths_to_endpoint] {
        set start [get_property $path startpoint]
        if {![get_property $start is_port]} {
            lappend instances [get_full_name [get_cells -of_objects $start]]
        }
    }
    set arrivals {}
    foreach name [lsort -unique $instances] {
        set pin [get_pins -quiet $name/CLK]
        if {$pin ne ""} {
            set arrival [clk_arrival $pin]
            if {$arrival ne ""} {
                dict set arrivals $name $arrival
            }
        }
    }
    if {[dict size $arrivals] == 0} {
        utl::error FLW 952 "post cts: no port register on clk"
    }
    return $arrivals
}

# Port registers more than 30 ps from the mean
proc outside {arrivals} {
    lassign [spread $arrivals] mean early late
    set count 0
    dict for {name arrival} $arrivals {
        if {abs($arrival - $mean) > 30.0} {
            incr count
        }
    }
    return $count
}

proc spread {arrivals} {
    set sum 0.0
    dict for {name arrival} $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    set mean [expr {$sum / [dict size $arrivals]}]
    set early 0.0
    set late 0.0
    dict for {name arrival} $arrivals {
        set early [expr {min($early, $arrival - $mean)}]
        set late  [expr {max($late, $arrival - $mean)}]
    }
    return [list $mean $early $late]
}

set port_arrival [port_arrivals]
lassign [spread $port_arrival] mean early late
puts [format "Port registers: %d on clk, mean %.1f ps, %+.1f to %+.1f ps about it" \
    [dict size $port_arrival] $mean $early $late]

set buffered 0
set early_leaves {}
dict for {name arrival} $port_arrival {
    if {$arrival < $mean - 15.0} {
        dict lappend early_leaves [[[$block findInst $name] findITerm CLK] getNet] $name
    }
}
dict for {leaf names} $early_leaves {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach name $names {
        lappend pins [get_pins $name/CLK]
        lassign [[$block findInst $name] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $names]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pins \
        -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]] \
        -buffer_name port_clock_$buffered -net_name port_clock_$buffered
    incr buffered
}
estimate_parasitics -placement
set port_arrival [port_arrivals]
lassign [spread $port_arrival] mean early late

# The buffer that drives a clock buffer's input, or NULL
proc upper_driver {buffer} {
    set input [$buffer findITerm A]
    if {$input eq "NULL"} {
        return NULL
    }
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[string match BUF* [[$driver getMaster] getName]]} {
                return $driver
            }
        }
    }
    return NULL
}

# Input net of a clock buffer's driver, if that driver is a buffer too
proc upper_net {buffer} {
    set input [$buffer findITerm A]
    if {$input eq "NULL"} {
        return NULL
    }
    set net [$input getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[string match BUF* [[$driver getMaster] getName]]} {
                return [[$driver findITerm A] getNet]
            }
        }
    }
    return NULL
}

set lifted 0
for {set pass 0} {$pass < 3} {incr pass} {
    set late_leaves {}
    dict for {name arrival} $port_arrival {
        if {$arrival > $mean + 25.0} {
            set leaf [[[$block findInst $name] findITerm CLK] getNet]
            if {[lsearch -exact $late_leaves $leaf] < 0} {
                lappend late_leaves $leaf
            }
        }
    }
    set pass_lifted 0
    foreach leaf $late_leaves {
        set driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        # The leaf's driver and the one above it first take the strongest
        # tree buffer, where that leaves fewer port registers outside.
        foreach buffer [list $driver [upper_driver $driver]] {
            if {$buffer eq "NULL" || [[$buffer getMaster] getName] eq "BUFx16f_ASAP7_75t_SL"} {
                continue
            }
            set old_master [[$buffer getMaster] getName]
            set old_outside [outside $port_arrival]
            replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */BUFx16f_ASAP7_75t_SL] 0]
            estimate_parasitics -placement
            set port_arrival [port_arrivals]
            lassign [spread $port_arrival] mean early late
            if {[outside $port_arrival] >= $old_outside} {
                replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */$old_master] 0]
                estimate_parasitics -placement
                set port_arrival [port_arrivals]
                lassign [spread $port_arrival] mean early late
            } else {
                incr lifted
                incr pass_lifted
                puts "Port registers: [$buffer getName] from $old_master to BUFx16f_ASAP7_75t_SL"
            }
        }
        set upper [upper_net $driver]
        if {$upper eq "NULL"} {
            continue
        }
        set input [$driver findITerm A]
        set old_net [$input getNet]
        set old_outside [outside $port_arrival]
        $input disconnect
        $input connect $upper
        estimate_parasitics -placement
        set port_arrival [port_arrivals]
        lassign [spread $port_arrival] mean early late
        if {[outside $port_arrival] >= $old_outside} {
            $input disconnect
            $input connect $old_net
            estimate_parasitics -placement
            set port_arrival [port_arrivals]
            lassign [spread $port_arrival] mean early late
        } else {
            incr lifted
            incr pass_lifted
            puts "Port registers: [$driver getName] fed from [$upper getName]"
        }
    }
    if {$pass_lifted == 0} {
        break
    }
}
puts "Port registers: $lifted changes to late leaves"

# A port register that is still more than 40 ps late moves to the nearest
# leaf of its own clock net (the same gate or root, named after the leaf's
# last "__"), within 40 um, whose registers arrive within 15 ps of the
# mean, where that brings it within 30 ps of the mean and moves no other
# port register further out. The passes above change whole leaves, and a
# leaf whose other registers arrive near the mean can keep a late port
# register (the bias ingress's ready register in the spine, R127). The
# reset synchronizers stay: rst_n and ring_rst_n are bounded by a maximum
# delay from the port, not by a budget against the clock.
proc leaf_arrivals {block} {
    set leaves {}
    foreach net [$block getNets] {
        if {![string match clknet_leaf_* [$net getName]]} {
            continue
        }
        set driver ""
        set sink ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {$sink eq "" && [[$iterm getMTerm] getName] eq "CLK"} {
                set sink [$iterm getInst]
            }
        }
        if {$driver ne "" && $sink ne ""} {
            set arrival [clk_arrival [get_pins [$sink getName]/CLK]]
            if {$arrival ne ""} {
                lappend leaves [list $net $driver $arrival]
            }
        }
    }
    return $leaves
}

proc clock_root {net} {
    return [lindex [split [string map {__ \x01} [$net getName]] \x01] end]
}

set moved 0
set leaves [leaf_arrivals $block]
dict for {name arrival} $port_arrival {
    lassign [spread $port_arrival] mean early late
    if {$arrival <= $mean + 40.0 || [string match *reset_sync* $name]} {
        continue
    }
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set clock_pin [$inst findITerm CLK]
    set old_net [$clock_pin getNet]
    set candidates {}
    foreach leaf $leaves {
        lassign $leaf net driver leaf_arrival
        if {$net eq $old_net || [clock_root $net] ne [clock_root $old_net]
            || abs($leaf_arrival - $mean) > 15.0} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        if {$distance <= 40.0} {
            lappend candidates [list $distance $net]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance net
        $clock_pin disconnect
        $clock_pin connect $net
        estimate_parasitics -placement
        set new_arrivals [port_arrivals]
        lassign [spread $new_arrivals] new_mean new_early new_late
        if {$new_late <= $late && $new_early >= $early
            && [dict get $new_arrivals $name] - $new_mean <= 30.0} {
            set port_arrival $new_arrivals
            incr moved
            puts [format "Port registers: %s from %s to %s (%.1f um), now %+.1f to %+.1f ps about the mean" \
                $name [$old_net getName] [$net getName] $distance $new_early $new_late]
            break
        }
        $clock_pin disconnect
        $clock_pin connect $old_net
        estimate_parasitics -placement
    }
}
set port_arrival [port_arrivals]
puts "Port registers: $moved late registers moved to another leaf"

estimate_parasitics -placement

lassign [spread [port_arrivals]] mean early late
puts [format "Port registers: %d leaves buffered, now mean %.1f ps, %+.1f to %+.1f ps about it" \
    $buffered $mean $early $late]

# Arrival at the top's registers, and at the partitions' flops through
# their timing views
report_clock_latency -include_internal_latency -clock clk
report_clock_skew -include_internal_latency -clock clk

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source $::env(COMMON_FLOW)/scan_restitch.tcl
estimate_parasitics -placement

# The kit's delay cells give a path its hold delay in one cell where
# buffers stand two or three deep. The platform bars them only with the
# fractional-drive cells, and the router reaches their pins.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

repair_timing_helper {*}[env_var_or_empty HOLD_REPAIR_ARGS]

detailed_placement
check_placement -verbose
