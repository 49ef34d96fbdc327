# ============================================================================
# vt_share.tcl
# SLVT share of the standard cells in the final netlists
# ============================================================================

# Usage: tclsh vt_share.tcl TOP_NETLIST HEAD_NETLIST

set limit 32.0

if {[llength $argv] != 2} {
    puts "usage: tclsh vt_share.tcl TOP_NETLIST HEAD_NETLIST"
    exit 2
}
lassign $argv top_netlist head_netlist

# {cells slvt {master count}} of one module
proc count_cells {path module} {
    if {![file readable $path]} {
        puts "ERROR $path cannot be read"
        exit 2
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -line "^\\s*module\\s+$module\\s*\\(" $text]} {
        puts "ERROR $path holds no module $module"
        exit 2
    }

    set cells 0
    set slvt 0
    set masters {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]} continue
        dict incr masters $master
        if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master -> flavor]} {
            incr cells
            if {$flavor eq "SL"} {
                incr slvt
            }
        }
    }
    if {$cells == 0} {
        puts "ERROR $path holds no standard cells"
        exit 2
    }
    return [list $cells $slvt $masters]
}

lassign [count_cells $top_netlist tae_top] top_cells top_slvt top_masters
lassign [count_cells $head_netlist tae_head] head_cells head_slvt head_masters

set copies [expr {[dict exists $top_masters tae_head] ? [dict get $top_masters tae_head] : 0}]
if {$copies != 4} {
    puts "ERROR $top_netlist holds $copies tae_head instances, not four"
    exit 2
}

# ----------------------------------------------------------------------------
# Shares by level
# ----------------------------------------------------------------------------

set rows [list \
    [list "tae_head (each copy)" $head_cells $head_slvt] \
    [list "tae_top logic" $top_cells $top_slvt] \
    [list "Engine (4 x tae_head + top)" [expr {$copies * $head_cells + $top_cells}] \
         [expr {$copies * $head_slvt + $top_slvt}]]]

set format "%-28s %9s %9s %8s  %s"
puts [format $format Level Cells SLVT Share Verdict]
set misses 0
foreach row $rows {
    lassign $row label cells slvt
    set share [expr {100.0 * $slvt / $cells}]
    set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr misses
    }
    puts [format $format $label $cells $slvt [format %.1f%% $share] $verdict]
}
puts "Limit: [format %.0f $limit]% SLVT (cells ending in _SL) among the standard cells."

if {$misses} {
    puts "VT SHARE FAIL ($misses)"
    exit 1
}
puts "VT SHARE PASS"
