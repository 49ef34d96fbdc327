# ============================================================================
# ir_drop_feeds.tcl
# Supply feed points of the top and each partition
# ============================================================================

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

foreach name {FEEDS_DB FEEDS_BUMPS FEEDS_DIR FEEDS_SUPPLY_V FEEDS_BUMP_SIZE FEEDS_PARTITION} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [list $::env(FEEDS_DB) $::env(FEEDS_BUMPS)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

set supply(VDD) $::env(FEEDS_SUPPLY_V)
set supply(VSS) 0.0
file mkdir $::env(FEEDS_DIR)

# ----------------------------------------------------------------------------
# Top: the bump points on M9
# ----------------------------------------------------------------------------

# Lines of the form ["M9", x, y] under sources.VDD and sources.VSS
set stream [open $::env(FEEDS_BUMPS)]
set net ""
set count(VDD) 0
set count(VSS) 0
set feeds(VDD) {}
set feeds(VSS) {}
while {[gets $stream line] >= 0} {
    if {[regexp {^sources\.(VDD|VSS) *=} $line -> found]} {
        set net $found
    } elseif {$net ne "" && [regexp {\["M9", *([-0-9.]+), *([-0-9.]+)\]} $line -> x y]} {
        lappend feeds($net) [format "%.3f, %.3f, %s, %s" $x $y $::env(FEEDS_BUMP_SIZE) $supply($net)]
        incr count($net)
    }
}
close $stream

foreach net {VDD VSS} {
    if {$count($net) == 0} {
        fail "no $net points in $::env(FEEDS_BUMPS)"
    }
    set file [open [file join $::env(FEEDS_DIR) top.$net.vsrc] w]
    puts $file [join $feeds($net) "\n"]
    close $file
}
puts "Top: $count(VDD) VDD and $count(VSS) VSS bump points"

# ----------------------------------------------------------------------------
# Partitions: the top's M6 to M7 vias on each copy's M6 pins
# ----------------------------------------------------------------------------

read_db $::env(FEEDS_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Point of the top in the partition's own coordinates
proc local_point {inst x y} {
    set box [$inst getBBox]
    switch [$inst getOrient] {
        R0   { return [list [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]] }
        MY   { return [list [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}]] }
        MX   { return [list [expr {$x - [$box xMin]}] [expr {[$box yMax] - $y}]] }
        R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
        default { fail "[$inst getName]: orientation [$inst getOrient] is not handled" }
    }
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(FEEDS_PARTITION)} {
        lappend partitions $inst
    }
}
if {[llength $partitions] == 0} {
    fail "no instance of $::env(FEEDS_PARTITION) in $::env(FEEDS_DB)"
}

foreach inst $partitions {
    set box [$inst getBBox]
    foreach net {VDD VSS} {
        set lines {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ne "M6"} {
                    continue
                }
                set x [$shape xCenter]
                set y [$shape yCenter]
                if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
                    continue
                }
                lassign [local_point $inst $x $y] local_x local_y
                set size [expr {double(min([$shape getDX], [$shape getDY])) / $dbu}]
                lappend lines [format "%.3f, %.3f, %.3f, %s" \
                    [expr {double($local_x) / $dbu}] [expr {double($local_y) / $dbu}] $size $supply($net)]
            }
        }
        if {[llength $lines] == 0} {
            fail "[$inst getName]: no $net via from M7 lands on the partition"
        }
        set file [open [file join $::env(FEEDS_DIR) [$inst getName].$net.vsrc] w]
        puts $file [join $lines "\n"]
        close $file
        puts "[$inst getName] ([$inst getOrient]): [llength $lines] $net feed vias"
    }
}
