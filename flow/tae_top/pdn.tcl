# ============================================================================
# pdn.tcl
# Top power grid from the bumps down to rails
# ============================================================================

set block [ord::get_db_block]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bump grid
# ----------------------------------------------------------------------------

# Each M9 strap pair repeats at a pitch that divides the bump pitch, with
# VDD a quarter pitch east of a bump column and VSS a quarter pitch west,
# so every pad covers straps of both nets wherever its column falls. M8
# follows the bump rows the same way.
source [file join [file dirname [info script]] bump_grid.tcl]

set bump_pitch $::env(TOP_BUMP_PITCH)
set bump_pad   $::env(TOP_BUMP_PAD)
set mesh_pitch $::env(TOP_MESH_PITCH)
set mesh_width $::env(TOP_MESH_WIDTH)

set die [$block getDieArea]
set bump_x [bump_first [microns [$die dx]] $bump_pitch $bump_pad]
set bump_y [bump_first [microns [$die dy]] $bump_pitch $bump_pad]

if {fmod($bump_pitch, $mesh_pitch) > 1e-6} {
    utl::error FLW 931 "pdn: mesh pitch $mesh_pitch does not divide bump pitch $bump_pitch"
}

# pdngen counts a strap's offset from the core's lower left corner to the
# strap's centre line, and VDD comes first in each pair.
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]

proc mesh_offset {bump origin mesh_pitch} {
    set offset [expr {fmod($bump - $origin + $mesh_pitch / 4.0, $mesh_pitch)}]
    return [expr {$offset < 0 ? $offset + $mesh_pitch : $offset}]
}
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]

# ----------------------------------------------------------------------------
# M5 strap offset
# ----------------------------------------------------------------------------

# Rows end one keep-out beside each macro. An M5 strap that straddles a row
# end loses its rail vias there (PDN-0195), so the pairs are shifted in
# 48 nm steps over one strap pitch until no strap centre lies within
# 0.2 um of a row end.
proc m5_offset {} {
    set block [ord::get_db_block]
    set halo  $::env(MACRO_ROWS_HALO_X)
    set ends {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ends [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box xMax]] + $halo}]
        }
    }
    set core  [$block getCoreArea]
    set left  [microns [$core xMin]]
    set right [microns [$core xMax]]
    for {set offset 0.3} {$offset < 3.0} {set offset [expr {$offset + 0.048}]} {
        set clear 1
        for {set x [expr {$left + $offset}]} {$x < $right && $clear} {set x [expr {$x + 2.7}]} {
            foreach end $ends {
                if {abs($x - $end) < 0.2} {
                    set clear 0
                    break
                }
            }
        }
        if {$clear} {
            return $offset
        }
    }
    utl::error FLW 932 "pdn: no M5 strap offset clears every row end"
}

# ----------------------------------------------------------------------------
# M6 strap offset
# ----------------------------------------------------------------------------

# M6 pairs repeat every 10.8 um to leave M6 free over the SRAM columns. The
# channels between the partitions have rows over less than 7 um, so the
# pairs are aligned to put one VDD and one VSS strap over those rows; else
# the channel rails of one net reach no strap.
proc m6_offset {} {
    set block [ord::get_db_block]
    set lowest {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(TOP_PARTITION_MASTER)} {
            set top [microns [[$inst getBBox] yMax]]
            if {$lowest eq "" || $top < $lowest} {
                set lowest $top
            }
        }
    }
    set first [expr {$lowest + $::env(MACRO_ROWS_HALO_Y) + 0.6}]
    return [expr {fmod($first - [microns [[$block getCoreArea] yMin]], 10.8)}]
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER

# Rails and lower straps, cut around the partitions and the SRAMs
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -pitch 5.4  -offset [m5_offset] -spacing 2.58
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 10.8 -offset [m6_offset] -spacing 5.112

# M7 crosses the partitions and lands on their M6 supply pins
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 1.0   -spacing 4.856

# Mesh under the bumps
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing \
    -offset [mesh_offset $bump_y $core_y $mesh_pitch]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing \
    -offset [mesh_offset $bump_x $core_x $mesh_pitch]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default cut arrays above M6 break the deck's cut spacing, which
# only sign-off sees. A pitch of 78 nm leaves 46 nm between V6 and V7 cuts,
# and 114 nm leaves 74 nm between V8 cuts.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partition's own grid ends in M6 straps, which are its supply pins.
# Its signal pins alternate between M4 and M6, so the top's M5 and M6
# straps stop one row keep-out short of it and leave every pin a way out.
set halo $::env(MACRO_ROWS_HALO_X)
define_pdn_grid -name partition -macro -cells $::env(TOP_PARTITION_MASTER) -voltage_domains CORE \
    -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Bias SRAMs
# ----------------------------------------------------------------------------

# M5 straps over each SRAM cross its M4 supply pins and reach the core M6.
# The grid's halo is half the row keep-out, so the core M5 straps still
# cross the last rail row beside the SRAM.
set sram_halo [expr {$::env(MACRO_ROWS_HALO_X) / 2.0}]
define_pdn_grid -name sram -macro -cells $::env(TOP_SRAM_MASTER) -voltage_domains CORE \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.16 -offset 0.6 -spacing 0.96
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

puts [format "Bump grid: pitch %.1f um, first bump at (%.3f, %.3f), pad %.1f um" \
    $bump_pitch $bump_x $bump_y $bump_pad]
