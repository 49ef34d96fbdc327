# ============================================================================
# macro_place.tcl
# SRAM block at the east edge of the partition
# ============================================================================

# The four SRAMs stand in two columns against the east edge, unrotated, with
# their pins on the west edge facing the datapath. The keys sit in the north
# row beside the score lanes and the values in the south row beside the
# value lanes. The channel between the columns gives the outer column's pins
# their access.

set block   [ord::get_db_block]
set micron  [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set channel [expr {round($::env(HEAD_PIN_CHANNEL) * $micron)}]

# SRAM pins lie on the M4 tracks only from an origin on the M4 pitch.
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]

proc snap_down {value step} {
    expr {($value / $step) * $step}
}

proc snap_up {value step} {
    expr {(($value + $step - 1) / $step) * $step}
}

# ----------------------------------------------------------------------------
# Columns and rows
# ----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend srams $inst
    }
}
if {[llength $srams] != 4} {
    utl::error FLW 901 "expected 4 fakeram_256x128 instances, found [llength $srams]"
}

set master [[lindex $srams 0] getMaster]
set width  [$master getWidth]
set height [$master getHeight]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set outer_x    [snap_down [expr {[$core xMax] - $width}] $site_width]
set inner_x    [snap_down [expr {$outer_x - $channel - $width}] $site_width]
set key_y      [snap_down [expr {[$core yMax] - $height}] $m4_pitch]
set value_y    [snap_up [$core yMin] $m4_pitch]

set places [dict create \
    key_low    [list $inner_x $key_y] \
    key_high   [list $outer_x $key_y] \
    value_low  [list $inner_x $value_y] \
    value_high [list $outer_x $value_y]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

foreach inst $srams {
    set name [$inst getName]
    set role ""
    foreach candidate [dict keys $places] {
        if {[string match "*u_${candidate}*" $name]} {
            set role $candidate
        }
    }
    if {$role eq ""} {
        utl::error FLW 902 "SRAM $name matches none of [dict keys $places]"
    }
    lassign [dict get $places $role] x y
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    puts [format "SRAM %-28s %-10s at (%.3f, %.3f) R0" $name $role \
        [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}
