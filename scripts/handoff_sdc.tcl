# ============================================================================
# handoff_sdc.tcl
# Constraints of one mode written out in plain SDC
# ============================================================================

source [file join [file dirname [info script]] handoff_sdc_load.tcl]

set committed [handoff_input SDC_INPUT]
set written   $::env(SDC_OUTPUT)

# ----------------------------------------------------------------------------
# Committed constraints on the built trees
# ----------------------------------------------------------------------------

# Port budgets take their reference pins from the built trees.
set ::clock_tree_built 1
read_sdc $committed
set_propagated_clock [all_clocks]

set figures [open $::env(SDC_FIGURES) w]
dict for {name slack} [slack_figures] {
    puts $figures "FIGURE $name $slack"
}
close $figures

# ----------------------------------------------------------------------------
# Plain SDC
# ----------------------------------------------------------------------------

write_sdc -digits 4 $written.raw

# The driving cell is written with the name of the slow corner's library,
# which a session at another corner does not hold, so the library is left
# for the timer to find. The writer's own stamp lines are dropped.
set channel [open $written.raw]
set lines [split [read $channel] "\n"]
close $channel

set channel [open $written w]
puts $channel "# $::env(SDC_TITLE)"
puts $channel "# Written from the final layout. Port delays refer to the register"
puts $channel "# nearest the mean clock arrival at the slow and fast corners."
foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {} line
    }
    puts $channel $line
}
close $channel
file delete $written.raw
