# ============================================================================
# tae_top_shift.sdc
# Triangle attention engine top, scan shift mode
# ============================================================================

# Units are ps and fF.

# ----------------------------------------------------------------------------
# Scan clocks
# ----------------------------------------------------------------------------

# One tester drives all five clocks at fixed phases, 2 ns apart, so they are
# related and every crossing between groups is timed as an ordinary path.
create_clock -name scan_clk_top -period 10000 -waveform {0    5000}  [get_ports scan_clk_top]
create_clock -name scan_clk_h0  -period 10000 -waveform {2000 7000}  [get_ports scan_clk_h0]
create_clock -name scan_clk_h1  -period 10000 -waveform {4000 9000}  [get_ports scan_clk_h1]
create_clock -name scan_clk_h2  -period 10000 -waveform {6000 11000} [get_ports scan_clk_h2]
create_clock -name scan_clk_h3  -period 10000 -waveform {8000 13000} [get_ports scan_clk_h3]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan test is on, so the clock multiplexers select the scan clocks and the
# SRAM chip enables are held low. scan_en stays free so that shift and
# capture paths are both timed.
set_case_analysis 1 [get_ports scan_mode]

# The functional clocks stand still in shift. Without this the timer checks
# each clock multiplexer's functional input as a gate on the scan clock.
set_case_analysis 0 [get_ports {clk ring_clk}]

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
# Ports
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Chains 0 to 3 belong to the top group and chains 4 to 19 to the four
# partitions, four each. Every other port is timed against the top group.
foreach {clock first} {scan_clk_top 0 scan_clk_h0 4 scan_clk_h1 8 scan_clk_h2 12 scan_clk_h3 16} {
    set tester [at_mean_arrival $clock]
    set chain_in  {}
    set chain_out {}
    for {set chain $first} {$chain < $first + 4} {incr chain} {
        lappend chain_in  [get_ports "scan_in\[$chain\]"]
        lappend chain_out [get_ports "scan_out\[$chain\]"]
    }
    set_input_delay  {*}$tester -max 4000 $chain_in
    set_input_delay  {*}$tester -min 0    $chain_in
    set_output_delay {*}$tester -max 4000 $chain_out
    set_output_delay {*}$tester -min 0    $chain_out
}

set other_inputs {}
foreach port [all_inputs] {
    if {![string match scan_clk* [get_name $port]] && ![string match scan_in* [get_name $port]]} {
        lappend other_inputs $port
    }
}
set other_outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_name $port]]} {
        lappend other_outputs $port
    }
}
set top_tester [at_mean_arrival scan_clk_top]

set_input_delay  {*}$top_tester -max 4000 $other_inputs
set_input_delay  {*}$top_tester -min 0    $other_inputs
set_output_delay {*}$top_tester -max 4000 $other_outputs
set_output_delay {*}$top_tester -min 0    $other_outputs
