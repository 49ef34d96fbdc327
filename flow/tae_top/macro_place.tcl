# ============================================================================
# macro_place.tcl
# Partition and bias SRAM places of the top
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

# Heads come from the partition instance names (u_head<n>), SRAMs from the
# wrapper names (u_bias_h<head>_b<buffer>).
set heads {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq $::env(TOP_PARTITION_MASTER)} {
        if {![regexp {u_head(\d+)} $name -> head]} {
            utl::error FLW 911 "macro place: partition $name has no head number"
        }
        dict set heads $head $inst
    } elseif {$master eq $::env(TOP_SRAM_MASTER)} {
        if {![regexp {_h(\d+)_b(\d+)} $name -> head buffer]} {
            utl::error FLW 912 "macro place: SRAM $name has no head and buffer number"
        }
        dict set srams $head $buffer $inst
    }
}

if {[dict size $heads] != 4} {
    utl::error FLW 913 "macro place: found [dict size $heads] partitions, expected 4"
}
set sram_count 0
dict for {head buffers} $srams {
    incr sram_count [dict size $buffers]
}
if {$sram_count != 8} {
    utl::error FLW 914 "macro place: found $sram_count bias SRAMs, expected 8"
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]

set head_master [[dict get $heads 0] getMaster]
set head_width  [microns [$head_master getWidth]]
set head_height [microns [$head_master getHeight]]

set sram_master [[dict get $srams 0 0] getMaster]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

set halo     $::env(MACRO_ROWS_HALO_X)
set middle_x [expr {($core_left + $core_right) / 2.0}]

# A partition's pins land on the top's tracks only at a height on every pin
# layer's pitch (M4 and M6 give 0.192 um). place_macro would round up and
# push the north copies out of the core, so the heights are rounded inward
# here.
proc gcd {a b} {
    return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}]
}
set step 1
foreach mterm [$head_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set pitch [[$box getTechLayer] getPitch]
            set step [expr {$step * $pitch / [gcd $step $pitch]}]
        }
    }
}
set step [microns $step]
set north_y [expr {floor(($core_top - $head_height) / $step + 1e-9) * $step}]
set south_y [expr {ceil($core_bottom / $step - 1e-9) * $step}]
set channel [expr {$north_y - $south_y - $head_height}]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The master has its pins on the west edge. Eastern copies stay R0 and face
# the spine as they are; western copies are mirrored about the vertical axis.
set head_places [dict create \
    0 [list $core_left                         $north_y MY] \
    1 [list [expr {$core_right - $head_width}] $north_y R0] \
    2 [list $core_left                         $south_y MY] \
    3 [list [expr {$core_right - $head_width}] $south_y R0]]

set placed {}
dict for {head place} $head_places {
    lassign $place x y orientation
    set inst [dict get $heads $head]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    lappend placed $inst
}

# ----------------------------------------------------------------------------
# Bias SRAM columns
# ----------------------------------------------------------------------------

# The macro's pins are on its west edge. The west column (heads 0 and 2)
# stays R0 so its pins face west, and the east column (heads 1 and 3) is
# mirrored to face east. The backs of the columns meet in the middle of the
# spine, two keep-outs apart.
set west_x [expr {$middle_x - $halo - $sram_width}]
set east_x [expr {$middle_x + $halo}]

# A head's pair stands against the channel, so the ends of the spine stay
# free for the load ingress (north) and the result merge (south).
set north_pair_y $north_y
set south_pair_y [expr {$south_y + $head_height - 2.0 * $sram_height - 2.0 * $halo}]

set column_places [dict create \
    0 [list $west_x $north_pair_y R0] \
    1 [list $east_x $north_pair_y MY] \
    2 [list $west_x $south_pair_y R0] \
    3 [list $east_x $south_pair_y MY]]

dict for {head place} $column_places {
    lassign $place x y orientation
    foreach buffer [lsort -integer [dict keys [dict get $srams $head]]] {
        set inst [dict get $srams $head $buffer]
        set sram_y [expr {$y + $buffer * ($sram_height + 2.0 * $halo)}]
        place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation
        $inst setPlacementStatus FIRM
        lappend placed $inst
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A hard placement blockage over each macro and its keep-out holds cells
# out of the keep-out in every later placement step.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $placed {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - $halo_dbu)}] \
        [expr {max([$core yMin], [$box yMin] - $halo_dbu)}] \
        [expr {min([$core xMax], [$box xMax] + $halo_dbu)}] \
        [expr {min([$core yMax], [$box yMax] + $halo_dbu)}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "%-28s %-18s %10s %10s %5s" Instance Master x y Orient]
foreach inst $placed {
    lassign [$inst getLocation] x y
    puts [format "%-28s %-18s %10.3f %10.3f %5s" [$inst getName] [[$inst getMaster] getName] \
        [microns $x] [microns $y] [$inst getOrient]]
}
puts [format "Channel between the partitions on each side: %.3f um" $channel]
