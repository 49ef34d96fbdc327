# ============================================================================
# handoff_gds.tcl
# Partition layouts merged into the top GDS
# ============================================================================

# Arguments: the top's GDS and the partition's own GDS. Exit code 1 on a
# failed check, 2 on a file that cannot be read.

lassign $argv top_gds head_gds
set top_cell  tae_top
set head_cell tae_head
set head_count 4

# The kit's SRAM comes as LEF and Liberty only, so its structure is placed
# but never defined, in the partition's GDS as in the top's.
set sram_cell fakeram_256x128

# ----------------------------------------------------------------------------
# Stream reader
# ----------------------------------------------------------------------------

# {shapes {structure N} references {structure {name ...}}} of a file
proc read_structures {path} {
    if {![file readable $path]} {
        puts "ERROR $path cannot be read"
        exit 2
    }
    set channel [open $path rb]
    set data [read $channel]
    close $channel

    set size [string length $data]
    set position 0
    set current ""
    set shapes {}
    set references {}
    set ended 0
    while {$position + 4 <= $size} {
        binary scan $data @${position}Sucu length type
        if {$length < 4 || $position + $length > $size} {
            puts "ERROR $path: broken record at byte $position"
            exit 2
        }
        switch $type {
            4 {
                set ended 1
                break
            }
            6 {
                set current [string trimright [string range $data $position+4 [expr {$position + $length - 1}]] "\0"]
                dict set shapes $current 0
                dict set references $current {}
            }
            8 - 9 - 12 - 21 - 45 {
                dict incr shapes $current
            }
            18 {
                dict lappend references $current \
                    [string trimright [string range $data $position+4 [expr {$position + $length - 1}]] "\0"]
            }
        }
        incr position $length
    }
    if {!$ended} {
        puts "ERROR $path ends without ENDLIB"
        exit 2
    }
    return [dict create shapes $shapes references $references]
}

set top  [read_structures $top_gds]
set head [read_structures $head_gds]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set faults 0

proc verdict {pass text} {
    puts [format "%-4s  %s" [expr {$pass ? "PASS" : "FAIL"}] $text]
    if {!$pass} {
        incr ::faults
    }
}

foreach {structures path} [list $top $top_gds $head $head_gds] {
    verdict [dict exists $structures shapes $head_cell] "$path holds $head_cell"
}
verdict [dict exists $top shapes $top_cell] "$top_gds holds $top_cell"
if {$faults} {
    exit 1
}

set placed [llength [lsearch -all -exact [dict get $top references $top_cell] $head_cell]]
verdict [expr {$placed == $head_count}] "$top_cell places $head_cell $placed times, $head_count expected"

# The merged partition must be the partition's own layout, element for
# element, and not the empty cell of its abstract.
foreach key {shapes references} {
    set merged [dict get $top $key $head_cell]
    set own    [dict get $head $key $head_cell]
    if {$key eq "references"} {
        set merged [llength $merged]
        set own    [llength $own]
    }
    verdict [expr {$merged == $own && $own > 0}] "$head_cell $key: $merged in the top, $own in its own GDS"
}

# Every structure that is placed must be defined and hold something, so
# that no cell of the kit, SRAM or partition stays an empty abstract.
set empty {}
set undefined {}
dict for {name placed_here} [dict get $top references] {
    foreach reference [lsort -unique $placed_here] {
        if {![dict exists $top shapes $reference]} {
            lappend undefined $reference
        } elseif {[dict get $top shapes $reference] == 0 && ![llength [dict get $top references $reference]]} {
            lappend empty $reference
        }
    }
}
set undefined [lsort -unique $undefined]
set empty     [lsort -unique $empty]
set sram_references [llength [lsearch -all -exact [dict get $top references $head_cell] $sram_cell]]
if {$sram_cell in $undefined} {
    puts "NOTE  $sram_cell is placed $sram_references times in each $head_cell and has no layout in the kit"
    set undefined [lsearch -all -inline -not -exact $undefined $sram_cell]
}
verdict [expr {![llength $undefined]}] "placed structures without a definition: [llength $undefined] [lrange $undefined 0 4]"
verdict [expr {![llength $empty]}] "placed structures without content: [llength $empty] [lrange $empty 0 4]"
puts "[dict size [dict get $top shapes]] structures in $top_gds"

exit [expr {$faults ? 1 : 0}]
