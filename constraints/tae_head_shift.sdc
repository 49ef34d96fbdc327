# ============================================================================
# tae_head_shift.sdc
# Attention head partition, scan shift mode
# ============================================================================

# Units are ps and fF.

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

# The top's clock multiplexer puts the partition's own scan clock on clk.
create_clock -name scan_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# Scan test is on, which holds the SRAM chip enables low. scan_en stays free
# so that shift and capture paths are both timed.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it is derated by 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Partition ports
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Tester timing on every port
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]
set data_inputs [all_inputs -no_clocks]

set_input_delay  {*}$shift -max 4000 $data_inputs
set_input_delay  {*}$shift -min 0    $data_inputs
set_output_delay {*}$shift -max 4000 [all_outputs]
set_output_delay {*}$shift -min 0    [all_outputs]
