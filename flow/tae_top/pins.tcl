# ============================================================================
# pins.tcl
# Top port sides and order, found by port name
# ============================================================================

set block [ord::get_db_block]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Port names that match, by their trailing number (bus bit or copy)
proc bus_bits {pattern} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [regexp {(\d+)\]?$} $name -> index]} {
            lappend bits [list $index $name]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# ----------------------------------------------------------------------------
# Spine and channel from the placed partitions
# ----------------------------------------------------------------------------

set heads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TOP_PARTITION_MASTER)} {
        regexp {u_head(\d+)} [$inst getName] -> head
        dict set heads $head [$inst getBBox]
    }
}

set margin       $::env(TOP_PIN_MARGIN)
set spine_left   [expr {[microns [[dict get $heads 0] xMax]] + $margin}]
set spine_right  [expr {[microns [[dict get $heads 1] xMin]] - $margin}]
set channel_low  [expr {[microns [[dict get $heads 2] yMax]] + $margin}]
set channel_high [expr {[microns [[dict get $heads 0] yMin]] - $margin}]

# Splits an edge span among ordered groups in proportion to their pins.
# Each group is cut into runs of eight, each with its own stretch of edge,
# because a whole bus in one group is packed onto adjacent tracks.
proc constrain_edge {edge low high groups} {
    set runs {}
    foreach group $groups {
        for {set first 0} {$first < [llength $group]} {incr first 8} {
            lappend runs [lrange $group $first [expr {$first + 7}]]
        }
    }
    set total [llength [concat {*}$groups]]
    set start $low
    foreach run $runs {
        set end [expr {$start + ($high - $low) * [llength $run] / double($total)}]
        set_io_pin_constraint -group -order -pin_names $run \
            -region [format "%s:%.3f-%.3f" $edge $start $end]
        set start $end
    }
}

# ----------------------------------------------------------------------------
# North edge: load and bias streams, clock and reset
# ----------------------------------------------------------------------------

# Load channels of the even heads (bits 255:0) enter above the west column
# and those of the odd heads above the east column. The controls, the clock
# and the bias stream take the middle, over the bias ingress.
set load_even [lrange [bus_bits s_load_tdata*] 0 255]
set load_odd  [lrange [bus_bits s_load_tdata*] 256 511]
set load_control [concat [bus_bits s_load_tuser*] s_load_tlast s_load_tvalid s_load_tready]
set bias [concat [bus_bits s_bias_tdata*] s_bias_tuser s_bias_tlast s_bias_tvalid s_bias_tready]

constrain_edge top $spine_left $spine_right \
    [list $load_even $load_control {clk rst_n} $bias $load_odd]

# ----------------------------------------------------------------------------
# South edge: results
# ----------------------------------------------------------------------------

set result [concat [bus_bits m_res_tdata*] [bus_bits m_res_tuser*] m_res_tlast m_res_tvalid m_res_tready]
constrain_edge bottom $spine_left $spine_right [list $result]

# ----------------------------------------------------------------------------
# West edge: register ring and scan, at the west channel
# ----------------------------------------------------------------------------

set ring [concat ring_clk ring_rst_n [bus_bits ring_in*] [bus_bits ring_out*]]
set scan [concat scan_clk_top [bus_bits scan_clk_h*] scan_mode scan_en \
    [bus_bits scan_in*] [bus_bits scan_out*]]

constrain_edge left $channel_low $channel_high [list $ring $scan]

# ----------------------------------------------------------------------------
# Every port has a side
# ----------------------------------------------------------------------------

set constrained [concat $load_even $load_odd $load_control {clk rst_n} $bias $result $ring $scan]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact $constrained [$bterm getName]] < 0} {
        utl::error FLW 921 "pins: port [$bterm getName] has no side"
    }
}
