# ============================================================================
# ir_drop.tcl
# Static IR drop of one level in one mode
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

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

proc optional {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

proc readable {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    return $path
}

set level       [required IR_LEVEL]
set mode        [required IR_MODE]
set database    [readable [required IR_DB]]
set sdc         [readable [required IR_SDC]]
set libraries   [required IR_LIBS]
set layer_rc    [readable [required IR_LAYER_RC]]
set saif        [readable [required IR_SAIF]]
set scale       [required IR_SCALE]
set sram_master [required IR_SRAM_MASTER]
set sram_active [required IR_SRAM_ACTIVE_MW]
set sram_idle   [required IR_SRAM_IDLE_MW]
set sources     [required IR_SOURCES]
set output      [required IR_OUTPUT]

# Each case is an activity scope with its own feed files: NAME.VDD.vsrc and
# NAME.VSS.vsrc in IR_SOURCES.
set cases       [required IR_CASES]

source [file join [file dirname [info script]] power_windows_saif.tcl]

# ----------------------------------------------------------------------------
# Design, parasitics and layer resistance
# ----------------------------------------------------------------------------

read_db $database
foreach library $libraries {
    read_liberty [readable $library]
}
read_sdc $sdc
source $layer_rc

set spef [optional IR_SPEF]
if {$spef ne ""} {
    read_spef [readable $spef]
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# ----------------------------------------------------------------------------
# Hardened blocks
# ----------------------------------------------------------------------------

# A block counts the power that its own analysis found, read from lines of
# "instance watts" in IR_BLOCK_POWER.
set block_power [dict create]
set block_file  [optional IR_BLOCK_POWER]
if {$block_file ne ""} {
    set file [open [readable $block_file]]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] == 2} {
            dict set block_power {*}$line
        }
    }
    close $file
}

# ----------------------------------------------------------------------------
# Instance powers
# ----------------------------------------------------------------------------

# An SRAM counts as active when its chip enable was high in any cycle of the
# window. In shift the wrapper holds every chip enable low.
proc sram_enabled {inst} {
    set pin [get_pins -quiet [$inst getName]/ce_in]
    if {$pin eq ""} {
        fail "no chip enable pin on [$inst getName]"
    }
    lassign [get_property $pin activity] rate duty origin
    return [expr {$duty > 0.0 || $rate > 0.0}]
}

proc set_powers {scale} {
    global block scene sram_master sram_active sram_idle mode block_power
    set totals [dict create cells 0.0 srams 0.0 blocks 0.0 active 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$inst getName]
        if {[$master getName] eq $sram_master} {
            set active [expr {$mode eq "func" && [sram_enabled $inst]}]
            set watts  [expr {($active ? $sram_active : $sram_idle) * 1e-3}]
            dict incr totals active $active
            set group srams
        } elseif {[$master isBlock]} {
            if {![dict exists $block_power $name]} {
                fail "no power given for block $name"
            }
            set watts [dict get $block_power $name]
            set group blocks
        } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
            set watts [lindex [sta::instance_power $name $scene] 3]
            set group cells
        } else {
            continue
        }
        dict set totals $group [expr {[dict get $totals $group] + $watts}]
        set_pdnsim_inst_power -inst $name -power [expr {$scale * $watts}]
    }
    return $totals
}

# ----------------------------------------------------------------------------
# Drop of each net
# ----------------------------------------------------------------------------

# Worst drop in volts from the voltage file, against the supply for VDD and
# against ground for VSS
proc worst_drop {file supply net} {
    set stream [open $file]
    gets $stream
    set worst 0.0
    set where ""
    while {[gets $stream line] >= 0} {
        set fields  [split $line ,]
        set voltage [lindex $fields 5]
        set drop    [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set where [format "%s at (%.1f, %.1f)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
        }
    }
    close $stream
    return [list $worst $where]
}

# The supply is the Liberty's, which the grid analysis takes as well.
set supply [required IR_SUPPLY_V]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

file mkdir [file dirname $output]
set result [open $output w]
set totals_file [open [file rootname $output].power w]
foreach case $cases {
    lassign $case name scope
    set work [file join [file dirname $output] $level.$mode.$name.saif]
    if {[catch {saif_annotate $saif $scope $work} share]} {
        fail "$saif, scope $scope: $share"
    }
    if {$share < 95.0} {
        fail [format "%s, scope %s: the dump names only %.1f%% of the nets" $saif $scope $share]
    }
    set totals [set_powers $scale]
    if {[dict get $totals cells] <= 0.0} {
        fail "$name: no cell power from $saif"
    }
    puts [format "%s %s %s: cells %.3f mW, SRAMs %.3f mW (%d active), blocks %.3f mW, scaled by %s" \
        $level $mode $name [expr {[dict get $totals cells] * 1e3}] [expr {[dict get $totals srams] * 1e3}] \
        [dict get $totals active] [expr {[dict get $totals blocks] * 1e3}] $scale]
    set power [expr {[dict get $totals cells] + [dict get $totals srams] + [dict get $totals blocks]}]
    puts $totals_file [format "%s %.6e" $name $power]

    foreach net {VDD VSS} {
        set feeds    [readable [file join $sources $name.$net.vsrc]]
        set voltages [file join [file dirname $output] $level.$mode.$name.$net.csv]
        analyze_power_grid -net $net -vsrc $feeds -voltage_file $voltages
        lassign [worst_drop $voltages $supply $net] drop where
        puts $result [format "%s %s %s %s %.4f %s %s %.4f" $level $mode $name $net \
            [expr {$drop * 1e3}] $supply $scale [expr {$power * 1e3}]]
        puts [format "%s %s %s %s: worst drop %.2f mV (%.3f%% of %.2f V), %s" \
            $level $mode $name $net [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $supply $where]
    }
}
close $result
close $totals_file
