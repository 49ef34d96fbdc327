# ============================================================================
# tae_head.sdc
# Attention head partition, function mode
# ============================================================================

# Units are ps and fF.

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 937.5 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan is off in function mode, so the clock gates follow their enables and
# every scan flop takes D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Timing views are written without the drivers, because the timing model
# would count their delay into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Every port is registered on both sides, and the top keeps 60% of the
# period for its wires, so 640 ps of each port path lie outside.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]

set_input_delay  {*}$core -max 640 $data_inputs
set_input_delay  {*}$core -min 0   $data_inputs
set_output_delay {*}$core -max 640 [all_outputs]
set_output_delay {*}$core -min 0   [all_outputs]
