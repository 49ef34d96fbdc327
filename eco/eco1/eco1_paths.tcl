# ============================================================================
# eco1_paths.tcl
# Slack of the paths that ECO 1 made or changed
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_FINAL_ODB)
read_sdc $::env(ECO_SDC)
read_spef $::env(ECO_SPEF)
set_propagated_clock [all_clocks]

# Endpoints: the new registers' data and scan inputs, the registers whose
# next state changed, and the scan inputs that now follow a new register
set endpoints {}
foreach bit {0 1} {
    foreach register [list "u_reg_node.clear_pending\[$bit\]\$_DFF_P_" "u_reg_node.clear_shadow\[$bit\]\$_DFFE_PP_"] {
        lappend endpoints "$register/D" "$register/SI"
    }
}
lappend endpoints {u_reg_node.changed$_DFF_P_/D} \
    {u_load_ingress.framing_error$_DFFE_PP_/D} {u_bias_ingress.framing_error$_DFFE_PP_/D} \
    {u_reg_node.shadow[2]$_DFFE_PP_/SI} {u_reg_node.g_rows_sync[1].u_rows_sync.stage1$_DFF_P_/SI}

set report [open $::env(ECO_REPORT) w]
puts $report [format "%-58s %12s %12s" "Endpoint ($::env(ECO_MODE), $::env(CORNERS))" "setup (ps)" "hold (ps)"]
foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    if {[llength $pin] != 1} { error "ECO 1: no pin $endpoint" }
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    foreach value {setup hold} {
        if {[set $value] eq "INF" || [set $value] eq ""} {
            set $value unconstrained
        } else {
            set $value [format %.1f [set $value]]
        }
    }
    puts $report [format "%-58s %12s %12s" $endpoint $setup $hold]
}
close $report
