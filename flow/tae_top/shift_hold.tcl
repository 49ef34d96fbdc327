# ============================================================================
# shift_hold.tcl
# Hold repair in both modes and port buffers, on the global routes
# ============================================================================

# Hold into the partitions' scan inputs and from the ring node's registers
# to the core's is timed only in shift, where every group runs on its scan
# clock. This session times both modes together, so that hold repair in
# shift keeps setup in function, and writes the layout back for the router.
# The later steps go on with the function mode's constraints alone.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Each mode reads the committed constraints once the wires are estimated,
# so that its port budgets take as reference the register nearest the mean
# clock arrival with the wires in, as sign-off does. The shift mode's
# scenes are made before its constraints are read.
set_mode func
estimate_parasitics -global_routing
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
estimate_parasitics -global_routing
read_sdc $::env(TOP_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

set_mode func
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Delay cells allowed, as after the tree
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# The setup margin covers the few ps by which these estimates read better
# than the extraction at sign-off, where hold buffers on a bias input had
# cost 2 ps of function setup.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
    {*}[env_var_or_empty HOLD_REPAIR_ARGS]

foreach scene {slow fast shift_slow shift_fast} {
    puts [format "Scene %-10s worst setup %8.1f ps, worst hold %8.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Setup repair takes out buffers, port buffers among them, and a clock port
# can reach its multiplexer beside the tree. Every port whose net reaches
# anything but a single buffer gets a buffer of its own again, because
# sign-off wants one at every port that switches.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port_buffer BUFx4f_ASAP7_75t_L
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || ![llength [$net getITerms]]} {
        continue
    }
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
        continue
    }
    set box  [$bterm getBBox]
    set name [regsub -all {[][]} [$bterm getName] _]
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name ${name}port_buffer -net_name ${name}port
    incr buffered
}
puts "Port buffers put back on $buffered ports"

global_route -start_incremental
detailed_placement
global_route -end_incremental

write_db $::env(RESULTS_DIR)/5_1_grt.odb
