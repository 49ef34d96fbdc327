# ============================================================================
# power_breakdown.tcl
# Standard-cell power of a level by cell group
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    return $path
}

# Keys of a dict whose value is exactly the one given
proc keys_of {dictionary wanted} {
    dict keys [dict filter $dictionary script {key value} {string equal $value $wanted}]
}

set database    [readable [required POWER_DB]]
set sdc         [readable [required POWER_SDC]]
set libraries   [required POWER_LIBS]
set scopes      [required POWER_SCOPES]
set level       [required POWER_LEVEL]
set clock_ports [required POWER_CLOCK_PORTS]
set totals_file [readable [required POWER_TOTALS]]
set report_file [required POWER_REPORT]
set folder      [required POWER_WORK]
set windows     [list peak [readable [required POWER_PEAK_SAIF]] idle [readable [required POWER_IDLE_SAIF]]]
file mkdir $folder

source [file join [file dirname [info script]] power_windows_saif.tcl]

# Totals of power_windows.tcl: LEVEL SCOPE PEAK IDLE MACRO_PEAK MACRO_IDLE SHARE
set stream [open $totals_file]
set expected [dict create]
foreach line [split [read $stream] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 7 || ![string is double -strict [lindex $line 2]]
        || ![string is double -strict [lindex $line 3]]} {
        fail "$totals_file: cannot read \"$line\""
    }
    lassign $line line_level scope peak idle
    if {$line_level eq $level} {
        dict set expected $scope [dict create peak $peak idle $idle]
    }
}
close $stream
foreach scope $scopes {
    if {![dict exists $expected $scope]} {
        fail "$totals_file has no total of $level, scope $scope"
    }
}

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

read_db $database
foreach library $libraries {
    read_liberty [readable $library]
}
read_sdc $sdc

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef [readable $::env(POWER_SPEF)]
} else {
    source [readable [required POWER_LAYER_RC]]
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock network from the clock ports
# ----------------------------------------------------------------------------

# The walk goes forward through buffers, inverters, clock gates and the
# multiplexers, and stops at register clock pins and at macro pins (SRAMs
# and partitions). Each cell keeps its drivers on the clock path and the
# nearest clock gate above it.
proc is_block {cell} {
    set master [get_lib_cells -quiet -of_objects $cell]
    expr {[llength $master] && ([get_property $master is_macro] || [get_property $master is_memory])}
}

set clock_cells [dict create]
set drivers     [dict create]
set gate_above  [dict create]
set registers   [dict create]
set partitions  [dict create]
set block_sinks [dict create]
set waiting     {}
set visited     [dict create]

foreach name $clock_ports {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        fail "$level has no clock port $name"
    }
    set net [get_nets -quiet -of_objects $port]
    if {![llength $net]} {
        fail "the clock port $name drives no net"
    }
    lappend waiting [list $net "" ""]
}

while {[llength $waiting]} {
    lassign [lindex $waiting 0] net driver gate
    set waiting [lrange $waiting 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $visited $net_name]} {
        continue
    }
    dict set visited $net_name 1

    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]

        # Sinks
        if {[is_block $cell]} {
            if {[get_property [get_lib_cells -of_objects $cell] is_macro]} {
                dict set partitions $cell_name [list $driver $gate]
            } else {
                dict set block_sinks $cell_name [list $driver $gate]
            }
            continue
        }
        if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
            if {[get_property $pin is_register_clock]} {
                dict set registers $cell_name [list $driver $gate [string map {\\ {}} $net_name]]
            }
            continue
        }

        # Cells of the network
        if {$driver ne ""} {
            dict lappend drivers $cell_name $driver
        }
        if {[dict exists $clock_cells $cell_name]} {
            continue
        }
        if {[get_property $cell is_clock_gate]} {
            set kind gate
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set kind buffer
        } else {
            set kind multiplexer
        }
        dict set clock_cells $cell_name $kind
        dict set gate_above $cell_name $gate
        set next_gate [expr {$kind eq "gate" ? $cell_name : $gate}]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set output_net [get_nets -quiet -of_objects $output]
            if {[llength $output_net]} {
                lappend waiting [list $output_net $cell_name $next_gate]
            }
        }
    }
}

if {![dict size $registers]} {
    fail "no register clock pin is reached from $clock_ports"
}

# Marks a cell and every clock cell above it with a flag
proc mark_up {cell flag} {
    set stack [list $cell]
    while {[llength $stack]} {
        set name [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$name eq "" || [dict exists $::reaches $name $flag]} {
            continue
        }
        dict set ::reaches $name $flag 1
        if {[dict exists $::drivers $name]} {
            lappend stack {*}[dict get $::drivers $name]
        }
    }
}

