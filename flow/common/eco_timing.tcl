# ============================================================================
# eco_timing.tcl
# Timing ECO on a routed level, function mode
# ============================================================================

# The last misses after routing are a few port paths whose hold cells were
# sized on estimated wires, and scan links whose clock skew grew with the
# clock routes. This stage times the extracted routes in function mode. On
# each path under the setup margin it steps a hold cell down one size or
# moves another cell to SLVT, where hold at FF keeps its margin. Each
# endpoint under the hold margin whose setup slack exceeds 100 ps gets a
# delay cell at its pin, kept where the end still meets the setup margin,
# in up to three rounds.
# A smallest hold cell on a path that still misses setup is taken out
# where hold keeps its margin without it. The
# changed cells' nets are routed again, and every other cell keeps its
# place and wires.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    source $::env(LAYER_PARASITICS_FILE)
}
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Function mode on extracted wires
# ----------------------------------------------------------------------------

# The wires are extracted before the constraints are read, so that the port
# budgets take as reference the register nearest the mean clock arrival
# with the wires in, as sign-off does. An extraction that reached only some
# scenes moved that reference and read 60 ps apart from sign-off. Cells are
# only resized or swapped in threshold voltage, which keeps every net and
# its extraction.
# The extraction is written out and read back, which annotates every
# scene, as sign-off's reader does. The constraints are read after the
# wires. The session holds the function mode alone: with the shift mode
# loaded beside it (R85, R87) the function scenes took the shift mode's
# clocks. Shift hold is kept by the margin, which covers the 6 ps by which
# the shift mode's input reference stood later than the function mode's
# on the top (R84).
proc extract_routes {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
}

extract_routes 5_4_eco_start
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set hold_scenes fast
set report_scenes {slow fast}

proc report_scenes {label} {
    foreach scene $::report_scenes {
        puts [format "ECO timing %-6s scene %-10s worst setup %8.1f ps, worst hold %8.1f ps" $label $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}

report_scenes start

# ----------------------------------------------------------------------------
# Repair of the failing setup paths
# ----------------------------------------------------------------------------

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Fill goes, and comes back once the changed cells are placed
set fill_removed 0
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "ECO timing: $fill_removed fill cells removed"

global_route -start_incremental

# Worst slack at SS (max) or FF (min) through or to a pin
proc pin_slack {side pin {where -through}} {
    set worst 1e9
    foreach scene [expr {$side eq "max" ? "slow" : $::hold_scenes}] {
        set path [lindex [find_timing_paths $where $pin -path_delay $side -scenes $scene \
                              -group_path_count 1] 0]
        if {$path ne ""} {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

# Hold slack at FF through every output of an instance
proc hold_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set worst [expr {min($worst, [pin_slack min $pin])}]
    }
    return $worst
}

# A hold cell steps down one size; any other cell goes to SLVT.
proc faster_cell {master} {
    if {[regexp {^HB([2-4])xp67_ASAP7_75t_(.*)$} $master -> size vt]} {
        return "HB[expr {$size - 1}]xp67_ASAP7_75t_$vt"
    }
    if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> cell]} {
        return "${cell}_ASAP7_75t_SL"
    }
    return ""
}

set swaps 0
for {set round 0} {$round < 8} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes slow -slack_max $::env(ECO_SETUP_MARGIN) \
                   -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        break
    }
    set cells [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            set name [get_full_name $inst]
            set master [get_property $inst ref_name]
            if {![dict exists $cells $name] && ![string match clkbuf* $name]
                && ![regexp {^(SDF|DFF|ICG|fakeram|tae_head)} $master]} {
                dict set cells $name [get_full_name $pin]
            }
        }
    }
    set round_swaps 0
    dict for {name pin_name} $cells {
        set inst [get_cells $name]
        set master [get_property $inst ref_name]
        set faster [faster_cell $master]
        if {$faster eq "" || ![llength [get_lib_cells -quiet */$faster]]} {
            continue
        }
        set pin [get_pins $pin_name]
        set before [pin_slack max $pin]
        replace_cell $inst [lindex [get_lib_cells */$faster] 0]
        if {[hold_slack $inst] < $::env(ECO_HOLD_MARGIN) || [pin_slack max $pin] <= $before} {
            replace_cell $inst [lindex [get_lib_cells */$master] 0]
        } else {
            incr round_swaps
        }
    }
    puts "ECO timing: round $round, [llength $paths] paths under the margin, $round_swaps cells changed"
    incr swaps $round_swaps
    if {$round_swaps == 0} {
        break
    }
}
puts "ECO timing: $swaps cells changed in all"

