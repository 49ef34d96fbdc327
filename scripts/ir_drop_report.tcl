# ============================================================================
# ir_drop_report.tcl
# Static IR drop of both levels against the limits
# ============================================================================

# tclsh ir_drop_report.tcl LIMIT_PCT PARTITION_PCT TOP_PCT RESULTS...
# LIMIT_PCT holds at the scaled power, the two shares at the peak power.
# Each line of a results file: level mode case net drop_mv supply_v scale
# power_mw

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

if {$argc < 4} {
    fail "usage: tclsh ir_drop_report.tcl LIMIT_PCT PARTITION_PCT TOP_PCT RESULTS..."
}
lassign $argv limit_pct partition_pct top_pct
set share(tae_head) $partition_pct
set share(tae_top)  $top_pct

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set worst [dict create]
set scales {}
set supplies {}
foreach path [lrange $argv 3 end] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set stream [open $path]
    set count 0
    foreach line [split [read $stream] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 8} {
            fail "$path: cannot read \"$line\""
        }
        lassign $line level mode name net drop supply scale power
        foreach value [list $drop $supply $scale $power] {
            if {![string is double -strict $value]} {
                fail "$path: cannot read \"$line\""
            }
        }
        if {![info exists share($level)]} {
            fail "$path: unknown level $level"
        }
        incr count
        lappend scales $scale
        lappend supplies $supply
        set key [list $mode $net $level]
        if {![dict exists $worst $key] || $drop > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $drop $name $power]
        }
    }
    close $stream
    if {$count == 0} {
        fail "$path holds no result"
    }
}

if {[llength [lsort -unique $scales]] != 1 || [llength [lsort -unique $supplies]] != 1} {
    fail "the results differ in power scale or supply"
}
set scale  [lindex $scales 0]
set supply [lindex $supplies 0]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

proc percent {millivolts supply} {
    return [expr {$millivolts / 10.0 / $supply}]
}

puts [format "Static IR drop at %s times the peak power, supply %s V" $scale $supply]
puts ""
puts [format "%-6s %-4s %-9s %-9s %10s %9s %9s  %-16s %s" \
    Mode Rail Level Case "Drop (mV)" "Scaled" "At peak" "Limit" Result]

set failed 0
foreach mode {func shift} {
    foreach net {VDD VSS} {
        set sum 0.0
        set levels 0
        foreach level {tae_head tae_top} {
            set key [list $mode $net $level]
            if {![dict exists $worst $key]} {
                puts [format "%-6s %-4s %-9s %-9s %10s" $mode $net $level - "not run"]
                set failed 1
                continue
            }
            lassign [dict get $worst $key] drop name
            set at_peak [percent [expr {$drop / $scale}] $supply]
            set verdict [expr {$at_peak <= $share($level) ? "PASS" : "FAIL"}]
            if {$verdict eq "FAIL"} {
                set failed 1
            }
            puts [format "%-6s %-4s %-9s %-9s %10.2f %8.3f%% %8.3f%%  %-16s %s" \
                $mode $net $level $name $drop [percent $drop $supply] $at_peak "$share($level)% at peak" $verdict]
            set sum [expr {$sum + $drop}]
            incr levels
        }
        if {$levels == 2} {
            set total [percent $sum $supply]
            set verdict [expr {$total <= $limit_pct ? "PASS" : "FAIL"}]
            if {$verdict eq "FAIL"} {
                set failed 1
            }
            puts [format "%-6s %-4s %-9s %-9s %10.2f %8.3f%% %8.3f%%  %-16s %s" \
                $mode $net sum "" $sum $total [expr {$total / $scale}] "$limit_pct% scaled" $verdict]
        }
    }
}

puts ""
puts [format "%-4s  limit %s%% of the supply at %s times peak, shares %s%% and %s%% at peak" \
    [expr {$failed ? "FAIL" : "PASS"}] $limit_pct $scale $partition_pct $top_pct]
exit $failed
