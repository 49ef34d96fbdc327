# ============================================================================
# tae_top.sdc
# Triangle attention engine top, function mode
# ============================================================================

# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 937.5 [get_ports clk]
create_clock -name ring_clk -period 10000  [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan is off in function mode, so the clock multiplexers select clk and
# ring_clk and the scan clocks reach no register.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan clocks stand still in function mode.
set_case_analysis 0 [get_ports {scan_clk_top scan_clk_h*}]

# Each group's retimed scan enable takes scan_en AND scan_mode, so it is 0
# from the first edge of function mode and every scan flop takes D. The
# timer does not carry a constant through a register, so the flops' own
# enable pins are held here. That keeps the timer and the crossing search
# off the chain links, which carry no data in this mode and join ring_clk
# flops to clk flops. Before the scan swap there are no such flops.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops] > 0} {
    set_case_analysis 0 [get_pins -of_objects $scan_flops -filter "name == SE"]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they are derated by 10% at every
# corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# The two clocks are asynchronous and every crossing goes through a
# synchronizer in the register node. The bound of one core period keeps the
# bits of a crossing word within one sample, and hold has no meaning there.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and ring_rst_n are asserted at any time and released through
# synchronizers, so they are bounded to one period of their own domain and
# have no hold check.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000  -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Load stream
set load_in  [get_ports {s_load_tdata* s_load_tuser* s_load_tlast s_load_tvalid}]
set load_out [get_ports s_load_tready]
set_input_delay  {*}$core -max 430 $load_in
set_input_delay  {*}$core -min 0   $load_in
set_output_delay {*}$core -max 430 $load_out
set_output_delay {*}$core -min 0   $load_out

# Bias stream
set bias_in  [get_ports {s_bias_tdata* s_bias_tuser* s_bias_tlast s_bias_tvalid}]
set bias_out [get_ports s_bias_tready]
set_input_delay  {*}$core -max 580 $bias_in
set_input_delay  {*}$core -min 0   $bias_in
set_output_delay {*}$core -max 580 $bias_out
set_output_delay {*}$core -min 0   $bias_out

# Result stream
set result_in  [get_ports m_res_tready]
set result_out [get_ports {m_res_tdata* m_res_tuser* m_res_tlast m_res_tvalid}]
set_input_delay  {*}$core -max 480 $result_in
set_input_delay  {*}$core -min 0   $result_in
set_output_delay {*}$core -max 480 $result_out
set_output_delay {*}$core -min 0   $result_out

# Register ring
set_input_delay  {*}$ring -max 4000 [get_ports ring_in*]
set_input_delay  {*}$ring -min 0    [get_ports ring_in*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0    [get_ports ring_out*]

# The chains carry no data in function mode, where every scan flop takes
# D, and the specification sets their budget only in shift. The scan
# inputs are therefore static in function mode and keep only a bound of two
# core periods, which the hold delay for shift (the partitions' flops are
# clocked about 480 ps after the scan clock port) and the wire to the
# eastern partitions fit, read through the partitions' views or flat. They
# are static because scan_en_retimed is 0 whenever scan_mode has been 0 for
# one edge (assertion function_mode_no_shift).
set scan_in  [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_max_delay 1875 -ignore_clock_latency -from $scan_in
set_false_path -hold -from $scan_in
set_output_delay {*}$core -max 430 $scan_out
set_output_delay {*}$core -min 0   $scan_out
