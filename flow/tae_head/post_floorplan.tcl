# ============================================================================
# post_floorplan.tcl
# Partition pins and scan flops
# ============================================================================

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin lies on the west edge, which faces the spine in the
# unmirrored copies. The groups run from north to south in the order of the
# top's data flow: load, bias, result, scan, then the rest, except clk,
# which stands at the middle of the edge so that the tree starts at the
# partition's centre line. The layers alternate between M4 and M6 from pin
# to pin.

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]

set groups {load_* bias_* res_* scan_*}
set ordered [dict create]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set group [llength $groups]
    for {set index 0} {$index < [llength $groups]} {incr index} {
        if {[string match [lindex $groups $index] $name]} {
            set group $index
            break
        }
    }
    # Sort by port name, then by bit number
    set bit 0
    set base $name
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    dict lappend ordered $group [list $base $bit $name]
}

set pins {}
foreach group [lsort -integer [dict keys $ordered]] {
    foreach entry [lsort -index 0 [lsort -integer -index 1 [dict get $ordered $group]]] {
        if {[lindex $entry 2] ne "clk"} {
            lappend pins [lindex $entry 2]
        }
    }
}
set pins [linsert $pins [expr {[llength $pins] / 2}] clk]

set top    [expr {double([$core yMax]) / $micron}]
set bottom [expr {double([$core yMin]) / $micron}]
set pitch  [expr {($top - $bottom) / [llength $pins]}]

set layers {M4 M6}
for {set index 0} {$index < [llength $pins]} {incr index} {
    set y [expr {$top - ($index + 0.5) * $pitch}]
    place_pin -pin_name [lindex $pins $index] -layer [lindex $layers [expr {$index % 2}]] \
        -location [list 0 $y] -force_to_die_boundary
}
puts [format "Placed %d pins on the west edge, %.3f um apart" [llength $pins] $pitch]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source $::env(COMMON_FLOW)/scan_swap.tcl
