# ============================================================================
# spares.tcl
# Spare-cell clusters, placed after global placement
# ============================================================================

# Clusters of fixed content (SPARE_CLUSTER_FILE) are spread over the rows
# so that every point of a row lies within SPARE_RADIUS um (Manhattan) of a
# cluster's centre. The rows form rectangular regions (a partition's core,
# the top's logic strips and the channel across it). The regions are taken
# narrowest first; the row points of a region that no cluster covers yet,
# sampled every SPARE_SAMPLE um, form runs along its length, and each run
# gets a grid of clusters, evenly spaced, with as few clusters as cover it
# (columns across the region and spacing along it trade against each
# other within the radius). The radius leaves room under the 30 um reach
# for legalization and for the cluster's own extent. SPARE_EXTRA adds a
# cluster at the centre of each named unit, with its flops on the clock of
# a named register.
#
# Every input of a spare is tied to the cluster's tie cells, and every
# output is left open. A flop's clock pin joins the clock of
# SPARE_CLOCK_REGISTER (or of the extra cluster's register), so the tree
# builder takes the flop as a sink and a later metal-only change needs no
# new sink. Gates, tie cells and tie nets are kept with dont_touch; the
# flops stay free, since the tree builder refuses dont_touch sinks.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set spare_radius [expr {round($::env(SPARE_RADIUS) * $dbu)}]
set spare_sample [expr {round($::env(SPARE_SAMPLE) * $dbu)}]

# ----------------------------------------------------------------------------
# Cluster content
# ----------------------------------------------------------------------------

set spare_content {}
set spare_file [open $::env(SPARE_CLUSTER_FILE)]
foreach line [split [read $spare_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set master [$db findMaster [lindex $line 0]]
    if {$master eq "NULL"} {
        utl::error FLW 921 "spare cell [lindex $line 0] is not in the libraries"
    }
    lappend spare_content [list $master [lindex $line 1] [lrange $line 2 end]]
}
close $spare_file

# ----------------------------------------------------------------------------
# Row regions and their sample points
# ----------------------------------------------------------------------------

# A region is a stack of rows with the same span, each on the one below.
set regions {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
foreach box [lsort -integer -index 2 [lsort -integer -index 0 $row_boxes]] {
    lassign $box x0 x1 y0 y1
    set joined 0
    for {set i 0} {$i < [llength $regions]} {incr i} {
        lassign [lindex $regions $i] rx0 rx1 ry0 ry1
        if {$rx0 == $x0 && $rx1 == $x1 && $ry1 == $y0} {
            lset regions $i 3 $y1
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend regions [list $x0 $x1 $y0 $y1]
    }
}

# One row in every SPARE_SAMPLE um of height, sampled along its length
set samples {}
set sampled_bands {}
foreach box [lsort -integer -index 0 [lsort -integer -index 2 $row_boxes]] {
    lassign $box x0 x1 y0 y1
    set y [expr {($y0 + $y1) / 2}]
    set key "[expr {$y / $spare_sample}] $x0"
    if {$key in $sampled_bands} {
        continue
    }
    lappend sampled_bands $key
    for {set x [expr {$x0 + $spare_sample / 2}]} {$x < $x1} {incr x $spare_sample} {
        lappend samples [list $x $y]
    }
}
set count [llength $samples]
if {$count == 0} {
    utl::error FLW 922 "no row to place spare cells in"
}

proc spare_covered {x y centres radius} {
    foreach centre $centres {
        if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $radius} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Clusters over the regions, narrowest first
# ----------------------------------------------------------------------------

set centres {}
set ordered {}
foreach region $regions {
    lassign $region x0 x1 y0 y1
    lappend ordered [list [expr {min($x1 - $x0, $y1 - $y0)}] $x0 $y0 $region]
}
foreach entry [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $ordered]]] {
    lassign [lindex $entry 3] x0 x1 y0 y1
    set vertical [expr {$y1 - $y0 >= $x1 - $x0}]
    # Positions along the region of its uncovered samples
    set along {}
    foreach sample $samples {
        lassign $sample x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1
            && ![spare_covered $x $y $centres $spare_radius]} {
            lappend along [expr {$vertical ? $y : $x}]
        }
    }
    if {![llength $along]} {
        continue
    }
    set along [lsort -integer $along]
    set runs [list [list [lindex $along 0] [lindex $along 0]]]
    foreach position [lrange $along 1 end] {
        if {$position - [lindex $runs end 1] > 2 * $spare_sample} {
            lappend runs [list $position $position]
        } else {
            lset runs end 1 $position
        }
    }
    lassign [expr {$vertical ? [list $x0 $x1] : [list $y0 $y1]}] across0 across1
    foreach run $runs {
        set start [expr {[lindex $run 0] - $spare_sample / 2}]
        set end   [expr {[lindex $run 1] + $spare_sample / 2}]
        # Fewest clusters: columns across, spacing along
        set best ""
        for {set columns 1} {$columns <= 8} {incr columns} {
            set half_across [expr {double($across1 - $across0) / (2 * $columns)}]
            set half_along [expr {$spare_radius - $half_across}]
            if {$half_along <= 0} {
                continue
            }
            set steps [expr {max(1, int(ceil(double($end - $start) / (2 * $half_along) - 1e-9)))}]
            if {$best eq "" || $columns * $steps < [lindex $best 0]} {
                set best [list [expr {$columns * $steps}] $columns $steps]
            }
        }
        lassign $best - columns steps
        for {set i 0} {$i < $columns} {incr i} {
            set across [expr {round($across0 + ($i + 0.5) * ($across1 - $across0) / $columns)}]
            for {set k 0} {$k < $steps} {incr k} {
                set position [expr {round($start + ($k + 0.5) * ($end - $start) / $steps)}]
                lappend centres [expr {$vertical ? [list $across $position] : [list $position $across]}]
            }
        }
    }
}
foreach sample $samples {
    if {![spare_covered {*}$sample $centres $spare_radius]} {
        utl::error FLW 925 "row point $sample is farther than the radius from every spare cluster"
    }
}
set centres [lmap centre $centres {concat $centre [list $::env(SPARE_CLOCK_REGISTER)]}]
set regular [llength $centres]

# ----------------------------------------------------------------------------
# Extra clusters at named units
# ----------------------------------------------------------------------------

foreach {pattern clock_register} $::env(SPARE_EXTRA) {
    set sum_x 0
    set sum_y 0
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr members
        }
    }
    if {$members == 0} {
        utl::error FLW 923 "no instance matches the extra spare unit $pattern"
    }
    set mean_x [expr {$sum_x / $members}]
    set mean_y [expr {$sum_y / $members}]
    # The nearest sample point, so that the cluster stands on a row
    set best ""
    set best_distance 0
    foreach sample $samples {
        lassign $sample x y
        set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $sample
            set best_distance $distance
        }
    }
    lappend centres [concat $best [list $clock_register]]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