# A hold cell of the smallest size on a path that still misses the setup
# margin is taken out where every pin it fed keeps the hold margin at FF
# without it and gains setup; otherwise it goes back in. Such a cell was
# put in by the hold repair on estimated wires, or for a path that another
# hold cell now covers.
set hold_cells [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $::env(ECO_SETUP_MARGIN) \
                  -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        if {[regexp {^HB1xp67_} [get_property $inst ref_name]]} {
            dict set hold_cells [get_full_name $inst] 1
        }
    }
}
set hold_removed 0
set hold_loads {}
foreach name [dict keys $hold_cells] {
    set inst [$block findInst $name]
    if {$name eq "" || $inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
    }
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
    set setup_before [tcl::mathfunc::min {*}[lmap load $loads {pin_slack max $load -to}]]
    remove_buffers $name
    set hold_after [tcl::mathfunc::min {*}[lmap load $loads {pin_slack min $load -to}]]
    set setup_after [tcl::mathfunc::min {*}[lmap load $loads {pin_slack max $load -to}]]
    if {$hold_after < $::env(ECO_HOLD_MARGIN) || $setup_after <= $setup_before} {
        insert_buffer -buffer_cell $master -load_pins $loads -buffer_name $name -net_name ${name}_net \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        continue
    }
    puts [format "ECO timing: hold cell %s taken out, setup %.1f to %.1f ps, hold %.1f ps" \
        $name $setup_before $setup_after $hold_after]
    foreach load $loads {
        lappend hold_loads [get_full_name $load]
    }
    incr hold_removed
}
puts "ECO timing: $hold_removed hold cells taken out"

# Delay cells on ends that miss hold by a little and have setup to spare.
# An end that one cell leaves under the margin gets another in the next
# round, up to three.
set delay_master [lindex [get_lib_cells */$::env(ECO_DELAY_CELL)] 0]
set delay_cells 0
for {set round 0} {$round < 3} {incr round} {
    set paths [find_timing_paths -path_delay min -scenes $hold_scenes -slack_max $::env(ECO_HOLD_MARGIN) \
                   -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
    set round_cells 0
    foreach path $paths {
        set end [get_property $path endpoint]
        if {[get_property $end is_port]} {
            continue
        }
        # The delay cell adds some 20 to 50 ps at SS; it stays only where
        # the end keeps the setup margin with it and gains hold.
        set hold_before [pin_slack min $end -to]
        if {[pin_slack max $end -to] < 100} {
            continue
        }
        # The cell stands at the pin, which on an SRAM or a partition lies
        # far from the block's origin.
        set box [[$block findITerm [get_full_name $end]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set name "eco_hold_[expr {$delay_cells + $round_cells}]"
        set cell [insert_buffer -buffer_cell $delay_master -load_pins [list $end] -buffer_name $name \
            -net_name ${name}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
        if {[pin_slack max $end -to] < $::env(ECO_SETUP_MARGIN) || [pin_slack min $end -to] <= $hold_before} {
            remove_buffers [get_full_name $cell]
            continue
        }
        incr round_cells
    }
    puts "ECO timing: delay round $round, [llength $paths] ends under the hold margin, $round_cells delay cells"
    incr delay_cells $round_cells
    if {$round_cells == 0} {
        break
    }
}
puts "ECO timing: $delay_cells delay cells at ends under the hold margin"

# Resized and new cells move to legal sites; the others stay where they are.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Changed cells and their nets
# ----------------------------------------------------------------------------

set changed_nets [dict create]
set cells_added 0
set cells_changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} {
        continue
    }
    if {![dict exists $cells_before $name]} {
        incr cells_added
    } else {
        lassign [dict get $cells_before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            continue
        }
        incr cells_changed
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set changed_nets [$net getName] $net
        }
    }
}
# The pins that a removed hold cell fed now hang on its input net.
foreach load $hold_loads {
    set slash [string last / $load]
    set iterm [[$block findInst [string range $load 0 [expr {$slash - 1}]]] findITerm [string range $load [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        dict set changed_nets [$net getName] $net
    }
}
set cells_removed 0
dict for {name entry} $cells_before {
    if {![string match FILLER_* $name] && [$block findInst $name] eq "NULL"} {
        incr cells_removed
    }
}
puts "ECO timing: $cells_added cells added, $cells_removed removed, $cells_changed resized or moved, [dict size $changed_nets] nets to route"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_timing_congestion.rpt

dict for {name net} $changed_nets {
    # A net that a removed buffer merged away no longer exists.
    if {[$block findNet $name] eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

detailed_route -output_drc $::env(REPORTS_DIR)/eco_timing_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

puts "ECO timing: antenna check [check_antennas]"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_routes 5_4_eco_end
report_scenes end

write_db $::env(ECO_RESULT_ODB)
