# ============================================================================
# drop_outputs.tcl
# Netlist copy with scan held off for equivalence
# ============================================================================

# Usage: tclsh tools/drop_outputs.tcl IN OUT PORT..
# The named outputs become wires of the top module, and every scan flop
# (SDF*) gets SE and SI tied low. The scan enable reaches the flops through
# a register and a buffer tree, so holding the scan_en port alone leaves
# the checker a free enable in the first state.

lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
foreach port $ports {
    set name [string map {[ \\[ ] \\]} $port]
    regsub -all "\[ \t\n\]*\\m${name}\\M\[ \t\n\]*,?" $header " " header
    regsub -all {,\s*\)} $header ")" header
    regsub -all {\(\s*,} $header "(" header
    regsub -all "(\n\[ \t\]*)output(\[ \t\]+(\\\[\[^\]\]*\\\]\[ \t\]*)?)${name};" $body "\\1wire\\2$port;" body
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set result ""
set start 0
while {[regexp -indices -start $start {\m(SDF[HL]x\d+_ASAP7_75t_\w+)\s[^;]*;} $body match]} {
    lassign $match first last
    set instance [string range $body $first $last]
    regsub {\.SE\([^)]*\)} $instance ".SE(1'b0)" instance
    regsub {\.SI\([^)]*\)} $instance ".SI(1'b0)" instance
    append result [string range $body $start [expr {$first - 1}]] $instance
    set start [expr {$last + 1}]
}
append result [string range $body $start end]

set channel [open $target w]
puts -nonewline $channel "$header$result"
close $channel
