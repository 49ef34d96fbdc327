# ============================================================================
# power_windows_cells.tcl
# Cell models of all three Vts for gate simulation
# ============================================================================

# The kit ships RVT models only, and each file repeats the same UDPs. The
# LVT and SLVT cells behave alike, so their models are renamed RVT copies,
# and every UDP is kept once.

if {$argc < 2} {
    puts "FAIL  usage: tclsh power_windows_cells.tcl OUTPUT MODEL..."
    exit 1
}
set output [lindex $argv 0]
set models [lrange $argv 1 end]

set primitives [dict create]
set modules    {}
foreach model $models {
    if {![file readable $model]} {
        puts "FAIL  cannot read $model"
        exit 1
    }
    set stream [open $model]
    set text [read $stream]
    close $stream

    set cells   {}
    set current {}
    set name    {}
    foreach line [split $text "\n"] {
        if {[regexp {^primitive\s+(\w+)} $line -> name]} {
            set current [list $line]
        } elseif {$name ne ""} {
            lappend current $line
            if {[regexp {^endprimitive} $line]} {
                if {![dict exists $primitives $name]} {
                    dict set primitives $name [join $current "\n"]
                }
                set name {}
            }
        } else {
            lappend cells $line
        }
    }
    set cells [join $cells "\n"]
    lappend modules $cells
}

if {[dict size $primitives] == 0 || [llength $modules] == 0} {
    puts "FAIL  no cell models found"
    exit 1
}

set stream [open $output w]
puts $stream [join [dict values $primitives] "\n"]
foreach vt {R L SL} {
    foreach cells $modules {
        puts $stream [regsub -all {_ASAP7_75t_R\M} $cells "_ASAP7_75t_$vt"]
    }
}
close $stream
puts "Cell models: [dict size $primitives] UDPs, [llength $modules] files for R, L and SL, written to $output"
