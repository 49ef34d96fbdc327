# ============================================================================
# handoff_sdc_check.tcl
# Written SDC against the committed one, by slack
# ============================================================================

# The written file is read alone in a fresh session. It must not need the
# sign-off SDC library, and every slack figure must come within 1 ps of
# the committed constraints' figure. A missing figure is a failure.

source [file join [file dirname [info script]] handoff_sdc_load.tcl]

set written   [handoff_input SDC_INPUT]
set reference [handoff_input SDC_FIGURES]
set tolerance 1.0
set faults 0

set report [open $::env(SDC_REPORT) w]

proc note {text} {
    puts $::report $text
    puts $text
}

# ----------------------------------------------------------------------------
# Text without the sign-off library
# ----------------------------------------------------------------------------

set channel [open $written]
set number 0
foreach line [split [read $channel] "\n"] {
    incr number
    if {[regexp {^\s*source\s|/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_tree_built} $line]} {
        note "FAIL  line $number needs the sign-off SDC library: [string range $line 0 100]"
        incr faults
    }
}
close $channel
if {$faults} {
    close $report
    exit 1
}

# ----------------------------------------------------------------------------
# Slack against the committed constraints
# ----------------------------------------------------------------------------

read_sdc $written

set expected {}
set channel [open $reference]
foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    if {![regexp {^FIGURE (\S+ \S+ \S+) (\S+)$} $line -> name slack]} {
        note "FAIL  unreadable figure line: $line"
        incr faults
        continue
    }
    dict set expected $name $slack
}
close $channel

# INF stands for no path, and Tcl would take it for a number.
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e30}
}

proc shown {value} {
    if {[finite $value]} {
        return [format %.2f $value]
    }
    return $value
}

set measured [slack_figures]
note "Written SDC $written"
note [format "%-34s %12s %12s %9s  %s" Figure "Committed" "Written" "Diff" Verdict]
foreach name [lsort -unique [concat [dict keys $expected] [dict keys $measured]]] {
    set committed [expr {[dict exists $expected $name] ? [dict get $expected $name] : "missing"}]
    set plain     [expr {[dict exists $measured $name] ? [dict get $measured $name] : "missing"}]
    set diff -
    if {[finite $committed] && [finite $plain]} {
        set diff [format %.3f [expr {$plain - $committed}]]
        set pass [expr {abs($diff) <= $tolerance}]
    } else {
        set pass [expr {$committed eq $plain && $committed ne "missing"}]
    }
    if {!$pass} {
        incr faults
    }
    note [format "%-34s %12s %12s %9s  %s" $name [shown $committed] [shown $plain] $diff \
              [expr {$pass ? "PASS" : "FAIL"}]]
}
note ""
note [expr {$faults ? "SDC CHECK FAIL ($faults)" : "SDC CHECK PASS"}]
close $report
exit [expr {$faults ? 1 : 0}]