proc spare_clock_net {block pattern} {
    set found ""
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set pin [$inst findITerm CLK]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                set found [$pin getNet]
                break
            }
        }
    }
    if {$found eq ""} {
        utl::error FLW 924 "no clocked register matches $pattern"
    }
    return $found
}

# Rows by their lower edge, to stack a cluster on two rows
set row_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_at [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getSite]]
}
set row_at [lsort -integer -index 0 $row_at]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Registers of a second clock (the top's ring clock), directly or behind
# one clock gate. A regular cluster within the radius of one of them puts
# its second scan flop on that clock, so that every such register has a
# spare of its own clock within the reach.
set second_net ""
set second_points {}
if {[info exists ::env(SPARE_SECOND_CLOCK_REGISTER)]} {
    set second_net [spare_clock_net $block $::env(SPARE_SECOND_CLOCK_REGISTER)]
    foreach inst [$block getInsts] {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            continue
        }
        set net [$pin getNet]
        set on_second [expr {$net eq $second_net}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]
                && [[[$iterm getInst] findITerm CLK] getNet] eq $second_net} {
                set on_second 1
            }
        }
        if {$on_second} {
            lappend second_points [$inst getLocation]
        }
    }
}

set cluster_index 0
set spare_cells 0
set spare_flops 0
set second_flops 0
foreach centre $centres {
    lassign $centre cx cy clock_register
    set clock_net [spare_clock_net $block $clock_register]
    set prefix [format "spare_c%02d" $cluster_index]
    set second_here 0
    if {$cluster_index < $regular} {
        foreach point $second_points {
            if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <= $spare_radius} {
                set second_here 1
                break
            }
        }
    }
    set scan_flops 0

    # Tie nets first
    set low  [odb::dbNet_create $block ${prefix}_lo]
    set high [odb::dbNet_create $block ${prefix}_hi]

    # Half the cells on the centre's row, half on the row above
    set total_width 0
    foreach entry $spare_content {
        lassign $entry master copies high_pins
        incr total_width [expr {[$master getWidth] * $copies}]
    }
    set row_y [expr {($cy / $row_height) * $row_height}]
    set start_x [expr {$cx - $total_width / 4}]
    set x $start_x
    set y $row_y
    set placed_width 0

    set cell 0
    foreach entry $spare_content {
        lassign $entry master copies high_pins
        for {set copy 0} {$copy < $copies} {incr copy} {
            set name [format "%s_%02d" $prefix $cell]
            set inst [odb::dbInst_create $block $master $name]
            if {$placed_width >= $total_width / 2 && $y == $row_y} {
                set x $start_x
                set y [expr {$row_y + $row_height}]
            }
            $inst setLocation [expr {($x / $site_width) * $site_width}] $y
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]
            incr placed_width [$master getWidth]

            set master_name [$master getName]
            set is_flop [regexp {^(SDF|DFF)} $master_name]
            foreach mterm [$master getMTerms] {
                set pin [$mterm getName]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$pin eq "CLK" && $second_here && [string match SDF* $master_name] && $scan_flops == 1} {
                    [$inst findITerm $pin] connect $second_net
                    incr second_flops
                } elseif {$pin eq "CLK"} {
                    [$inst findITerm $pin] connect $clock_net
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    [$inst findITerm $pin] connect [expr {$pin in $high_pins ? $high : $low}]
                } elseif {$pin eq "L"} {
                    [$inst findITerm $pin] connect $low
                } elseif {$pin eq "H"} {
                    [$inst findITerm $pin] connect $high
                }
            }
            if {$is_flop} {
                if {[string match SDF* $master_name]} {
                    incr scan_flops
                }
                incr spare_flops
            } else {
                $inst setDoNotTouch 1
            }
            incr cell
            incr spare_cells
        }
    }
    # Kept once connected: a dont_touch net takes no new pin
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    puts [format "Spare cluster %s at (%.3f, %.3f), %d cells, flops on %s" $prefix \
        [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $cell [$clock_net getName]]
    incr cluster_index
}

# Supply pins of the new cells
global_connect

set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        incr placed
    }
}
puts [format "Spare cells: %d clusters (%d by the cover of %d row samples, %d at named units), %d cells, %d flops (%d on the second clock), %.2f%% of %d core cells" \
    $cluster_index $regular $count [expr {$cluster_index - $regular}] $spare_cells $spare_flops $second_flops \
    [expr {100.0 * $spare_cells / $placed}] $placed]
