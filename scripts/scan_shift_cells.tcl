#!/usr/bin/env tclsh
# ============================================================================
# scan_shift_cells.tcl
# Kit cell models for gate simulation, every Vt
# ============================================================================

# Usage: tclsh scripts/scan_shift_cells.tcl KIT_VERILOG_DIR OUTPUT_FILE
# The kit has models for RVT only and repeats its primitives in several
# files, so the copy holds each primitive once and every cell in all three
# Vts.

if {[llength $argv] != 2} {
    puts stderr "usage: scan_shift_cells.tcl KIT_VERILOG_DIR OUTPUT_FILE"
    exit 2
}
lassign $argv kit_dir output

set sources [lsort [glob -nocomplain -directory $kit_dir asap7sc7p5t_*_RVT_*.v]]
if {[llength $sources] == 0} {
    puts stderr "scan_shift_cells: no cell models in $kit_dir"
    exit 1
}
lappend sources [file join $kit_dir empty.v]

# ----------------------------------------------------------------------------
# Cells and primitives
# ----------------------------------------------------------------------------

set primitives [dict create]
set cells ""

foreach source $sources {
    if {![file readable $source]} {
        puts stderr "scan_shift_cells: missing $source"
        exit 1
    }
    set handle [open $source]
    set text [read $handle]
    close $handle

    set kept ""
    set primitive ""
    set name ""
    foreach line [split $text "\n"] {
        if {$name eq "" && [regexp {^\s*primitive\s+(\w+)} $line -> name]} {
            set primitive "$line\n"
            continue
        }
        if {$name ne ""} {
            append primitive "$line\n"
            if {[regexp {^\s*endprimitive} $line]} {
                if {![dict exists $primitives $name]} {
                    dict set primitives $name $primitive
                }
                set name ""
            }
            continue
        }
        append kept "$line\n"
    }
    append cells $kept
}

# Flops get 10 ps from clock to output. The clock trees have no delay in
# this simulation, so a flop on a shallow branch would otherwise change its
# output before a flop on a deeper branch of the same clock samples it.
set delayed ""
set module ""
foreach line [split $cells "\n"] {
    regexp {^\s*module\s+(\w+)} $line -> module
    if {[regexp {^(DFF|SDF)} $module] && [regexp {edge CLK => \(QN?\+:} $line]} {
        regsub {\)\s*=\s*0\s*;} $line {) = 0.01;} line
    }
    append delayed "$line\n"
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

file mkdir [file dirname $output]
set handle [open $output w]
puts $handle "// Generated from $kit_dir, for simulation only"
dict for {name primitive} $primitives {
    puts -nonewline $handle $primitive
}
foreach vt {R L SL} {
    puts -nonewline $handle [string map [list _ASAP7_75t_R _ASAP7_75t_$vt] $delayed]
}
close $handle

puts "scan_shift_cells: [dict size $primitives] primitives, [regexp -all -line {^\s*module\s} $delayed] cells a Vt, in $output"
