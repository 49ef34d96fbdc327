# ============================================================================
# outline.tcl
# Top die outline derived from the partition's size
# ============================================================================

# The die follows the partition LEF that the flow reads, so a new partition
# size moves the outline with it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 901 "outline: master $name is not loaded"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] \
                 [expr {double([$master getHeight]) / $dbu}]]
}

proc round_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

lassign [master_size $::env(TOP_PARTITION_MASTER)] head_width head_height
lassign [master_size $::env(TOP_SRAM_MASTER)] sram_width sram_height

set halo        $::env(MACRO_ROWS_HALO_X)
set strip       $::env(TOP_STRIP_WIDTH)
set channel_min $::env(TOP_CHANNEL_MIN)
set channel_max $::env(TOP_CHANNEL_MAX)
set utilization $::env(TOP_UTILIZATION)
set growth      $::env(TOP_CELL_GROWTH)
set margin      $::env(TOP_CORE_MARGIN)

# Standard-cell area of the netlist, macros left out
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cell_count
}

# ----------------------------------------------------------------------------
# Width: two partitions and the spine
# ----------------------------------------------------------------------------

# Core edges are kept on 0.432 um in x (8 sites, 9 M5 tracks) and 2.16 um
# in y (8 rows, 45 M4 tracks), so macros and pins land on the grids. The
# core margin keeps the edge rails and strap ends inside the die.
set x_step 0.432
set y_step 2.16

set core_height [round_up [expr {2.0 * $head_height + $channel_min}] $y_step]
set channel     [expr {$core_height - 2.0 * $head_height}]

# From each partition edge the spine holds a keep-out, a logic strip, the
# SRAM's pin-side keep-out, the SRAM and its back keep-out. The strip
# widens in 0.432 um steps until the grown cell area fits the utilization
# target over the die outside the macros and their keep-outs.
set head_area [expr {4.0 * ($head_width + $halo) * ($head_height + $halo)}]
set sram_area [expr {8.0 * ($sram_width + 2.0 * $halo) * ($sram_height + 2.0 * $halo)}]
set needed    [expr {$cell_area * $growth / $utilization}]
while {1} {
    set spine      [expr {2.0 * ($halo + $strip + 2.0 * $halo + $sram_width)}]
    set core_width [round_up [expr {2.0 * $head_width + $spine}] $x_step]
    set spine      [expr {$core_width - 2.0 * $head_width}]
    set free       [expr {$core_width * $core_height - $head_area - $sram_area}]
    if {$needed <= $free} {
        break
    }
    set strip [expr {$strip + $x_step}]
}
set strip [expr {$spine / 2.0 - 3.0 * $halo - $sram_width}]

# ----------------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------------

set pair [expr {2.0 * $sram_height + 2.0 * $halo}]

puts "Outline of $::env(DESIGN_NAME)"
puts [format "  %-34s %8.3f x %8.3f um" "partition $::env(TOP_PARTITION_MASTER)" $head_width $head_height]
puts [format "  %-34s %8.3f x %8.3f um" "bias SRAM $::env(TOP_SRAM_MASTER)" $sram_width $sram_height]
puts [format "  %-34s %8.3f um" "keep-out around every macro" $halo]
puts [format "  %-34s %8.3f um tall, beside %.3f um of partition" "SRAM pair of a head" $pair $head_height]
puts [format "  %-34s %8.3f um" "logic strip beside each column" $strip]
puts [format "  %-34s %8.3f um = 2 x (%.3f + %.3f + 2 x %.3f + %.3f)" "spine" $spine $halo $strip $halo $sram_width]
set die_width  [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

puts [format "  %-34s %8.3f um = 2 x %.3f + %.3f" "core width" $core_width $head_width $spine]
puts [format "  %-34s %8.3f um = 2 x %.3f + %.3f" "core height" $core_height $head_height $channel]
puts [format "  %-34s %8.3f x %.3f um, %.3f um margin" "die" $die_width $die_height $margin]
puts [format "  %-34s %8.3f um (target %.1f to %.1f)" "channel between partitions" $channel $channel_min $channel_max]
puts [format "  %-34s %8d cells, %9.1f um2" "top standard cells" $cell_count $cell_area]
puts [format "  %-34s %9.1f um2 = %.1f x %.2f / %.2f" "area needed after growth" $needed $cell_area $growth $utilization]
puts [format "  %-34s %9.1f um2 (%.1f%% used after growth)" "free core outside macros" $free [expr {100.0 * $cell_area * $growth / $free}]]

if {$channel > $channel_max} {
    utl::error FLW 902 "outline: channel of $channel um is over the target of $channel_max um"
}
if {$pair > $head_height} {
    utl::error FLW 903 "outline: a head's SRAM pair ($pair um) is taller than its partition ($head_height um)"
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
