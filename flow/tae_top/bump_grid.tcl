# ============================================================================
# bump_grid.tcl
# Bump places for the power grid and its sources
# ============================================================================

# Bumps sit on a square grid centred on the die with every pad inside it.
# VDD and VSS alternate in a checkerboard, VDD on the bump at the lower left.

proc bump_first {length pitch pad} {
    set count [expr {int(floor(($length - $pad) / $pitch)) + 1}]
    return [expr {($length - ($count - 1) * $pitch) / 2.0}]
}

# Returns {net x y} for every bump of a die of the given size
proc bump_places {width height pitch pad} {
    set first_x [bump_first $width $pitch $pad]
    set first_y [bump_first $height $pitch $pad]
    set places {}
    for {set column 0} {$first_x + $column * $pitch <= $width - $pad / 2.0 + 1e-6} {incr column} {
        for {set row 0} {$first_y + $row * $pitch <= $height - $pad / 2.0 + 1e-6} {incr row} {
            set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
            lappend places [list $net [expr {$first_x + $column * $pitch}] [expr {$first_y + $row * $pitch}]]
        }
    }
    return $places
}
