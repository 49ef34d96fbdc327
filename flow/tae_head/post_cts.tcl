# ============================================================================
# post_cts.tcl
# SRAM clocks, scan order and port budgets on the built tree, then repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree clocks each SRAM on a leaf of its own about 20 ps after the gated
# registers that drive its address, data and enables, whose inputs then
# need 50 ps of hold delay. Each SRAM is clocked from the net three levels
# above its leaf through a buffer of its own, about 40 ps earlier, which
# leaves setup into it ample and gives its read data the same time more.
set sram_levels_up 3
set sram_buffer    BUFx8_ASAP7_75t_SL

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    for {set level 0} {$level < $sram_levels_up} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    $pin disconnect
    $pin connect $net
    set box [$pin getBBox]
    insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins [$inst getName]/clk] \
        -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]] \
        -buffer_name [$inst getName]_clock -net_name [$inst getName]_clock
    puts "SRAM [$inst getName] clocked from [$net getName], $level levels above its leaf"
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source $::env(COMMON_FLOW)/scan_restitch.tcl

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
read_sdc $::env(HEAD_SDC_FILE)
unset_case_analysis [get_ports scan_en]

# The kit's delay cells give a link its hold delay in one cell where
# buffers stand two or three deep. The platform bars them only with the
# fractional-drive cells, and the router reaches their pins.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

repair_timing_helper

# The scan enable input is timed in shift alone, against the scan clock's
# own budgets, so hold is repaired once more with the shift mode in view.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
estimate_parasitics -placement
read_sdc $::env(HEAD_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)

detailed_placement
check_placement -verbose
