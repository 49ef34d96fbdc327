# ============================================================================
# abstract_compare.tcl
# Partition timing views against the flat partition
# ============================================================================

# In the timer, with COMPARE_SIDE set to abstract or flat, the script times
# the top with the partitions as their Liberty views or as netlist and
# SPEF, and writes the setup and hold slack of every partition pin to
# COMPARE_FIGURES. In tclsh, with the report and the figure files as
# arguments, it compares the two sides.

# Port groups of the partition. Every pin but clk must fall in one.
set port_groups {
    load   {load_valid load_kind* load_data* load_ready}
    bias   {bias_rd_en bias_rd_addr* bias_rd_data* bias_tile_valid bias_tile_done}
    result {res_valid res_data* res_last res_ready}
    status {rst_n head_busy}
    scan   {scan_mode scan_en scan_in* scan_out*}
}
set clock_pin clk

# ============================================================================
# Timing of one side
# ============================================================================

if {[info exists ::env(COMPARE_SIDE)]} {
    set side $::env(COMPARE_SIDE)

    if {$side eq "flat"} {
        source [file join [file dirname [info script]] flat_timing_load.tcl]
        set heads $flat_heads
    } elseif {$side eq "abstract"} {
        foreach name {FLAT_LIBS COMPARE_HEAD_LIB FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC} {
            if {![info exists ::env($name)] || $::env($name) eq ""} {
                puts stderr "ERROR $name is not set"
                exit 2
            }
            foreach path $::env($name) {
                if {![file readable $path]} {
                    puts stderr "ERROR $name: $path cannot be read"
                    exit 2
                }
            }
        }
        set flat_mode   $::env(FLAT_MODE)
        set flat_corner $::env(FLAT_CORNER)

        if {[info exists ::env(FLAT_TIMER_TCL)]} {
            eval $::env(FLAT_TIMER_TCL)
        }
        foreach lib [concat $::env(FLAT_LIBS) $::env(COMPARE_HEAD_LIB)] {
            read_liberty $lib
        }
        read_verilog $::env(FLAT_TOP_NETLIST)
        link_design tae_top

        set heads [lsort [lmap cell [get_cells -filter "ref_name == tae_head" *] { get_full_name $cell }]]
        if {[llength $heads] != 4} {
            puts stderr "ERROR the top holds [llength $heads] tae_head instances, not four"
            exit 2
        }
        if {![llength [get_lib_cells -quiet */tae_head]]} {
            puts stderr "ERROR $::env(COMPARE_HEAD_LIB) holds no tae_head"
            exit 2
        }

        read_spef $::env(FLAT_TOP_SPEF)

        # Port budgets take their reference pins from the built trees.
        set ::clock_tree_built 1
        read_sdc $::env(FLAT_SDC)
        set_propagated_clock [all_clocks]
    } else {
        puts stderr "ERROR COMPARE_SIDE must be abstract or flat, not $side"
        exit 2
    }

    if {$side eq "flat"} {
        set sources [list $flat_top_netlist $flat_top_spef $flat_head_netlist $flat_head_spef]
    } else {
        set sources [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(COMPARE_HEAD_LIB)]
    }

    set figures [open $::env(COMPARE_FIGURES) w]
    puts $figures "SIDE $side $flat_mode $flat_corner"
    puts $figures "FROM [join $sources]"
    foreach head $heads {
        foreach pin [get_pins $head/*] {
            set name [get_property $pin name]
            if {$name eq $clock_pin} continue
            set found ""
            dict for {group patterns} $port_groups {
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        set found $group
                    }
                }
            }
            if {$found eq ""} {
                puts stderr "ERROR $head/$name is in no port group"
                exit 2
            }
            puts $figures [format "PIN %s %s %s %s %s %s" $head $found $name \
                               [get_property $pin direction] [get_property $pin slack_max] [get_property $pin slack_min]]
        }
    }
    puts $figures "END"
    close $figures
    exit 0
}

# ============================================================================
# Comparison
# ============================================================================

set report_path [lindex $argv 0]
set faults 0
set lines {}

proc note {text} {
    lappend ::lines $text
    puts $text
}

proc fault {text} {
    note "FAIL  $text"
    incr ::faults
}

# The timer writes INF for a pin that no path passes, which Tcl would take
# for a number.
proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < 1e30}
}

proc ps {value} {
    if {[timed $value]} {
        return [format %.1f $value]
    }
    return untimed
}

# ----------------------------------------------------------------------------
# Figure files
# ----------------------------------------------------------------------------

# slack(side,mode,corner,check) is a dict {head/pin slack}; group_of and
# direction_of name each pin's group and direction.
set cases {}
set inputs {}
foreach path [lrange $argv 1 end] {
    if {![file readable $path]} {
        fault "$path cannot be read"
        continue
    }
    set channel [open $path]
    set content [split [string trimright [read $channel] "\n"] "\n"]
    close $channel

    if {![regexp {^SIDE (abstract|flat) (\S+) (\S+)$} [lindex $content 0] -> side mode corner]} {
        fault "$path: no side line at the top"
        continue
    }
    if {[lindex $content end] ne "END"} {
        fault "$path ends early"
        continue
    }
    if {![regexp {^FROM (.+)$} [lindex $content 1] -> sources]} {
        fault "$path: no source line"
        continue
    }
    foreach source $sources {
        if {![dict exists $inputs "$side $mode"] || $source ni [dict get $inputs "$side $mode"]} {
            dict lappend inputs "$side $mode" $source
        }
    }
    set key $side,$mode,$corner
    dict set cases $mode,$corner [list $mode $corner]
    set slack($key,setup) {}
    set slack($key,hold)  {}
    foreach line [lrange $content 2 end-1] {
        if {![regexp {^PIN (\S+) (\S+) (\S+) (input|output) (\S+) (\S+)$} $line -> head group name direction setup hold]} {
            fault "$path: unreadable line: [string range $line 0 120]"
            continue
        }
        if {![dict exists $port_groups $group]} {
            fault "$path: unknown group $group"
            continue
        }
        foreach value [list $setup $hold] {
            if {![timed $value] && $value ni {INF -INF}} {
                fault "$path: unreadable slack $value on $head/$name"
            }
        }
        dict set slack($key,setup) $head/$name $setup
        dict set slack($key,hold)  $head/$name $hold
        set group_of($head/$name) $group
        set direction_of($head/$name) $direction
    }
}

# ----------------------------------------------------------------------------
# Groups for every mode and corner
# ----------------------------------------------------------------------------

set rows {}
set largest {0 - - - -}
set untimed {}
set only_abstract {}
set abstract_faults {}

dict for {case names} $cases {
    lassign $names mode corner
    if {![info exists slack(abstract,$mode,$corner,setup)] || ![info exists slack(flat,$mode,$corner,setup)]} {
        fault "$mode $corner: one of the two sides is missing"
        continue
    }
    foreach check {setup hold} {
        set abstract [set slack(abstract,$mode,$corner,$check)]
        set flat     [set slack(flat,$mode,$corner,$check)]
        if {[lsort [dict keys $abstract]] ne [lsort [dict keys $flat]]} {
            fault "$mode $corner $check: the two sides list different pins"
            continue
        }
        dict for {group patterns} $port_groups {
            set worst_abstract INF
            set worst_flat INF
            set pin_largest {0 -}
            set pins 0
            dict for {pin flat_slack} $flat {
                if {$group_of($pin) ne $group} continue
                incr pins
                set abstract_slack [dict get $abstract $pin]
                if {[timed $abstract_slack] && (![timed $worst_abstract] || $abstract_slack < $worst_abstract)} {
                    set worst_abstract $abstract_slack
                }
                if {[timed $flat_slack] && (![timed $worst_flat] || $flat_slack < $worst_flat)} {
                    set worst_flat $flat_slack
                }
                if {[timed $abstract_slack] && [timed $flat_slack]} {
                    set difference [expr {$abstract_slack - $flat_slack}]
                    if {abs($difference) > abs([lindex $pin_largest 0])} {
                        set pin_largest [list $difference $pin]
                    }
                    if {abs($difference) > abs([lindex $largest 0])} {
                        set largest [list $difference $pin $mode $corner $check]
                    }
                    if {![info exists group_largest($group)] || abs($difference) > abs([lindex $group_largest($group) 0])} {
                        set group_largest($group) [list $difference $pin $mode $corner $check]
                    }
                } elseif {[timed $flat_slack]} {
                    lappend untimed [list $mode $corner $check $pin $flat_slack]
                } elseif {[timed $abstract_slack]} {
                    lappend only_abstract [list $mode $corner $check $pin $abstract_slack]
                }

                # The abstract reads the pin as met while the flat partition
                # misses it.
                if {[timed $flat_slack] && $flat_slack < 0 && [timed $abstract_slack] && $abstract_slack >= 0} {
                    lappend abstract_faults [list $mode $corner $check $pin $abstract_slack $flat_slack]
                }
            }
            if {!$pins} {
                fault "$mode $corner $check: group $group has no pin"
                continue
            }
            if {![timed $worst_abstract] && ![timed $worst_flat]} {
                fault "$mode $corner $check: group $group is timed on neither side"
            }
            set difference [expr {[timed $worst_abstract] && [timed $worst_flat] ? [ps [expr {$worst_abstract - $worst_flat}]] : "-"}]
            lappend rows [list $mode $corner $group $check [ps $worst_abstract] [ps $worst_flat] $difference \
                              [ps [lindex $pin_largest 0]] [lindex $pin_largest 1]]
        }
    }
}

foreach group [dict keys $port_groups] {
    if {![llength [lsearch -all -index 2 $rows $group]]} {
        fault "group $group is missing from every case"
    }
}
if {![dict size $cases]} {
    fault "no figure file was read"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set format "%-6s %-6s %-7s %-6s %10s %10s %9s %13s  %s"
set table [list [format $format Mode Corner Group Check "Abstract" "Flat" "Diff" "Largest pin" "Pin of the largest"]]
foreach row [lsort -index 0 [lsort -index 1 -decreasing [lsort -index 3 -decreasing $rows]]] {
    lappend table [format $format {*}$row]
}
set heading [list "Partition abstract against the flat partition, by port group" ""]
foreach case [lsort [dict keys $inputs]] {
    lappend heading [format "  %-15s %s" $case [join [dict get $inputs $case] ", "]]
}
lappend heading ""
set lines [concat $heading $table [list ""] $lines]
foreach line [concat $heading $table] {
    puts $line
}

note ""
note "Slacks in ps. Diff is the abstract's worst slack less the flat one, and the largest"
note "pin difference is taken over the pins that both sides time."
if {[lindex $largest 1] ne "-"} {
    lassign $largest difference pin mode corner check
    note "Largest difference: [ps $difference] ps, $check at $pin, $mode $corner"
}
note ""
note "Largest pin difference by group"
foreach group [dict keys $port_groups] {
    if {[info exists group_largest($group)]} {
        lassign $group_largest($group) difference pin mode corner check
        note [format "  %-7s %8s ps  %-6s %-6s %-6s %s" $group [ps $difference] $mode $corner $check $pin]
    }
}

note ""
note "Pins that only the flat partition times: [llength $untimed]"
foreach item [lsort -index 4 -real $untimed] {
    lassign $item mode corner check pin flat_slack
    note [format "  %-6s %-6s %-6s %-34s flat %s" $mode $corner $check $pin [ps $flat_slack]]
}
note "Pins that only the abstract times: [llength $only_abstract]"
set shown_pins {}
foreach item $only_abstract {
    lassign $item mode corner check pin
    dict lappend shown_pins "$mode $corner $check" [lindex [split $pin /] end]
}
dict for {case pins} $shown_pins {
    set names [lsort -unique [lmap pin $pins { regsub {\[[0-9]+\]$} $pin {[*]} }]]
    note [format "  %-20s %4d pins: %s" $case [llength $pins] $names]
}

note ""
foreach item $abstract_faults {
    lassign $item mode corner check pin abstract_slack flat_slack
    fault "abstract reads $pin as met ([ps $abstract_slack] ps) where the flat $check slack is [ps $flat_slack] ps ($mode $corner)"
}

# A pin that the flat partition times and the abstract does not is a hole
# in the view, whatever its slack.
foreach item [lsort -index 4 -real $untimed] {
    lassign $item mode corner check pin flat_slack
    fault "abstract does not time $pin, where the flat $check slack is [ps $flat_slack] ps ($mode $corner)"
}
note [expr {$faults ? "ABSTRACT COMPARE FAIL ($faults)" : "ABSTRACT COMPARE PASS"}]

set channel [open $report_path w]
puts $channel [join $lines "\n"]
close $channel
exit [expr {$faults ? 1 : 0}]
