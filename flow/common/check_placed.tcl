# ============================================================================
# check_placed.tcl
# Constraint, macro and supply checks on a placed level
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set mode    $::env(CHECK_MODE)
set ::report [open $::env(CHECK_REPORT) w]
set ::faults 0

proc check_fault {text} {
    puts $::report "FAIL $text"
    puts "FAIL $text"
    incr ::faults
}

proc check_pass {text} {
    puts $::report "PASS $text"
    puts "PASS $text"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Queries that find nothing are counted while the SDC is read.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::sdc_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::sdc_QUERY {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::sdc_$query ::$query
}
if {[llength $::empty_queries]} {
    check_fault "$mode: [llength $::empty_queries] SDC queries match nothing: [join $::empty_queries {; }]"
} else {
    check_pass "$mode: every SDC query matches"
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set async_inputs {}
if {[info exists ::env(CHECK_ASYNC_INPUTS)]} {
    set async_inputs $::env(CHECK_ASYNC_INPUTS)
}

proc is_async_input {port} {
    foreach pattern $::async_inputs {
        if {[string match $pattern $port]} {
            return 1
        }
    }
    return 0
}

# An endpoint that only asynchronous or static inputs reach has no clock
# to be timed against; it keeps their bound and is not counted.
set setup_report $::env(CHECK_REPORT).setup
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $setup_report
set channel [open $setup_report]
set warnings 0
set excused 0
set listing 0
foreach line [split [read $channel] "\n"] {
    if {[string match -nocase *warning* $line]} {
        set listing [string match "*unconstrained endpoints*" $line]
        if {!$listing} {
            incr warnings
        }
        continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    set starts [expr {$pin eq "" ? {} : [get_fanin -to $pin -startpoints_only]}]
    set static [expr {[llength $starts] > 0}]
    foreach start $starts {
        if {![get_property $start is_port] || ![is_async_input [get_full_name $start]]} {
            set static 0
        }
    }
    if {$static} {
        incr excused
    } else {
        incr warnings
    }
}
close $channel
if {$warnings > 0} {
    check_fault "$mode: check_setup gives $warnings warnings ($setup_report)"
} else {
    check_pass "$mode: check_setup is clean, but for $excused endpoints reached from asynchronous or static inputs alone"
}

# Inputs without an input delay: only the asynchronous ones that the level
# names, which carry a set_max_delay instead
set delay_report $::env(CHECK_REPORT).input_delay
check_setup -verbose -no_input_delay > $delay_report
set channel [open $delay_report]
set undelayed {}
foreach line [split [read $channel] "\n"] {
    set word [string trim $line]
    if {$word ne "" && ![string match -nocase *warning* $word] && [llength $word] == 1} {
        lappend undelayed $word
    }
}
close $channel
set stray {}
foreach port $undelayed {
    set listed 0
    foreach pattern $async_inputs {
        if {[string match $pattern $port]} {
            set listed 1
        }
    }
    if {!$listed} {
        lappend stray $port
    }
}
if {[llength $stray] > 0} {
    check_fault "$mode: inputs without input delay: $stray"
} else {
    check_pass "$mode: every input has an input delay, or is asynchronous ([llength $undelayed])"
}

puts $::report [format "INFO %s: worst setup slack %.1f ps, total negative %.1f ps, worst hold slack %.1f ps" \
    $mode [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
# Mirrored copies are allowed where the level asks for them, never a turn
set orients R0
if {[info exists ::env(CHECK_ORIENTS)]} {
    set orients $::env(CHECK_ORIENTS)
}
set macro_faults 0
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        check_fault "$name is [$inst getPlacementStatus], not fixed"
        incr macro_faults
    }
    if {[$inst getOrient] ni $orients} {
        check_fault "$name is turned to [$inst getOrient]"
        incr macro_faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        check_fault "$name lies outside the core"
        incr macro_faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        check_fault "$name is off the manufacturing grid"
        incr macro_faults
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[string compare $name [$other getName]] < 0
            && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            check_fault "$name overlaps [$other getName]"
            incr macro_faults
        }
    }
}
if {!$macro_faults} {
    check_pass "[llength $macros] macros placed, unrotated, inside the core and apart"
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Utilization counts the cells over the core beside the SRAM block, which
# reaches from the inner SRAMs' halo to the east edge.
set micron [$block getDbUnitsPerMicron]
set sram_west [$core xMax]
foreach inst $macros {
    set sram_west [expr {min($sram_west, [[$inst getBBox] xMin])}]
}
set sram_west [expr {$sram_west - round($::env(MACRO_ROWS_HALO_X) * $micron)}]
set logic_area [expr {double($sram_west - [$core xMin]) * ([$core yMax] - [$core yMin]) / ($micron * $micron)}]

set cell_area 0.0
set vt_count [dict create]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
        dict incr vt_count $vt
        incr cells
    }
}
puts $::report [format "INFO cells %d, cell area %.1f um2, utilization beside the SRAM block %.1f%%" \
    $cells $cell_area [expr {100.0 * $cell_area / $logic_area}]]
puts $::report [format "INFO Vt share: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
    [expr {100.0 * [dict get $vt_count L] / $cells}] [expr {100.0 * [dict get $vt_count R] / $cells}] \
    [expr {100.0 * [dict get $vt_count SL] / $cells}]]

set placement_report $::env(CHECK_REPORT).placement
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
    check_fault "check_placement: $message"
} else {
    check_pass "check_placement is clean"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins} {
    check_fault "$open_pins supply pins are on no net"
} else {
    check_pass "every supply pin is on a net"
}

foreach net {VDD VSS} {
    set grid_report $::env(CHECK_REPORT).$net
    if {[catch {check_power_grid -net $net -error_file $grid_report} message]} {
        check_fault "check_power_grid $net: $message"
    } else {
        check_pass "check_power_grid $net is clean"
    }
}

close $::report
if {$::faults} {
    utl::error FLW 930 "$faults checks failed in mode $mode, see $::env(CHECK_REPORT)"
}
