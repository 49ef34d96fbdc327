# ============================================================================
# synchronizers.tcl
# Stage distance and resolution slack of each synchronizer
# ============================================================================

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    return $path
}

set level    [required SYNC_LEVEL]
set def_file [readable [required SYNC_DEF]]
set rows     [required SYNC_ROWS]
set table    [required SYNC_TABLE]
set first    [required SYNC_FIRST]
set second   [required SYNC_SECOND]
set expected [required SYNC_COUNT]

# ----------------------------------------------------------------------------
# Level at SS in function mode
# ----------------------------------------------------------------------------

# Timer settings from the tool's make include
if {[info exists ::env(FLAT_TIMER_TCL)]} {
    eval $::env(FLAT_TIMER_TCL)
}

# The final parasitics are required, so that no wire is estimated.
readable [required LEVEL_SPEF]
source [file join [file dirname [info script]] level_timing_load.tcl]

# ----------------------------------------------------------------------------
# Stage pairs
# ----------------------------------------------------------------------------

# A register's synchronizer is the part of its name before the last dot,
# and its stage the part after it, less the suffix that synthesis gave it
# (stage1$_DFF_P_, say).
set stages {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![regexp {^(.+)\.([^.$]+)(\$[^.]*)?$} $name -> instance stage]} {
        continue
    }
    foreach role {first second} {
        if {[string match [set $role] $stage]} {
            dict lappend stages $instance $role $name
        }
    }
}

set pairs {}
dict for {instance roles} $stages {
    set firsts {}
    set seconds {}
    foreach {role name} $roles {
        lappend ${role}s $name
    }
    if {[llength $firsts] == 0} {
        continue
    }
    if {[llength $firsts] > 1} {
        fail "$instance: [llength $firsts] first stages named $first"
    }
    if {[llength $seconds] == 0} {
        fail "$instance: no second stage named $second"
    }
    if {[llength $seconds] > 1} {
        fail "$instance: [llength $seconds] second stages named $second"
    }
    dict set pairs $instance [list [lindex $firsts 0] [lindex $seconds 0]]
}
if {[dict size $pairs] != $expected} {
    fail "$level holds [dict size $pairs] synchronizers named $first and $second, not $expected"
}

# ----------------------------------------------------------------------------
# Placement from the final DEF
# ----------------------------------------------------------------------------

set wanted {}
dict for {instance pair} $pairs {
    foreach stage $pair {
        dict set wanted $stage 1
    }
}

set places {}
set units ""
set section ""
set channel [open $def_file]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+) ;$} $line -> units]} {
        continue
    }
    if {[regexp {^COMPONENTS [0-9]+ ;$} $line]} {
        set section components
        continue
    }
    if {$line eq "END COMPONENTS"} {
        break
    }
    if {$section ne "components" || ![string match "- *" $line]} {
        continue
    }
    set name [string map {\\ ""} [lindex [split $line] 1]]
    if {![dict exists $wanted $name]} {
        continue
    }
    if {![regexp {^- \S+ (\S+) .*\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) \S+ ;$} $line -> master x y]} {
        fail "$def_file line $number: cannot read the placement of $name"
    }
    dict set places $name [list $master $x $y]
}
close $channel
if {$units eq ""} {
    fail "$def_file has no UNITS DISTANCE line"
}

# The DEF and the timed database must be the same layout, so every stage
# is held to the database's own place and master.
set block [ord::get_db_block]
set database_units [$block getDefUnits]
proc centre {stage} {
    if {![dict exists $::places $stage]} {
        fail "$stage is not placed in $::def_file"
    }
    lassign [dict get $::places $stage] master x y
    set inst [$::block findInst $stage]
    if {$inst eq "NULL"} {
        fail "$stage is not in the database"
    }
    lassign [$inst getLocation] db_x db_y
    set x_um [expr {double($x) / $::units}]
    set y_um [expr {double($y) / $::units}]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] getName] ne $master
        || abs($db_x / double($::database_units) - $x_um) > 0.001
        || abs($db_y / double($::database_units) - $y_um) > 0.001} {
        fail "$stage: $::def_file places $master at ($x_um, $y_um), the database elsewhere or as another cell"
    }
    set cell [$inst getMaster]
    list $master [expr {$x_um + [$cell getWidth] / 2.0 / $::database_units}] \
                 [expr {$y_um + [$cell getHeight] / 2.0 / $::database_units}]
}

# ----------------------------------------------------------------------------
# Resolution slack
# ----------------------------------------------------------------------------

# The worst setup path from the first stage's clock through its output to
# the second stage's data pin. The reset synchronizers are the instances
# that the RTL names *reset_sync.
set found {}
dict for {instance pair} $pairs {
    lassign $pair stage1 stage2
    lassign [centre $stage1] master1 x1 y1
    lassign [centre $stage2] master2 x2 y2
    set outputs [get_pins -of_objects [get_cells $stage1] -filter "direction==output"]
    set data [get_pins -quiet $stage2/D]
    if {$data eq ""} {
        fail "$stage2 has no data pin D"
    }
    set path [lindex [find_timing_paths -path_delay max -from [get_cells $stage1] -through $outputs \
                          -to $data -group_path_count 1] 0]
    if {$path eq "" || [get_property $path endpoint_clock] eq ""} {
        fail "$instance: no timed path from $stage1 to $data"
    }
    set clock [get_property $path endpoint_clock]
    dict set found $instance [list [expr {[string match *reset_sync $instance] ? "tae_reset_sync" : "tae_sync"}] \
        [get_full_name $clock] [get_property $clock period] $master1 $master2 $x1 $y1 $x2 $y2 \
        [expr {abs($x2 - $x1) + abs($y2 - $y1)}] [get_property $path slack]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $rows w]
puts $out "level,instance,module,clock,period_ps,stage1_cell,stage2_cell,stage1_x_um,stage1_y_um,stage2_x_um,stage2_y_um,distance_um,slack_ps"
foreach instance [lsort -dictionary [dict keys $found]] {
    lassign [dict get $found $instance] module clock period master1 master2 x1 y1 x2 y2 distance slack
    puts $out [join [list $level $instance $module $clock [format %.1f $period] $master1 $master2 \
        [format %.3f $x1] [format %.3f $y1] [format %.3f $x2] [format %.3f $y2] \
        [format %.2f $distance] [format %.1f $slack]] ,]
}
close $out

set out [open $table w]
proc note {text} {
    puts $::out $text
    puts $text
}
note "SYNCHRONIZERS $level: [dict size $found] in $def_file"
note "Distance between the stages' cell centres (Manhattan, um); setup slack from the first stage's"
note "clock through its output to the second stage's D, SS, function mode ([file tail $::env(LEVEL_SPEF)])."
note ""
note [format "%-44s %-15s %-9s %13s %10s" Instance Module Clock "Distance (um)" "Slack (ps)"]
foreach instance [lsort -dictionary [dict keys $found]] {
    lassign [dict get $found $instance] module clock period master1 master2 x1 y1 x2 y2 distance slack
    note [format "%-44s %-15s %-9s %13.1f %10.1f" $instance $module $clock $distance $slack]
}
note "SYNCHRONIZERS DONE $level [dict size $found]"
close $out