set reaches [dict create]
dict for {name entry} $partitions {
    mark_up [lindex $entry 0] partition
}
dict for {name entry} [dict merge $registers $block_sinks] {
    mark_up [lindex $entry 0] own
}

# ----------------------------------------------------------------------------
# Cell groups
# ----------------------------------------------------------------------------

set group_order {
    {a "Clock to the partition pins" {
        trunk       "shared trunk from the port"
        branch_mux  "partition clock multiplexers"
        branch      "branches to the partition pins"}}
    {b "Rest of the clock network" {
        own_mux     "other clock multiplexers"
        free_tree   "tree above the gates"
        gate        "clock gates"
        gated_tree  "tree below the gates"}}
    {c "Registers" {
        free_reg    "on the free clock"
        gated_reg   "behind a clock gate"}}
    {d "Hold buffers" {
        hold        "hold<N> buffers"}}
    {e "Other combinational cells" {
        buffer      "buffers and inverters"
        logic       "logic"}}
}

proc module_of {name} {
    set first [lindex [split $name .] 0]
    expr {[string match u_* $first] ? $first : "(level)"}
}

set cells       {}
set group_of    [dict create]
set module_of   [dict create]
set group_cells [dict create]
set modules     {}
set base_of     [dict create]
set unclocked   0
foreach cell [get_cells *] {
    if {![llength [get_lib_cells -quiet -of_objects $cell]] || [is_block $cell]} {
        continue
    }
    set name [get_full_name $cell]
    if {[dict exists $clock_cells $name]} {
        set kind [dict get $clock_cells $name]
        set partition [dict exists $reaches $name partition]
        set own [dict exists $reaches $name own]
        if {$partition} {
            if {$own} {
                set group trunk
            } elseif {$kind eq "multiplexer"} {
                set group branch_mux
            } else {
                set group branch
            }
        } elseif {$kind eq "multiplexer"} {
            set group own_mux
        } elseif {$kind eq "gate"} {
            set group gate
        } elseif {[dict get $gate_above $name] ne ""} {
            set group gated_tree
        } else {
            set group free_tree
        }
    } elseif {[get_property $cell is_sequential]} {
        if {![dict exists $registers $name]} {
            incr unclocked
            set group free_reg
        } elseif {[lindex [dict get $registers $name] 1] ne ""} {
            set group gated_reg
        } else {
            set group free_reg
        }
        set module [module_of $name]
        dict set module_of $name $module
        dict set base_of $name [regsub {\$_.*$} [regsub -all {\[[0-9]+\]} $name {}] {}]
        if {$module ni $modules} {
            lappend modules $module
        }
    } elseif {[regexp {^(hold[0-9]+|eco_hold_[0-9]+)$} $name]} {
        set group hold
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set group buffer
    } else {
        set group logic
    }
    lappend cells $cell
    dict set group_of $name $group
    dict incr group_cells $group
}
set modules [lsort $modules]

# ----------------------------------------------------------------------------
# Loads of the tree above the gates
# ----------------------------------------------------------------------------

# Each cell of the ungated tree is shared out between the clock pins below
# it (register, gate or SRAM) in proportion to their count, which is an
# estimate of what a gate nearer the root would take off.
set children [dict create]
set loads    [dict create]
dict for {name parents} $drivers {
    foreach parent $parents {
        dict lappend children $parent $name
    }
}
dict for {name entry} $registers {
    dict lappend loads [lindex $entry 0] "[module_of $name] registers"
}
dict for {name entry} $block_sinks {
    dict lappend loads [lindex $entry 0] "SRAM clock pins"
}
dict for {name entry} $partitions {
    dict lappend loads [lindex $entry 0] "partition clock pins"
}

proc pins_below {cell} {
    if {[dict exists $::pins_cache $cell]} {
        return [dict get $::pins_cache $cell]
    }
    set counts [dict create]
    if {[dict exists $::loads $cell]} {
        foreach category [dict get $::loads $cell] {
            dict incr counts $category
        }
    }
    if {[dict exists $::children $cell]} {
        foreach child [dict get $::children $cell] {
            if {[dict get $::clock_cells $child] eq "gate"} {
                dict incr counts "[module_of $child] clock gates"
                continue
            }
            dict for {category count} [pins_below $child] {
                dict incr counts $category $count
            }
        }
    }
    dict set ::pins_cache $cell $counts
    return $counts
}

