#!/usr/bin/env tclsh
# ============================================================================
# scan_chain_links.tcl
# Inverters in the links between chain stages
# ============================================================================

# Usage: tclsh scripts/scan_chain_links.tcl NETLIST..
# Link i of a chain runs from stage i to stage i + 1, link 0 from scan_in
# and the last link to scan_out. Stages are the scan flops of the netlist's
# own level. A partition instance on a chain is passed over, so its links
# are listed from its own netlist.

proc fail {message} {
    puts stderr "scan_chain_links: $message"
    exit 1
}

if {[llength $argv] == 0} {
    fail "usage: scan_chain_links.tcl NETLIST.."
}

# Escaped names lose their backslash and closing space.
proc plain_name {token} {
    string trimright [string trimleft [string trim $token] "\\"]
}

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

# Only the cells that a chain can pass through are kept: scan flops,
# buffers, inverters, assigns and partition instances.
proc netlist_read {path} {
    if {![file readable $path]} {
        fail "missing $path"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    regsub -all {//[^\n]*} $text "" text

    set module ""
    set cells {}
    set names {}
    set pins {}
    set loads [dict create]
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {[regexp {^module\s+([^\s(]+)} $statement -> name]} {
            if {$module ne ""} {
                fail "$path holds more than one module"
            }
            set module $name
            continue
        }
        if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
            set cell assign
            set name ""
            set connections [dict create A [plain_name $source] Y [plain_name $target]]
        } elseif {[regexp {^(BUF|HB|INV|CKINV|SDF|tae_head)(\S*)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$} $statement -> prefix rest token body]} {
            set cell $prefix$rest
            set name [plain_name $token]
            set connections [dict create]
            foreach {all pin connection} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
                set connection [string trim $connection]
                if {[string index $connection 0] eq "\{"} {
                    set bits [lmap bit [split [string range $connection 1 end-1] ","] { plain_name $bit }]
                    set bit [llength $bits]
                    foreach net $bits {
                        incr bit -1
                        dict set connections "$pin\[$bit\]" $net
                    }
                } else {
                    dict set connections $pin [plain_name $connection]
                }
            }
        } else {
            continue
        }
        set index [llength $cells]
        dict for {pin net} $connections {
            dict lappend loads $net [list $index $pin]
        }
        lappend cells $cell
        lappend names $name
        lappend pins $connections
    }
    if {$module eq ""} {
        fail "$path holds no module"
    }
    return [dict create module $module cells $cells names $names pins $pins loads $loads]
}

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

# The next stage from a net, with the inverters on the way. Buffers and
# inverters are followed; every other load is functional logic.
proc next_stage {netlist net} {
    set loads [dict get $netlist loads]
    set cells [dict get $netlist cells]
    set found {}
    set queue [list [list $net {}]]
    set seen [dict create $net 1]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverters
        if {[regexp {^scan_out\[\d+\]$} $net]} {
            lappend found [list port $net $inverters]
        }
        if {![dict exists $loads $net]} {
            continue
        }
        foreach load [dict get $loads $net] {
            lassign $load index pin
            set cell [lindex $cells $index]
            set connections [lindex [dict get $netlist pins] $index]
            set next ""
            if {[string match SDF* $cell] && $pin eq "SI"} {
                lappend found [list flop $index $inverters]
            } elseif {$cell eq "tae_head" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                lappend found [list partition [list $index $bit] $inverters]
            } elseif {[regexp {^(BUF|HB|assign)} $cell] && $pin eq "A"} {
                set next [list [dict get $connections Y] $inverters]
            } elseif {[regexp {^(INV|CKINV)} $cell] && $pin eq "A"} {
                set next [list [dict get $connections Y] [concat $inverters [list [lindex [dict get $netlist names] $index]]]]
            }
            if {$next ne "" && ![dict exists $seen [lindex $next 0]]} {
                dict set seen [lindex $next 0] 1
                lappend queue $next
            }
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] next stages after net $net"
    }
    return [lindex $found 0]
}

# Returns the stage count, the partition blocks passed and the links that
# hold inverters, each as {link inverter_names}.
proc chain_trace {netlist chain} {
    set net "scan_in\[$chain\]"
    set stages 0
    set blocks {}
    set links {}
    while {1} {
        lassign [next_stage $netlist $net] kind object inverters
        if {[llength $inverters]} {
            lappend links [list $stages $inverters]
        }
        switch $kind {
            port {
                if {$object ne "scan_out\[$chain\]"} {
                    fail "chain $chain ends at $object"
                }
                return [list $stages $blocks $links]
            }
            flop {
                incr stages
                set net [dict get [lindex [dict get $netlist pins] $object] QN]
            }
            partition {
                lassign $object index bit
                lappend blocks "[lindex [dict get $netlist names] $index] chain $bit"
                set net [dict get [lindex [dict get $netlist pins] $index] "scan_out\[$bit\]"]
            }
        }
        if {$stages > 1000000} {
            fail "chain $chain does not end"
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

foreach path $argv {
    set netlist [netlist_read $path]
    set chains 0
    while {[dict exists [dict get $netlist loads] "scan_in\[$chains\]"]} {
        incr chains
    }
    if {$chains == 0} {
        fail "$path has no scan_in port"
    }

    puts "[dict get $netlist module] ($path)"
    puts [format "%-5s  %6s  %-16s  %s" Chain Stages Through "Links with inverters"]
    for {set chain 0} {$chain < $chains} {incr chain} {
        lassign [chain_trace $netlist $chain] stages blocks links
        set through [expr {[llength $blocks] ? [join $blocks ", "] : "-"}]
        set listed [lmap link $links { format "%d (%d: %s)" [lindex $link 0] [llength [lindex $link 1]] [join [lindex $link 1] " "] }]
        puts [format "%-5d  %6d  %-16s  %s" $chain $stages $through [expr {[llength $listed] ? [join $listed ", "] : "none"}]]
    }
    puts ""
}
