# ============================================================================
# power_windows_report.tcl
# Idle against peak standard-cell power of the engine
# ============================================================================

# tclsh power_windows_report.tcl LIMIT_PCT FIGURES...
# Each line of a figures file: level scope peak_mw idle_mw sram_peak_mw
# sram_idle_mw nets_found_pct

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

if {$argc < 2} {
    fail "usage: tclsh power_windows_report.tcl LIMIT_PCT FIGURES..."
}
set limit_pct [lindex $argv 0]

set rows {}
foreach path [lrange $argv 1 end] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 7 || ![string is double -strict [lindex $line 2]]
            || ![string is double -strict [lindex $line 3]]} {
            fail "$path: cannot read \"$line\""
        }
        lappend rows $line
    }
    close $stream
}
if {[llength $rows] == 0} {
    fail "no figures"
}

puts "Standard-cell power at the typical corner, SRAMs and partitions left out"
puts ""
puts [format "%-9s %-22s %10s %10s %8s" Level Scope "Peak (mW)" "Idle (mW)" "Idle"]
set peak 0.0
set idle 0.0
foreach row $rows {
    lassign $row level scope row_peak row_idle
    set peak [expr {$peak + $row_peak}]
    set idle [expr {$idle + $row_idle}]
    set share [expr {$row_peak > 0.0 ? 100.0 * $row_idle / $row_peak : 0.0}]
    puts [format "%-9s %-22s %10.3f %10.3f %7.1f%%" $level $scope $row_peak $row_idle $share]
}
puts [format "%-32s %10.3f %10.3f" "Engine" $peak $idle]
puts ""

if {$peak <= 0.0} {
    fail "no power in the peak window"
}
set ratio [expr {100.0 * $idle / $peak}]
set verdict [expr {$ratio <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%-4s  idle %.3f mW is %.1f%% of peak %.3f mW, limit %s%%" $verdict $idle $ratio $peak $limit_pct]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