set pins_cache [dict create]
set load_share [dict create]
set load_pins  [dict create]
dict for {name group} $group_of {
    if {$group ne "free_tree"} {
        continue
    }
    set counts [pins_below $name]
    set total [tcl::mathop::+ 0 {*}[dict values $counts]]
    if {$total == 0} {
        dict set load_share $name [list "no load" 1.0]
        continue
    }
    set shares {}
    dict for {category count} $counts {
        lappend shares $category [expr {double($count) / $total}]
    }
    dict set load_share $name $shares
}
dict for {name categories} $loads {
    if {[dict exists $group_of $name] && [dict get $group_of $name] eq "free_tree"} {
        foreach category $categories {
            dict incr load_pins $category
        }
    }
}
dict for {name below} $children {
    if {[dict exists $group_of $name] && [dict get $group_of $name] eq "free_tree"} {
        foreach child $below {
            if {[dict get $clock_cells $child] eq "gate"} {
                dict incr load_pins "[module_of $child] clock gates"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Power of each group in each window
# ----------------------------------------------------------------------------

# design_power gives internal, switching, leakage and total for the groups
# total, sequential, combinational, clock, macro and pad, in that order.
proc level_total {} {
    set power [sta::design_power [sta::cmd_scene]]
    expr {[lindex $power 3] - [lindex $power 19] - [lindex $power 23]}
}

proc add {key values} {
    if {![dict exists $::sums {*}$key]} {
        dict set ::sums {*}$key {0.0 0.0 0.0 0.0}
    }
    set sum {}
    foreach old [dict get $::sums {*}$key] value $values {
        lappend sum [expr {$old + $value}]
    }
    dict set ::sums {*}$key $sum
}

# Clock pin toggles come from the dump itself, as counts of the net on
# each register's clock pin against the first clock port's net.
set sums     [dict create]
set toggles  [dict create]
set reported [dict create]
foreach {window saif} $windows {
    foreach scope $scopes {
        set work [file join $folder [string map {/ .} $scope].$window.saif]
        if {[catch {saif_annotate $saif $scope $work} share]} {
            fail "$saif, scope $scope: $share"
        }
        if {$share < 95.0} {
            fail [format "%s, scope %s: the dump names only %.1f%% of the nets" $saif $scope $share]
        }
        dict set reported $window $scope [level_total]

        foreach cell $cells {
            set name [get_full_name $cell]
            set power [lrange [sta::instance_power $cell [sta::cmd_scene]] 0 3]
            set group [dict get $group_of $name]
            add [list $window $scope group $group] $power
            if {[dict exists $module_of $name]} {
                add [list $window $scope module [dict get $module_of $name] $group] $power
                add [list $window $scope base [dict get $base_of $name]] $power
            }
            if {$group in {gate gated_tree}} {
                set gate [expr {$group eq "gate" ? $name : [dict get $gate_above $name]}]
                add [list $window $scope gate $gate] $power
            } elseif {$group eq "gated_reg"} {
                add [list $window $scope gate [lindex [dict get $registers $name] 1]] $power
            } elseif {$group eq "free_tree"} {
                foreach {category share} [dict get $load_share $name] {
                    add [list $window $scope load $category] [lmap value $power {expr {$value * $share}}]
                }
            }
        }

        set nets [dict get [saif_nets $saif $scope] nets]
        set reference [get_full_name [get_nets -of_objects [get_ports [lindex $clock_ports 0]]]]
        if {![dict exists $nets $reference] || [lindex [dict get $nets $reference] 2] == 0} {
            fail "$saif, scope $scope: the clock net $reference does not toggle"
        }
        set clock_toggles [lindex [dict get $nets $reference] 2]
        dict for {name entry} $registers {
            set clock_net [lindex $entry 2]
            if {![dict exists $nets $clock_net]} {
                fail "$saif, scope $scope: no activity of the clock net $clock_net of $name"
            }
            dict set toggles $window $scope $name [expr {double([lindex [dict get $nets $clock_net] 2]) / $clock_toggles}]
        }
        dict for {name entry} $partitions {
            set pin_net [string map {\\ {}} [get_full_name [get_nets -of_objects [get_pins $name/clk]]]]
            if {[dict exists $nets $pin_net]} {
                dict set toggles $window $scope $name [expr {double([lindex [dict get $nets $pin_net] 2]) / $clock_toggles}]
            }
        }
        foreach gate [keys_of $clock_cells gate] {
            set output_net [string map {\\ {}} [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $gate] -filter "direction == output"]]]]
            if {![dict exists $nets $output_net]} {
                fail "$saif, scope $scope: no activity of the gated clock $output_net"
            }
            dict set toggles $window $scope $gate [expr {double([lindex [dict get $nets $output_net] 2]) / $clock_toggles}]
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_file w]
set faults 0

proc note {text} {
    puts $::report $text
    puts $text
}

proc fault {text} {
    note "FAIL  $text"
    incr ::faults
}

proc mw {watts} {
    format %.3f [expr {$watts * 1e3}]
}

proc power_of {key} {
    if {[dict exists $::sums {*}$key]} {
        return [dict get $::sums {*}$key]
    }
    return {0.0 0.0 0.0 0.0}
}

proc group_line {label count peak idle share} {
    set line [format "%-38s %6s" $label $count]
    foreach values [list $peak $idle] {
        foreach value $values {
            append line [format " %8s" [mw $value]]
        }
    }
    note "$line [format %6.1f%% $share]"
}

proc sum_of {lists} {
    set sum {0.0 0.0 0.0 0.0}
    foreach values $lists {
        set next {}
        foreach old $sum value $values {
            lappend next [expr {$old + $value}]
        }
        set sum $next
    }
    return $sum
}

note "Standard-cell power of $level by group, typical corner, mW"
note "  database   $database"
note "  clock from $clock_ports"
note "  peak       [lindex $windows 1]"
note "  idle       [lindex $windows 3]"
note "  totals     $totals_file"
note "Switching is the power of the nets that the group's cells drive."
if {$unclocked} {
    note "$unclocked registers are not reached from the clock ports and count as on the free clock."
}

foreach scope $scopes {
    note ""
    note "Scope $scope"
    note [format "%-45s %-35s %-35s %7s" "" "Peak window" "Idle window" "Share"]
    note [format "%-38s %6s%s%s %7s" Group Cells \
        [format " %8s %8s %8s %8s" Internal Switch Leakage Total] \
        [format " %8s %8s %8s %8s" Internal Switch Leakage Total] "of idle"]
    set idle_total [lindex [sum_of [lmap group [dict keys $group_cells] {power_of [list idle $scope group $group]}]] 3]

    foreach entry $group_order {
        lassign $entry letter title parts
        set count 0
        set peak_parts {}
        set idle_parts {}
        foreach {group label} $parts {
            incr count [expr {[dict exists $group_cells $group] ? [dict get $group_cells $group] : 0}]
            lappend peak_parts [power_of [list peak $scope group $group]]
            lappend idle_parts [power_of [list idle $scope group $group]]
        }
        set idle_sum [sum_of $idle_parts]
        group_line "($letter) $title" $count [sum_of $peak_parts] $idle_sum \
            [expr {$idle_total > 0.0 ? 100.0 * [lindex $idle_sum 3] / $idle_total : 0.0}]
        foreach {group label} $parts peak $peak_parts idle $idle_parts {
            set count [expr {[dict exists $group_cells $group] ? [dict get $group_cells $group] : 0}]
            group_line "    $label" $count $peak $idle \
                [expr {$idle_total > 0.0 ? 100.0 * [lindex $idle 3] / $idle_total : 0.0}]
        }
    }

    # Sum against the level total
    set line [format "%-38s %6d" "Sum of the groups" [llength $cells]]
    foreach window {peak idle} {
        set sum [sum_of [lmap group [dict keys $group_cells] {power_of [list $window $scope group $group]}]]
        dict set sum_by $window [lindex $sum 3]
        append line [format " %8s %8s %8s %8s" [mw [lindex $sum 0]] [mw [lindex $sum 1]] [mw [lindex $sum 2]] [mw [lindex $sum 3]]]
    }
    note $line
    foreach window {peak idle} {
        set sum [expr {[dict get $sum_by $window] * 1e3}]
        set session [expr {[dict get $reported $window $scope] * 1e3}]
        set figure [dict get $expected $scope $window]
        foreach {source value} [list "this session" $session "power_windows.tcl" $figure] {
            set deviation [expr {$value > 0.0 ? 100.0 * ($sum - $value) / $value : 100.0}]
            set text [format "%s: groups %.3f mW, total of %s %.3f mW, %+.2f%%" $window $sum $source $value $deviation]
            if {abs($deviation) > 1.0} {
                fault "$text, more than 1%"
            } else {
                note "  $text"
            }
        }
    }

    # Registers by module
    note ""
    note [format "%-16s %9s %7s %9s %9s %8s %8s %8s" Module Registers Gated Toggling "Rate" "Peak" "Idle" "Free"]
    foreach module $modules {
        set names [keys_of $module_of $module]
        set gated 0
        set toggling 0
        set rate 0.0
        foreach name $names {
            if {[dict exists $registers $name] && [lindex [dict get $registers $name] 1] ne ""} {
                incr gated
            }
            if {[dict exists $toggles idle $scope $name]} {
                set value [dict get $toggles idle $scope $name]
                set rate [expr {$rate + $value}]
                if {$value > 0.0} {
                    incr toggling
                }
            }
        }
        set peak [lindex [sum_of [list [power_of [list peak $scope module $module free_reg]] [power_of [list peak $scope module $module gated_reg]]]] 3]
        set free [lindex [power_of [list idle $scope module $module free_reg]] 3]
        set idle [expr {$free + [lindex [power_of [list idle $scope module $module gated_reg]] 3]}]
        note [format "%-16s %9d %7d %8.1f%% %8.1f%% %8s %8s %8s" $module [llength $names] $gated \
            [expr {100.0 * $toggling / [llength $names]}] [expr {100.0 * $rate / [llength $names]}] \
            [mw $peak] [mw $idle] [mw $free]]
    }
    note "Toggling: share of the registers whose clock pin toggles in the idle window."
    note "Rate: mean toggles of their clock pins in the idle window against those of [lindex $clock_ports 0]."
    note "Free: idle power of the registers on the free clock."

    # Register names of most idle power
    note ""
    note [format "%-44s %9s %7s %9s %8s %8s" "Registers by name" Registers Gated "Rate" Peak Idle]
    set ranked [lsort -real -decreasing -index 1 [lmap base [lsort -unique [dict values $base_of]] {
        list $base [lindex [power_of [list idle $scope base $base]] 3]
    }]]
    foreach entry [lrange $ranked 0 14] {
        set base [lindex $entry 0]
        set names [keys_of $base_of $base]
        set gated 0
        set rate 0.0
        foreach name $names {
            if {[dict exists $registers $name] && [lindex [dict get $registers $name] 1] ne ""} {
                incr gated
            }
            if {[dict exists $toggles idle $scope $name]} {
                set rate [expr {$rate + [dict get $toggles idle $scope $name]}]
            }
        }
        note [format "%-44s %9d %7d %8.1f%% %8s %8s" $base [llength $names] $gated \
            [expr {100.0 * $rate / [llength $names]}] \
            [mw [lindex [power_of [list peak $scope base $base]] 3]] [mw [lindex $entry 1]]]
    }
    note "The [llength $ranked] register names of the level, highest idle power first, up to 15."

    # Tree above the gates by load
    note ""
    note [format "%-38s %10s %8s %8s" "Load of the tree above the gates" "Clock pins" Peak Idle]
    foreach category [lsort [dict keys [dict get $sums idle $scope load]]] {
        note [format "%-38s %10s %8s %8s" $category \
            [expr {[dict exists $load_pins $category] ? [dict get $load_pins $category] : "-"}] \
            [mw [lindex [power_of [list peak $scope load $category]] 3]] \
            [mw [lindex [power_of [list idle $scope load $category]] 3]]]
    }
    note "Clock pins: pins driven straight from the tree. Each cell's power is"
    note "shared out by the count of clock pins below it."

    # Clock gates and the partition pins
    note ""
    note [format "%-48s %9s %9s %9s %8s" "Gate or partition pin" Registers "Peak rate" "Idle rate" "Idle"]
    foreach gate [lsort [keys_of $clock_cells gate]] {
        set count [llength [keys_of [dict map {name entry} $registers {lindex $entry 1}] $gate]]
        note [format "%-48s %9d %8.1f%% %8.1f%% %8s" $gate $count \
            [expr {100.0 * [dict get $toggles peak $scope $gate]}] [expr {100.0 * [dict get $toggles idle $scope $gate]}] \
            [mw [lindex [power_of [list idle $scope gate $gate]] 3]]]
    }
    foreach partition [lsort [dict keys $partitions]] {
        if {[dict exists $toggles idle $scope $partition]} {
            note [format "%-48s %9s %8.1f%% %8.1f%% %8s" $partition/clk - \
                [expr {100.0 * [dict get $toggles peak $scope $partition]}] \
                [expr {100.0 * [dict get $toggles idle $scope $partition]}] -]
        }
    }
    note "Idle: power of the gate, the tree below it and its registers."
}

note ""
if {$faults} {
    note "POWER BREAKDOWN FAIL ($faults)"
} else {
    note "POWER BREAKDOWN DONE"
}
close $report
exit [expr {$faults ? 1 : 0}]
