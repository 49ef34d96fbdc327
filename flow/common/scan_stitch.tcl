# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# ============================================================================

# The scan flops are cut into SCAN_CHAINS chains of equal length, one
# horizontal stripe each, north to south. A chain runs east along the lower
# half of its stripe and back west along the upper half, so that both of its
# ends lie near the pins on the west edge. Chain k runs from scan_in[k] to
# scan_out[k]. Every stage inverts, since the kit's scan flops have QN only.

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set sync_pattern [expr {[info exists ::env(SCAN_SYNC_PATTERN)] ? $::env(SCAN_SYNC_PATTERN) : "*sync*"}]

# Column width of the serpentine inside each half stripe
set column [expr {5.0 * [$block getDbUnitsPerMicron]}]

proc stitch_output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]"]
        $iterm connect $net
    }
    return $net
}

# A buffer between a port and the chain, as buffer_ports gives every other
# port. It starts at the pin, and legalization moves it to a row.
proc stitch_port_buffer {block master port name} {
    set buffer [odb::dbInst_create $block $master $name]
    set pin [$port getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Orders one half stripe into columns, alternately up and down.
proc stitch_serpentine {flops column westward} {
    set keyed {}
    foreach entry $flops {
        lassign $entry inst x y
        set slot [expr {int($x / $column)}]
        if {$westward} {
            set slot [expr {-$slot}]
        }
        set up [expr {$slot % 2 == 0 ? $y : -$y}]
        lappend keyed [list $slot $up $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# ----------------------------------------------------------------------------
# Scan flops by location
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set flops [lsort -real -decreasing -index 2 $flops]
set count [llength $flops]
if {$count < $chains} {
    utl::error FLW 920 "only $count unstitched scan flops for $chains chains"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set stripe [lrange $flops $first $last]

    set middle [expr {[llength $stripe] / 2}]
    set upper [lrange $stripe 0 [expr {$middle - 1}]]
    set lower [lrange $stripe $middle end]
    set order [concat [stitch_serpentine $lower $column 0] [stitch_serpentine $upper $column 1]]

    # A chain must not end on the first stage of a synchronizer.
    if {[string match $sync_pattern [[lindex $order end] getName]]} {
        set index [expr {[llength $order] - 2}]
        while {$index >= 0 && [string match $sync_pattern [[lindex $order $index] getName]]} {
            incr index -1
        }
        if {$index < 0} {
            utl::error FLW 921 "chain $chain holds synchronizer stages only"
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    # Port buffers of the first stage's Vt
    regexp {_(ASAP7_75t_\w+)$} [[[lindex $order 0] getMaster] getName] -> vt
    set buffer_master [[ord::get_db] findMaster BUFx2_$vt]

    # Scan input, through the port buffer that placement gave it, else
    # through a new one
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set previous ""
    foreach iterm [[$input_port getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set previous [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {$previous eq ""} {
        set buffer [stitch_port_buffer $block $buffer_master $input_port "scan_in_buffer_$chain"]
        [$buffer findITerm A] connect [$input_port getNet]
        set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
        [$buffer findITerm Y] connect $previous
    }

    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [stitch_output_net $block [$inst findITerm QN]]
    }

    # Scan output: the constant that the RTL ties it to gives way to the
    # chain's last stage, through a new port buffer.
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    $output_port disconnect
    set buffer [stitch_port_buffer $block $buffer_master $output_port "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    set output_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm Y] connect $output_net
    $output_port connect $output_net
    lappend lengths [llength $order]
}

# ----------------------------------------------------------------------------
# Constants left without loads
# ----------------------------------------------------------------------------

set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            incr removed
            set found 1
        }
    }
}

global_connect

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "Stitched $count scan flops into $chains chains: $lengths"
puts [format "Chain lengths differ by %.2f%%" [expr {100.0 * ($longest - $shortest) / $longest}]]
puts "Removed $removed cells that drove nothing"
