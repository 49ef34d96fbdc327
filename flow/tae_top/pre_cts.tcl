# ============================================================================
# pre_cts.tcl
# Clock multiplexers placed and buffered, SRAM clocks set aside
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock multiplexers
# ----------------------------------------------------------------------------

# Placement pulls the multiplexers toward the scan clock pins on the west
# edge, and the tree then starts far from every sink. They are moved into
# the channel between the partitions: the top's own to the middle of the
# core, where its register tree starts, and each partition's to the column
# of that partition's clock pin. The tree then runs from there to the pin,
# and the scan clocks stay in the channel. Legal placement takes each to
# the nearest free site.
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set clock_net [[$block findBTerm clk] getNet]

set muxes {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] ni $muxes} {
        lappend muxes [$iterm getInst]
    }
}

foreach mux $muxes {
    set output [$mux findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set x $middle_x
    foreach load [[$output getNet] getITerms] {
        if {[[[$load getInst] getMaster] getName] eq $::env(TOP_PARTITION_MASTER)} {
            set x [[$load getBBox] xMin]
        }
    }
    $mux setLocation $x $middle_y
    $mux setPlacementStatus PLACED
    puts [format "Clock multiplexer %s moved to (%.3f, %.3f)" [$mux getName] \
        [expr {double($x) / $dbu}] [expr {double($middle_y) / $dbu}]]
}

detailed_placement

# ----------------------------------------------------------------------------
# Scan clock ports
# ----------------------------------------------------------------------------

# The scan clocks switch in shift, so each gets a buffer at its pin, which
# buffer_ports leaves out under the case analysis of function mode.
set port_buffer BUFx4f_ASAP7_75t_L
foreach bterm [$block getBTerms] {
    if {![string match scan_clk* [$bterm getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {double([$box xMax]) / $dbu + 1.0}]
    set y [expr {double([$box yMin]) / $dbu}]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] \
        -location [list $x $y] -buffer_name [$bterm getName]_buffer -net_name [$bterm getName]_buffered
}

# The select nets now run along the channel too. They are constant in both
# modes, so repair leaves them to their small drivers, and each gets a
# strong buffer beside its driver.
set select_buffer BUFx6f_ASAP7_75t_L
set select_nets {}
foreach mux $muxes {
    foreach iterm [$mux getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || $net eq $clock_net || $net in $select_nets} {
            continue
        }
        if {[llength [$net getBTerms]] || [string match scan_clk* [$net getName]]} {
            continue
        }
        lappend select_nets $net
    }
}
foreach net $select_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
        }
    }
    insert_buffer -buffer_cell $select_buffer -net [get_nets [$net getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name select_buffer -net_name select_buffered
}

# Slew and load on the nets that the moves stretched
estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder puts the SRAMs on a macro tree of their own, clocked well
# before the registers around them. Their clock pins leave the net here, and
# post_cts.tcl hangs each on the register tree.
set ::tae_sram_clocks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TOP_SRAM_MASTER)} {
        continue
    }
    set pin [$inst findITerm clk]
    dict set ::tae_sram_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}
puts "Clock pins of [dict size $::tae_sram_clocks] SRAMs set aside"
