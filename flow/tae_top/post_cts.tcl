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
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Arrival at the top's registers, and at the partitions' flops through
# their timing views
report_clock_latency -include_internal_latency -clock clk
report_clock_skew -include_internal_latency -clock clk

repair_timing_helper {*}[env_var_or_empty HOLD_REPAIR_ARGS]

detailed_placement
check_placement -verbose
