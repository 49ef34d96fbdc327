#!/usr/bin/env tclsh
# ============================================================================
# scan_shift.tcl
# Scan chains traced for the shift simulation
# ============================================================================

# Usage: tclsh scripts/scan_shift.tcl --head NETLIST [--top NETLIST] --out DIR
#            --source MODELS.. --bench TESTBENCH [--cut CHAIN]
# With --cut, the simulated copy of the netlist has the scan input of the
# middle stage of CHAIN left open, so the simulation must fail.

proc fail {message} {
    puts stderr "scan_shift: $message"
    exit 1
}

set options [dict create --head "" --top "" --out "" --bench "" --cut ""]
set sources {}
for {set index 0} {$index < [llength $argv]} {incr index 2} {
    set key [lindex $argv $index]
    set value [lindex $argv [expr {$index + 1}]]
    if {$key eq "--source"} {
        lappend sources $value
    } elseif {[dict exists $options $key]} {
        dict set options $key $value
    } else {
        fail "unknown option $key"
    }
}
set head_path [dict get $options --head]
set top_path  [dict get $options --top]
set out_dir   [dict get $options --out]
set cut_chain [dict get $options --cut]
set bench     [dict get $options --bench]
if {$head_path eq "" || $out_dir eq "" || $bench eq ""} {
    fail "usage: scan_shift.tcl --head NETLIST \[--top NETLIST\] --out DIR --source MODELS.. --bench TESTBENCH \[--cut CHAIN\]"
}
foreach path [concat [list $head_path $bench] [expr {$top_path eq "" ? {} : [list $top_path]}] $sources] {
    if {![file readable $path]} {
        fail "missing $path"
    }
}

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

# Escaped names lose their backslash and closing space.
proc plain_name {token} {
    string trimright [string trimleft [string trim $token] "\\"]
}

# Bits of a connection, most significant first
proc connection_bits {text ranges} {
    set text [string trim $text]
    if {[string index $text 0] eq "\{"} {
        set text [string range $text 1 end-1]
    }
    set bits {}
    foreach part [split $text ","] {
        set part [string trim $part]
        if {$part eq ""} {
            continue
        }
        if {[regexp {^(\\?\S+?)\s*\[(\d+):(\d+)\]$} $part -> base high low]} {
            set base [plain_name $base]
            set step [expr {$high >= $low ? -1 : 1}]
            for {set bit $high} {1} {incr bit $step} {
                lappend bits "$base\[$bit\]"
                if {$bit == $low} {
                    break
                }
            }
        } elseif {[dict exists $ranges [plain_name $part]]} {
            set base [plain_name $part]
            lassign [dict get $ranges $base] high low
            set step [expr {$high >= $low ? -1 : 1}]
            for {set bit $high} {1} {incr bit $step} {
                lappend bits "$base\[$bit\]"
                if {$bit == $low} {
                    break
                }
            }
        } else {
            lappend bits [plain_name $part]
        }
    }
    return $bits
}

# Returns a dict of modules, each with its ports, the ranges of its buses,
# its instances and, for every net, the pins that it drives into.
proc netlist_read {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    regsub -all {//[^\n]*} $text "" text
    regsub -all {/\*.*?\*/} $text "" text

    set modules [dict create]
    set module ""
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {[regexp {^module\s+([^\s(]+)} $statement -> name]} {
            set module $name
            dict set modules $module [dict create ports {} ranges {} cells {} names {} tokens {} pins {} loads {}]
            continue
        }
        if {$module eq ""} {
            continue
        }
        if {[regsub {^endmodule\s*} $statement "" statement]} {
            set module ""
            continue
        }
        if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> kind high low names]} {
            foreach name [split $names ","] {
                set name [plain_name $name]
                set width [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
                if {$width > 1} {
                    dict set modules $module ranges $name [list $high $low]
                }
                if {$kind ne "wire"} {
                    dict set modules $module ports $name [list $kind $width]
                }
            }
            continue
        }
        if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
            lappend instance_list($module) [list assign "" "" [dict create A [plain_name $source] Y [plain_name $target]]]
            continue
        }
        if {[regexp {^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$} $statement -> cell token body]} {
            set pins [dict create]
            foreach {all pin connection} [regexp -all -inline {\.(\w+)\s*\(((?:[^()])*)\)} $body] {
                dict set pins $pin [string trim $connection]
            }
            lappend instance_list($module) [list $cell [plain_name $token] $token $pins]
        }
    }

    # Instances and loads, with bus pins of submodules split into bits
    foreach module [dict keys $modules] {
        if {![info exists instance_list($module)]} {
            continue
        }
        set ranges [dict get $modules $module ranges]
        set cells {}
        set names {}
        set tokens {}
        set all_pins {}
        set loads [dict create]
        set index 0
        foreach instance $instance_list($module) {
            lassign $instance cell name token pins
            set bit_pins [dict create]
            dict for {pin connection} $pins {
                set bits [connection_bits $connection $ranges]
                if {[llength $bits] == 1} {
                    dict set bit_pins $pin [lindex $bits 0]
                } else {
                    set bit [llength $bits]
                    foreach net $bits {
                        incr bit -1
                        dict set bit_pins "$pin\[$bit\]" $net
                    }
                }
            }
            dict for {pin net} $bit_pins {
                dict lappend loads $net [list $index $pin]
            }
            lappend cells $cell
            lappend names $name
            lappend tokens $token
            lappend all_pins $bit_pins
            incr index
        }
        dict set modules $module cells $cells
        dict set modules $module names $names
        dict set modules $module tokens $tokens
        dict set modules $module pins $all_pins
        dict set modules $module loads $loads
    }
    return $modules
}

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

