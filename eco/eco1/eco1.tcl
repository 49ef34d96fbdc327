# ============================================================================
# eco1.tcl
# ECO 1: framing error clear on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Fill goes, and comes back once the new cells are placed
set fill_removed 0
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "ECO 1: $fill_removed fill cells removed"

global_route -start_incremental

set eco_cells {}
set eco_nets {}
set touched_nets {}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

proc start_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "ECO 1: no instance $name in the start database" }
    return $inst
}

proc start_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "ECO 1: no net $name in the start database" }
    return $net
}

# Output net of a start register. Every register of the start netlist has
# only QN, and QN carries the inverse of the register's value.
proc register_qn {name} {
    return [[[start_inst $name] findITerm QN] getNet]
}

proc touch {net} {
    if {[lsearch -exact $::touched_nets $net] < 0} { lappend ::touched_nets $net }
}

# Nets take the name of their driver with a prefix of their own, since the
# netlist may not name a net and a cell alike.
proc new_net {name} {
    regsub {^eco1_} $name eco1_net_ name
    set net [odb::dbNet_create $::block $name]
    lappend ::eco_nets $net
    touch $net
    return $net
}

# new_cell MASTER NAME {PIN NET ...}: the last pin listed drives its net
proc new_cell {master_name name connections} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "ECO 1: no master $master_name" }
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend ::eco_cells $inst
    return $inst
}

# delay_chain NAME NET CELLS: hold delay cells in series after NET
proc delay_chain {name net cells} {
    set index 0
    foreach cell $cells {
        set out [new_net ${name}_$index]
        new_cell $cell ${name}_$index [list A $net Y $out]
        set net $out
        incr index
    }
    return $net
}

