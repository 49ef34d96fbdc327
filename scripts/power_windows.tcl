# ============================================================================
# power_windows.tcl
# Standard-cell power of the idle and peak windows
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

proc readable {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    return $path
}

set database  [readable [required POWER_DB]]
set sdc       [readable [required POWER_SDC]]
set libraries [required POWER_LIBS]
set scopes    [required POWER_SCOPES]
set level     [required POWER_LEVEL]
set figures   [required POWER_FIGURES]
set folder    [required POWER_WORK]
set windows   [list peak [readable [required POWER_PEAK_SAIF]] idle [readable [required POWER_IDLE_SAIF]]]
file mkdir $folder

source [file join [file dirname [info script]] power_windows_saif.tcl]

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

read_db $database
foreach library $libraries {
    read_liberty [readable $library]
}
read_sdc $sdc

# A routed level has its extracted parasitics, a placed one estimated wires.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef [readable $::env(POWER_SPEF)]
} else {
    source [readable [required POWER_LAYER_RC]]
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Power of each copy in each window
# ----------------------------------------------------------------------------

# design_power gives internal, switching, leakage and total for the groups
# total, sequential, combinational, clock, macro and pad, in that order.
proc group_power {group} {
    set index [lsearch {total sequential combinational clock macro pad} $group]
    return [lindex [sta::design_power [sta::cmd_scene]] [expr {$index * 4 + 3}]]
}

set results [dict create]
foreach {window saif} $windows {
    foreach scope $scopes {
        set work [file join $folder [string map {/ .} $scope].$window.saif]
        if {[catch {saif_annotate $saif $scope $work} share]} {
            fail "$saif, scope $scope: $share"
        }
        if {$share < 95.0} {
            fail [format "%s, scope %s: the dump names only %.1f%% of the nets" $saif $scope $share]
        }
        set cells [expr {[group_power total] - [group_power macro] - [group_power pad]}]
        dict set results $window $scope cells $cells
        dict set results $window $scope macros [group_power macro]
        dict set results $window $scope share $share
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set file [open $figures w]
foreach scope $scopes {
    set line [list $level $scope]
    foreach window {peak idle} {
        lappend line [format "%.4f" [expr {[dict get $results $window $scope cells] * 1e3}]]
    }
    foreach window {peak idle} {
        lappend line [format "%.4f" [expr {[dict get $results $window $scope macros] * 1e3}]]
    }
    lappend line [format "%.1f" [expr {min([dict get $results peak $scope share], [dict get $results idle $scope share])}]]
    puts $file $line
    puts [format "%-9s %-22s cells: peak %8.3f mW, idle %8.3f mW" $level $scope \
        [lindex $line 2] [lindex $line 3]]
}
close $file
