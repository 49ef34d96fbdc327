# ============================================================================
# power_windows_saif.tcl
# Net activity of a SAIF dump onto cell pins
# ============================================================================

# The simulator records nets only, not the pins of cell instances, and the
# SAIF reader annotates pins. These procedures give every pin of a net that
# net's toggles and duty by writing a SAIF of cell pins, which read_saif
# then takes.

# Returns a dict: duration, timescale and nets (name to {T0 T1 TC}) of the
# instance at the dotted or slashed path scope
proc saif_nets {file scope} {
    set stream [open $file]
    set path  {}
    set want  [split [string map {. /} $scope] /]
    set nets  [dict create]
    set duration  ""
    set timescale ""
    while {[gets $stream line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\(DURATION\s+([0-9.eE+]+)\)} $line -> duration]} {
            continue
        }
        if {[regexp {^\(TIMESCALE\s+([0-9]+)\s*(\w+)\)} $line -> count unit]} {
            set timescale "$count $unit"
            continue
        }
        if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
            lappend path [regsub -all {\\(.)} $name {\1}]
            continue
        }
        if {$line eq "(NET"} {
            lappend path ""
            continue
        }
        if {$line eq ")"} {
            set path [lrange $path 0 end-1]
            continue
        }
        if {[lrange $path 0 end-1] eq $want && [lindex $path end] eq ""
            && [regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\).*\(TC\s+(\d+)\)} $line -> name t0 t1 tc]} {
            dict set nets [regsub -all {\\(.)} $name {\1}] [list $t0 $t1 $tc]
        }
    }
    close $stream
    if {$duration eq "" || $duration <= 0} {
        error "$file has no duration"
    }
    return [dict create duration $duration timescale $timescale nets $nets]
}

proc saif_escape {name} {
    return [string map {\\ \\\\ [ \\[ ] \\] . \\. / \\/} $name]
}

# Writes the cell-pin form of scope's nets to work and reads it. Returns the
# share of signal nets of the design that the dump named, in percent.
proc saif_annotate {file scope work} {
    set dump  [saif_nets $file $scope]
    set nets  [dict get $dump nets]
    set block [ord::get_db_block]

    set found 0
    set total 0
    set pins  [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        incr total
        set name [$net getName]
        if {![dict exists $nets $name]} {
            continue
        }
        incr found
        set entry [dict get $nets $name]
        foreach iterm [$net getITerms] {
            dict lappend pins [[$iterm getInst] getName] [list [[$iterm getMTerm] getName] $entry]
        }
    }

    set stream [open $work w]
    puts $stream "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )"
    puts $stream "(TIMESCALE [dict get $dump timescale])\n(DURATION [dict get $dump duration])"
    puts $stream "(INSTANCE design\n(NET"
    foreach bterm [$block getBTerms] {
        set name [[$bterm getNet] getName]
        if {[dict exists $nets $name]} {
            lassign [dict get $nets $name] t0 t1 tc
            puts $stream "([saif_escape [$bterm getName]] (T0 $t0) (T1 $t1) (TX 0) (TC $tc))"
        }
    }
    puts $stream ")"
    dict for {inst entries} $pins {
        puts $stream "(INSTANCE [saif_escape $inst]\n(NET"
        foreach entry $entries {
            lassign $entry pin activity
            lassign $activity t0 t1 tc
            puts $stream "([saif_escape $pin] (T0 $t0) (T1 $t1) (TX 0) (TC $tc))"
        }
        puts $stream ")\n)"
    }
    puts $stream ")\n)"
    close $stream

    read_saif -scope design $work
    return [expr {$total == 0 ? 0.0 : 100.0 * $found / $total}]
}