proc move_pin {inst_name pin net} {
    set iterm [[start_inst $inst_name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# Register outputs, all inverted
set command_address_n {}
foreach bit {0 1 2 3 4 5 6 7} {
    lappend command_address_n [register_qn "u_reg_node.command_address\[$bit\]\$_DFFE_PP_"]
}
set data_expected_n  [register_qn {u_reg_node.data_expected$_DFF_P_}]
set execute_n        [register_qn {u_reg_node.execute$_DFF_P_}]
set write_command_n  [register_qn {u_reg_node.write_command$_DFFE_PP_}]
set request_core_n   [register_qn {u_reg_node.request_core$_DFF_P_}]
set acknowledge_core_n [register_qn {u_reg_node.u_acknowledge_sync.stage2$_DFF_P_}]

# Start nets that the change reads: the ring data bits after their input
# buffers, the shadow load and its inverse as the shadow multiplexers use
# them, and the ring reset (1 out of reset) as the node's registers use it
set ring_data_1 [[[start_inst input19] findITerm Y] getNet]
set ring_data_2 [[[start_inst input20] findITerm Y] getNet]
set shadow_hold [[[start_inst _21850_] findITerm Y] getNet]
set shadow_load [[[start_inst _21852_] findITerm Y] getNet]
set ring_run    [[[start_inst rebuffer1558] findITerm Y] getNet]

foreach {buffer port} {input19 {ring_in[1]} input20 {ring_in[2]}} {
    if {[[[[start_inst $buffer] findITerm A] getNet] getName] ne $port} {
        error "ECO 1: $buffer does not buffer $port"
    }
}

# Address 0x04 with a write executing: command_address_n is 1 where the
# address bit is 0
set address_low  [new_net eco1_status_address_low]
set address_high [new_net eco1_status_address_high]
set write_n      [new_net eco1_status_write_n]
new_cell AND4x1_ASAP7_75t_R eco1_status_address_low \
    [list A [lindex $command_address_n 0] B [lindex $command_address_n 1] \
          C [lindex $command_address_n 3] D [lindex $command_address_n 4] Y $address_low]
new_cell AND3x1_ASAP7_75t_R eco1_status_address_high \
    [list A [lindex $command_address_n 5] B [lindex $command_address_n 6] \
          C [lindex $command_address_n 7] Y $address_high]
new_cell OR4x1_ASAP7_75t_R eco1_status_write_n \
    [list A $data_expected_n B $execute_n C $write_command_n D [lindex $command_address_n 2] Y $write_n]

# Clear written for each bit
set clear_write {}
# The ring data bits arrive with no delay after the ring clock's edge, and
# the registers that take them are clocked about 100 ps late, so each
# branch gets delay cells for hold.
foreach bit {0 1} port_data [list $ring_data_1 $ring_data_2] {
    set data [delay_chain eco1_clear_data_$bit $port_data $::env(ECO_DATA_DELAY)]
    set partial [new_net eco1_clear_write_partial_$bit]
    set write   [new_net eco1_clear_write_$bit]
    new_cell NAND3x1_ASAP7_75t_R eco1_clear_write_partial_$bit \
        [list A $address_low B $address_high C $data Y $partial]
    new_cell NOR2x1_ASAP7_75t_R eco1_clear_write_$bit [list A $write_n B $partial Y $write]
    lappend clear_write $write
}

# Pending clears: kept while no shadow load, set by a clear write, reset
# with the ring
set clear_pending_n {}
set clear_shadow_n {}
foreach bit {0 1} {
    lappend clear_pending_n [new_net eco1_clear_pending_n_$bit]
    lappend clear_shadow_n  [new_net eco1_clear_shadow_n_$bit]
}

# The new registers take their clock and scan enable from the register
# after which they enter the chain
set chain_links [list \
    {u_reg_node.shadow[17]$_DFFE_PP_} {u_reg_node.shadow[2]$_DFFE_PP_} \
    {u_reg_node.g_status_sync[1].u_status_sync.stage1$_DFF_P_} \
    {u_reg_node.g_rows_sync[1].u_rows_sync.stage1$_DFF_P_}]

foreach bit {0 1} {
    set previous [start_inst [lindex $chain_links [expr {2 * $bit}]]]
    set next     [lindex $chain_links [expr {2 * $bit + 1}]]
    set clock    [[$previous findITerm CLK] getNet]
    set enable   [[$previous findITerm SE] getNet]
    set scan_in  [[[start_inst $next] findITerm SI] getNet]
    if {[[$previous findITerm QN] getNet] ne $scan_in} {
        error "ECO 1: [$previous getName] does not feed the scan input of $next"
    }

    set keep    [new_net eco1_clear_keep_$bit]
    set pending [new_net eco1_clear_pending_next_$bit]
    set shadow  [new_net eco1_clear_shadow_next_$bit]
    new_cell NOR2x1_ASAP7_75t_R eco1_clear_keep_$bit \
        [list A [lindex $clear_pending_n $bit] B $shadow_load Y $keep]
    new_cell OA21x2_ASAP7_75t_R eco1_clear_pending_next_$bit \
        [list A1 $keep A2 [lindex $clear_write $bit] B $ring_run Y $pending]
    new_cell AOI22x1_ASAP7_75t_R eco1_clear_shadow_next_$bit \
        [list A1 $shadow_load A2 [lindex $clear_pending_n $bit] \
              B1 $shadow_hold B2 [lindex $clear_shadow_n $bit] Y $shadow]

    # Chain: previous, clear_pending, clear_shadow, next. The database keeps
    # the brackets of a register's name escaped, as the netlist's names.
    new_cell SDFHx1_ASAP7_75t_L "u_reg_node.clear_pending\\\[$bit\\\]\$_DFF_P_" \
        [list CLK $clock SE $enable SI $scan_in D $pending QN [lindex $clear_pending_n $bit]]
    new_cell SDFHx1_ASAP7_75t_L "u_reg_node.clear_shadow\\\[$bit\\\]\$_DFFE_PP_" \
        [list CLK $clock SE $enable SI [lindex $clear_pending_n $bit] D $shadow QN [lindex $clear_shadow_n $bit]]
    move_pin $next SI [lindex $clear_shadow_n $bit]
}

# A clear write also sets the change flag (out of reset)
set change_set [new_net eco1_change_set]
set change_next [new_net eco1_change_next]
set change_flag [start_inst {u_reg_node.changed$_DFF_P_}]
set change_old [[$change_flag findITerm D] getNet]
new_cell OA21x2_ASAP7_75t_R eco1_change_set \
    [list A1 [lindex $clear_write 0] A2 [lindex $clear_write 1] B $ring_run Y $change_set]
new_cell OR2x2_ASAP7_75t_R eco1_change_next [list A $change_old B $change_set Y $change_next]
move_pin {u_reg_node.changed$_DFF_P_} D $change_next

# ----------------------------------------------------------------------------
# Core side: the clear on the capture edge
# ----------------------------------------------------------------------------

# Load framing error: its inverted output enters its own next state only
# at the two pins below, which now read it as (error and not clear)
set load_clear       [new_net eco1_load_clear]
set load_clear_long  [new_net eco1_load_clear_buffered]
set load_error_kept  [new_net eco1_load_error_kept_n]
set load_error_n [[[start_inst rebuffer1245] findITerm Y] getNet]
# The request and acknowledge registers also start the settings capture,
# the top's worst setup path, so the clear takes them through buffers of
# its own and adds one light load to each.
set request_copy [new_net eco1_request_copy]
set acknowledge_copy [new_net eco1_acknowledge_copy]
new_cell BUFx2_ASAP7_75t_R eco1_request_copy [list A $request_core_n Y $request_copy]
new_cell BUFx2_ASAP7_75t_R eco1_acknowledge_copy [list A $acknowledge_core_n Y $acknowledge_copy]

# In shift the ring registers and the core's share the top's scan clock,
# and the ring leaves come about 300 ps earlier, so the held clears get
# delay cells for hold on their way into the core. In function the two
# clocks are asynchronous and the path is the qualified crossing.
set clear_core {}
foreach bit {0 1} {
    lappend clear_core [delay_chain eco1_clear_core_$bit [lindex $clear_shadow_n $bit] $::env(ECO_CROSSING_DELAY)]
}
new_cell NOR3x1_ASAP7_75t_R eco1_load_clear \
    [list A $request_copy B $acknowledge_copy C [lindex $clear_core 0] Y $load_clear]
new_cell BUFx4f_ASAP7_75t_R eco1_load_clear_buffer [list A $load_clear Y $load_clear_long]
new_cell OR2x2_ASAP7_75t_R eco1_load_error_kept \
    [list A $load_error_n B $load_clear_long Y $load_error_kept]
move_pin _25131_ A1 $load_error_kept
move_pin _25131_ B1 $load_error_kept

# Bias framing error: its value out of reset enters its own next state only
# at the pin below, which now reads it and'ed with the inverse of the clear
set bias_clear_n      [new_net eco1_bias_clear_n]
set bias_clear_long   [new_net eco1_bias_clear_n_buffered]
set bias_error_kept   [new_net eco1_bias_error_kept]
set bias_error [[[start_inst rebuffer1560] findITerm Y] getNet]
new_cell OR3x1_ASAP7_75t_R eco1_bias_clear_n \
    [list A $request_copy B $acknowledge_copy C [lindex $clear_core 1] Y $bias_clear_n]
new_cell BUFx4f_ASAP7_75t_R eco1_bias_clear_buffer [list A $bias_clear_n Y $bias_clear_long]
new_cell AND2x2_ASAP7_75t_R eco1_bias_error_kept \
    [list A $bias_error B $bias_clear_long Y $bias_error_kept]
move_pin _25139_ B $bias_error_kept

puts "ECO 1: [llength $eco_cells] cells added, [llength $eco_nets] nets added, [llength $touched_nets] nets touched"

# ----------------------------------------------------------------------------
# Placement on free sites, every start cell fixed
# ----------------------------------------------------------------------------

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell starts at the mean of the cells it connects to, start
# cells first and new cells once they have a place
set placed {}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $eco_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} { continue }
                if {[lsearch -exact $eco_cells $neighbour] >= 0 && [lsearch -exact $placed $neighbour] < 0} {
                    continue
                }
                lassign [cell_centre $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} { continue }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {[lsearch -exact $placed $inst] < 0} { lappend placed $inst }
    }
}
if {[llength $placed] != [llength $eco_cells]} { error "ECO 1: a new cell has no neighbour to place it by" }

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_cells $inst] >= 0} { continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

foreach inst $eco_cells {
    lassign [cell_centre $inst] x y
    puts [format "ECO 1 cell %-48s %-22s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
global_connect

# ----------------------------------------------------------------------------
# Timing of the new paths at placement
# ----------------------------------------------------------------------------

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
foreach inst $eco_cells {
    set name [$inst getName]
    if {[string match *_DFF* $name]} {
        report_checks -path_delay max -to [get_pins "$name/D"] -format end -corner slow
        report_checks -path_delay min -to [get_pins "$name/D"] -format end -corner fast
    }
}
foreach pin {{u_reg_node.changed$_DFF_P_/D} {u_load_ingress.framing_error$_DFFE_PP_/D} \
             {u_bias_ingress.framing_error$_DFFE_PP_/D}} {
    report_checks -path_delay max -to [get_pins $pin] -format end -corner slow
    report_checks -path_delay min -to [get_pins $pin] -format end -corner fast
}

# ----------------------------------------------------------------------------
# Incremental routing of the changed nets
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt

set wires_destroyed 0
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires_destroyed
    }
}
puts "ECO 1: wires of $wires_destroyed start nets destroyed"

detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

set antenna_violations [check_antennas]
puts "ECO 1: antenna check $antenna_violations"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_RESULT_ODB)
puts "ECO 1: written [llength $eco_cells] cells"
