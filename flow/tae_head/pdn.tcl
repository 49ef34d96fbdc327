# ============================================================================
# pdn.tcl
# Power grid of the attention head partition
# ============================================================================

# M1 rails and M2 followpins feed the rows, M5 straps run north-south over
# the cells and the SRAMs, and M6 straps east-west are the partition's power
# pins, which the top reaches from M7. The SRAMs' supply pins are M4 bars
# across the macro, and the M5 straps above them connect straight down.

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M6 pairs every 5.4 um and M5 pairs every 2.7 um, on their own tracks.
# The row rails are only 18 nm wide, so the M5 pitch sets how far a cell
# draws along them: at 5.4 um the clock leaf buffers dropped 0.51% of VDD
# against the partition's 0.5% share.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The 5.4 um pitch leaves about 4 um of rows above the last M6 pair, fed
# only along M5, where the clock leaf buffers of the top rows dropped most.
# One more pair lies as far below the core's top edge as the first lies
# above its bottom, on the same M6 track phase.
set core_box    [[ord::get_db_block] getCoreArea]
set core_height [expr {double([$core_box dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set top_pair    [expr {0.513 + 0.064 * floor(($core_height - 0.513 - 0.672 - 0.513) / 0.064)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
    -offset [format %.3f $top_pair] -number_of_straps 1

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs stand unrotated, and the core grid's M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
    -orient R0 -halo {0 0 0 0}

add_pdn_connect -grid sram -layers {M4 M5}