# The next stages of a chain from a net: scan flops, partition scan inputs or
# a scan output port, each with the number of inverters on the way. Buffers
# and inverters are followed; every other load is functional logic.
proc chain_next {module net} {
    set loads [dict get $module loads]
    set cells [dict get $module cells]
    set found {}
    set queue [list [list $net 0]]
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
            set next ""
            if {[string match SDF* $cell] && $pin eq "SI"} {
                lappend found [list flop $index $inverters]
            } elseif {$cell eq "tae_head" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                lappend found [list partition [list $index $bit] $inverters]
            } elseif {[regexp {^(BUF|HB|assign)} $cell] && $pin eq "A"} {
                set next [list [dict get [lindex [dict get $module pins] $index] Y] $inverters]
            } elseif {[regexp {^(INV|CKINV)} $cell] && $pin eq "A"} {
                set next [list [dict get [lindex [dict get $module pins] $index] Y] [expr {$inverters + 1}]]
            }
            if {$next ne "" && ![dict exists $seen [lindex $next 0]]} {
                dict set seen [lindex $next 0] 1
                lappend queue $next
            }
        }
    }
    return $found
}

# Follows one chain. Partition chains come from the partition's own table.
# Each stage is {group flop}; the group of a flop at the top is "top".
proc chain_trace {module net group partition_chains partition_groups} {
    set stages {}
    set inversions 0
    set start $net
    while {1} {
        set found [chain_next $module $net]
        if {[llength $found] != 1} {
            set kinds [lmap entry $found { lindex $entry 0 }]
            error "chain from $start: [llength $found] next stages ($kinds) after net $net"
        }
        lassign [lindex $found 0] kind object inverters
        incr inversions $inverters
        switch $kind {
            port {
                return [dict create stages $stages inversions $inversions end $object]
            }
            flop {
                lappend stages [list $group [lindex [dict get $module names] $object]]
                incr inversions
                set net [dict get [lindex [dict get $module pins] $object] QN]
            }
            partition {
                lassign $object index bit
                set instance [lindex [dict get $module names] $index]
                set inner [dict get $partition_chains $bit]
                set inner_group [dict get $partition_groups $instance]
                foreach stage [dict get $inner stages] {
                    lappend stages [list $inner_group "$instance/[lindex $stage 1]"]
                }
                incr inversions [dict get $inner inversions]
                set net [dict get [lindex [dict get $module pins] $index] "scan_out\[$bit\]"]
            }
        }
        if {[llength $stages] > 1000000} {
            error "chain from $start does not end"
        }
    }
}

proc chains_of {module group partition_chains partition_groups} {
    set width [lindex [dict get $module ports scan_in] 1]
    set chains [dict create]
    for {set chain 0} {$chain < $width} {incr chain} {
        set traced [chain_trace $module "scan_in\[$chain\]" $group $partition_chains $partition_groups]
        if {[dict get $traced end] ne "scan_out\[$chain\]"} {
            error "chain from scan_in\[$chain\] ends at [dict get $traced end]"
        }
        dict set chains $chain $traced
    }
    return $chains
}

# ----------------------------------------------------------------------------
# Partition and top
# ----------------------------------------------------------------------------

set head_modules [netlist_read $head_path]
if {![dict exists $head_modules tae_head]} {
    fail "$head_path holds no module tae_head"
}
set head [dict get $head_modules tae_head]

# Phases of the groups' rising edges in ns, in the testbench's group order
set groups {top h0 h1 h2 h3}
set phases {0 2 4 6 8}

if {[catch {
    if {$top_path eq ""} {
        set level head
        set chains [chains_of $head h0 {} {}]
    } else {
        set level top
        set head_chains [chains_of $head h0 {} {}]
        set top_modules [netlist_read $top_path]
        if {![dict exists $top_modules tae_top]} {
            fail "$top_path holds no module tae_top"
        }
        set top [dict get $top_modules tae_top]
        set partition_groups [dict create]
        foreach cell [dict get $top cells] name [dict get $top names] {
            if {$cell eq "tae_head" && [regexp {^u_head(\d)$} $name -> number]} {
                dict set partition_groups $name h$number
            }
        }
        if {[dict size $partition_groups] != 4} {
            fail "$top_path holds [dict size $partition_groups] partition instances, not 4"
        }
        set chains [chains_of $top top $head_chains $partition_groups]
    }
} message]} {
    fail $message
}

