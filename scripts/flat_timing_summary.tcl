# ============================================================================
# flat_timing_summary.tcl
# Flat timing figures of every mode and corner
# ============================================================================

# Each argument is the report of one session. A report that is missing or
# holds no figures counts as a miss.

set misses 0
set rows {}
foreach path $argv {
    if {![file readable $path]} {
        puts "MISSING $path"
        incr misses
        continue
    }
    set channel [open $path]
    set figures [lsearch -inline [split [read $channel] "\n"] "FIGURES *"]
    close $channel
    if {[llength $figures] != 9} {
        puts "UNREADABLE $path holds no figures"
        incr misses
        continue
    }
    lappend rows [lrange $figures 1 end]
}

set format "%-6s %-6s %10s %12s %10s %12s %15s %15s  %s"
puts [format $format Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" "Boundary setup" "Boundary hold" Verdict]
foreach row $rows {
    set verdict PASS
    foreach value [lrange $row 2 end] {
        if {$value ne "none" && $value < 0} {
            set verdict FAIL
        }
    }
    if {$verdict eq "FAIL"} {
        incr misses
    }
    puts [format $format {*}$row $verdict]
}
puts "Slacks in ps. Target: no negative slack in any mode or corner."

if {$misses} {
    puts "FLAT TIMING FAIL ($misses)"
    exit 1
}
puts "FLAT TIMING PASS"
