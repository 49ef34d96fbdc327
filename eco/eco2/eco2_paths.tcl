# ============================================================================
# eco2_paths.tcl
# Slack of every endpoint that ECO 2 made or changed
# ============================================================================

# Every path through the spare gates ends at the data or scan input of a
# register that the edit list touches, so those pins are the endpoints.

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

if {[info exists ::env(FLAT_TIMER_TCL)]} {
    eval $::env(FLAT_TIMER_TCL)
}
source [file join [file dirname [info script]] .. .. scripts level_timing_load.tcl]

# ----------------------------------------------------------------------------
# Endpoints from the edit list
# ----------------------------------------------------------------------------

set registers {}
set channel [open $::env(ECO_EDITS)]
foreach line [split [read $channel] "\n"] {
    if {[string index $line 0] eq "#" || [llength $line] != 3} {
        continue
    }
    lassign $line instance pin net
    set name [string map {\\ ""} $instance]
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $cell] != 1} {
        fail "no cell $name"
    }
    if {[string match SDF* [get_property $cell ref_name]]} {
        foreach register_pin {D SI} {
            dict set registers "$name/$register_pin" 1
        }
    }
}

set report [open $::env(ECO_REPORT) w]
puts $report [format "%-44s %-6s %-5s %12s %12s" Endpoint Mode Corner "Setup (ps)" "Hold (ps)"]
foreach endpoint [dict keys $registers] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
    if {[llength $pin] != 1} {
        fail "no pin $endpoint"
    }
    set values {}
    foreach property {slack_max slack_min} {
        set value [get_property $pin $property]
        if {$value eq "" || [string is alpha $value] || abs($value) > 1e20} {
            fail "$endpoint is not timed ($property $value) in $flat_mode $flat_corner"
        }
        lappend values [format %.1f $value]
    }
    puts $report [format "%-44s %-6s %-5s %12s %12s" $endpoint $flat_mode $flat_corner {*}$values]
}
close $report
puts "ECO 2 paths: [dict size $registers] endpoints in $flat_mode $flat_corner"
