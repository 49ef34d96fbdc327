# ============================================================================
# floorplan_size.tcl
# Die and core of the partition from its cell area
# ============================================================================

# The core is as tall as the two SRAM rows with their halos. Its width is
# the SRAM block plus the standard-cell area at the target utilization,
# counted with the scan flops that replace the plain ones after the
# floorplan.

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

set cell_area 0.0
set scan_growth 0.0
set flops 0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        lappend srams $inst
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} [$master getName] -> edge size vt]} {
        set twin [$db findMaster SDF${edge}${size}_${vt}]
        set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / ($micron * $micron)}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
        incr flops
    }
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

foreach library [$db getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $micron}]
set site_width [expr {double([$site getWidth]) / $micron}]

set sram_master [[lindex $srams 0] getMaster]
set sram_width  [expr {double([$sram_master getWidth]) / $micron}]
set sram_height [expr {double([$sram_master getHeight]) / $micron}]

set utilization $::env(HEAD_UTILIZATION)
set margin      $::env(HEAD_CORE_MARGIN)
set halo        $::env(HEAD_SRAM_HALO)
set channel     $::env(HEAD_PIN_CHANNEL)
set growth      $::env(HEAD_CELL_GROWTH)

set core_height [snap_up [expr {2 * $sram_height + 2 * $halo}] $row_height]
set sram_block  [expr {$halo + 2 * $sram_width + $channel}]
set logic_area  [expr {($cell_area + $scan_growth) * $growth}]
set logic_width [expr {$logic_area / ($utilization * $core_height)}]
set core_width  [snap_up [expr {$logic_width + $sram_block}] $site_width]
set logic_width [expr {$core_width - $sram_block}]

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# ----------------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------------

puts "Floorplan of [$block getName]"
puts [format "  synthesized cell area       %10.1f um2 (%d SRAMs apart)" $cell_area [llength $srams]]
puts [format "  scan flop growth            %10.1f um2 (%d flops)" $scan_growth $flops]
puts [format "  placed logic area, planned  %10.1f um2 (x %.3f for taps, repair and the tree's first buffers)" $logic_area $growth]
puts [format "  core height                 %10.2f um (2 x %.2f SRAM + 2 x %.2f halo)" $core_height $sram_height $halo]
puts [format "  SRAM block width            %10.2f um (%.2f halo + 2 x %.2f SRAM + %.2f channel)" $sram_block $halo $sram_width $channel]
puts [format "  logic width                 %10.2f um (area / %.2f / core height)" $logic_width $utilization]
puts [format "  core                        %10.2f x %.2f um" $core_width $core_height]
puts [format "  die                         %10.2f x %.2f um" $die_width $die_height]
puts [format "  utilization outside SRAMs   %10.1f %%" [expr {100.0 * $logic_area / ($logic_width * $core_height)}]]