# ----------------------------------------------------------------------------
# Chain table and group crossings
# ----------------------------------------------------------------------------

file mkdir $out_dir
set table [open [file join $out_dir chains.txt] w]
set heading [format "%-5s  %-11s  %-12s  %-7s  %6s  %10s  %s" Chain "Input" "Output" Groups Length Inversions "Data at the output"]
puts $table $heading
puts $heading

set lengths {}
set in_groups {}
set out_groups {}
set crossing_errors {}
dict for {chain traced} $chains {
    set stages [dict get $traced stages]
    if {[llength $stages] == 0} {
        fail "chain $chain holds no scan flop"
    }
    set path {}
    foreach stage $stages {
        set group [lindex $stage 0]
        if {[lindex $path end] ne $group} {
            lappend path $group
        }
    }
    # A crossing must run from a later phase to an earlier one.
    for {set index 1} {$index < [llength $path]} {incr index} {
        set from [lindex $phases [lsearch $groups [lindex $path [expr {$index - 1}]]]]
        set to   [lindex $phases [lsearch $groups [lindex $path $index]]]
        if {$to >= $from} {
            lappend crossing_errors "chain $chain crosses from [lindex $path [expr {$index - 1}]] to [lindex $path $index], an equal or later phase"
        }
    }
    set inversions [dict get $traced inversions]
    set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
    set line [format "%-5d  %-11s  %-12s  %-7s  %6d  %10d  %s" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
                  [join $path ","] [llength $stages] $inversions $polarity]
    puts $table $line
    puts $line
    lappend lengths [llength $stages]
    lappend inversion_counts $inversions
    lappend in_groups [lsearch $groups [lindex $path 0]]
    lappend out_groups [lsearch $groups [lindex $path end]]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
set spread   [format "Lengths %d to %d, %.2f%% apart" $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
puts $table $spread
puts $spread
close $table
if {[llength $crossing_errors]} {
    fail [join $crossing_errors "\n"]
}

# ----------------------------------------------------------------------------
# Netlist with one link cut
# ----------------------------------------------------------------------------

set head_simulated $head_path
set top_simulated $top_path
if {$cut_chain ne ""} {
    if {![dict exists $chains $cut_chain]} {
        fail "no chain $cut_chain to cut"
    }
    set stages [dict get $chains $cut_chain stages]
    set flop [lindex $stages [expr {[llength $stages] / 2}] 1]
    if {$level eq "head" || [string first / $flop] >= 0} {
        set flop [lindex [split $flop /] end]
        set module $head
        set source $head_path
        set head_simulated [file join $out_dir tae_head_cut.v]
        set copy $head_simulated
    } else {
        set module $top
        set source $top_path
        set top_simulated [file join $out_dir tae_top_cut.v]
        set copy $top_simulated
    }
    set token [lindex [dict get $module tokens] [lsearch -exact [dict get $module names] $flop]]
    set handle [open $source]
    set text [read $handle]
    close $handle
    set start [string first "$token " $text]
    if {$start < 0} {
        set start [string first "$token(" $text]
    }
    set end [string first ";" $text $start]
    set statement [string range $text $start $end]
    regsub {\.SI\s*\([^()]*\)} $statement {.SI()} opened
    set text [string replace $text $start $end $opened]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    puts "Cut: scan input of $flop, stage [expr {[llength $stages] / 2 + 1}] of chain $cut_chain, left open in $copy"
}

# ----------------------------------------------------------------------------
# Testbench parameters and file list
# ----------------------------------------------------------------------------

set handle [open [file join $out_dir scan_shift_chains.sv] w]
puts $handle "// Generated by scan_shift.tcl from $head_path[expr {$top_path eq "" ? "" : " and $top_path"}]"
if {$level eq "top"} {
    puts $handle "`define SCAN_SHIFT_TOP"
}
puts $handle "package scan_shift_chains;"
puts $handle "  localparam int CHAINS = [dict size $chains];"
puts $handle "  localparam int MAX_LENGTH = $longest;"
puts $handle "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $handle "  localparam int INVERSIONS \[CHAINS\] = '{[join $inversion_counts {, }]};"
puts $handle "  localparam int IN_GROUP \[CHAINS\] = '{[join $in_groups {, }]};"
puts $handle "  localparam int OUT_GROUP \[CHAINS\] = '{[join $out_groups {, }]};"
puts $handle "endpackage"
close $handle

set handle [open [file join $out_dir files.f] w]
foreach path [concat $sources [list $head_simulated] \
                  [expr {$level eq "top" ? [list $top_simulated] : {}}] \
                  [list [file join $out_dir scan_shift_chains.sv] $bench]] {
    puts $handle [file normalize $path]
}
close $handle
