# ============================================================================
# bumps.tcl
# Bump feed points for the IR-drop sign-off
# ============================================================================

# BUMP_DB names a layout with its grid, and BUMP_SOURCES the file to write.

source [file join [file dirname [info script]] bump_grid.tcl]

read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set pitch $::env(TOP_BUMP_PITCH)
set pad   $::env(TOP_BUMP_PAD)

# ----------------------------------------------------------------------------
# M9 straps of each net
# ----------------------------------------------------------------------------

set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        utl::error FLW 941 "bumps: no net $net_name"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            dict lappend straps $net_name [list \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Source points under each pad
# ----------------------------------------------------------------------------

# A pad feeds every strap of its own net that runs under it, at four points
# along each strap spread over the pad's height.
set die [$block getDieArea]
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

set points [dict create VDD {} VSS {}]
set bumps  [dict create VDD 0 VSS 0]
foreach place [bump_places $width $height $pitch $pad] {
    lassign $place net_name bump_x bump_y
    set under 0
    foreach strap [dict get $straps $net_name] {
        lassign $strap x1 y1 x2 y2
        set centre [expr {($x1 + $x2) / 2.0}]
        if {abs($centre - $bump_x) > $pad / 2.0 || $y1 > $bump_y - $pad / 2.0 || $y2 < $bump_y + $pad / 2.0} {
            continue
        }
        foreach step {-3 -1 1 3} {
            dict lappend points $net_name [format {["M9", %.3f, %.3f]} $centre [expr {$bump_y + $step * $pad / 8.0}]]
        }
        incr under
    }
    if {$under == 0} {
        utl::error FLW 942 [format "bumps: no %s strap under the bump at (%.3f, %.3f)" $net_name $bump_x $bump_y]
    }
    dict incr bumps $net_name
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set file [open $::env(BUMP_SOURCES) w]
puts $file [format "# Keys of the \[power\] table: %d VDD and %d VSS bumps, %.0f um pitch, %.0f um pads, die %.3f x %.3f um" \
    [dict get $bumps VDD] [dict get $bumps VSS] $pitch $pad $width $height]
foreach net_name {VDD VSS} {
    puts $file "sources.$net_name = \["
    puts $file "    [join [dict get $points $net_name] ",\n    "],"
    puts $file "\]"
}
close $file

puts [format "Bump sources: %d VDD bumps (%d points), %d VSS bumps (%d points), written to %s" \
    [dict get $bumps VDD] [llength [dict get $points VDD]] \
    [dict get $bumps VSS] [llength [dict get $points VSS]] $::env(BUMP_SOURCES)]
