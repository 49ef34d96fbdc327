# ============================================================================
# eco_metal.tcl
# Metal-only ECO on a routed level from an edit list
# ============================================================================

# Each line of the edit list moves one pin of a placed cell to a net:
# "INSTANCE PIN NET". A net that does not exist yet is created. No cell is
# added, moved, resized or removed, and the fill stays, so only wires and
# vias change: the changed nets lose their wires and are routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    source $::env(LAYER_PARASITICS_FILE)
}
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

set edits {}
set channel [open $::env(ECO_EDITS)]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 3} {
        utl::error FLW 940 "edit list line is not INSTANCE PIN NET: $line"
    }
    lappend edits $line
}
close $channel
if {![llength $edits]} {
    utl::error FLW 941 "the edit list $::env(ECO_EDITS) holds no edit"
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Pin moves
# ----------------------------------------------------------------------------

# A spare's tie net and the spare itself are dont_touch, which refuses
# every change of their pins: the mark is lifted for the edit and set again.
set changed_nets [dict create]
set nets_created 0
foreach edit $edits {
    lassign $edit inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 942 "edit names no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        utl::error FLW 943 "instance $inst_name has no pin $pin_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        incr nets_created
    }
    set old [$iterm getNet]
    set touched [list $inst]
    foreach item [list $old $net] {
        if {$item ne "NULL"} {
            lappend touched $item
            dict set changed_nets [$item getName] $item
        }
    }
    set kept {}
    foreach object $touched {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend kept $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $kept {
        $object setDoNotTouch 1
    }
    puts [format "ECO metal: %s/%s from %s to %s" $inst_name $pin_name \
        [expr {$old eq "NULL" ? "no net" : [$old getName]}] $net_name]
}

# No cell may have changed
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        utl::error FLW 944 "cell $name was added, resized or moved"
    }
}
if {[dict size $cells_before] != [llength [$block getInsts]]} {
    utl::error FLW 945 "cells were removed"
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_metal_congestion.rpt

dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

detailed_route -output_drc $::env(REPORTS_DIR)/eco_metal_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

puts "ECO metal: antenna check [check_antennas]"
check_placement -verbose
puts [format "ECO metal: %d edits, %d nets created, %d nets routed again" \
    [llength $edits] $nets_created [dict size $changed_nets]]

write_db $::env(ECO_RESULT_ODB)
