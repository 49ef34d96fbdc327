# ============================================================================
# scan_restitch.tcl
# Scan chains reordered by clock leaf after the tree
# ============================================================================

# The chains are stitched by location before the tree exists, so that
# neighbouring stages often hang on different leaves, or behind different
# clock gates, and each such link needs hold delay. Once the tree is built,
# every chain keeps its flops, its length and its first and last stage,
# and the stages between are reordered so that the flops of one leaf
# follow each other. The leaves are taken in the order of their flops'
# mean position in the old chain, which keeps the chain's path through its
# stripe, and the flops of a leaf keep their old order. Every new link runs
# straight from a QN to the next SI, and cells that only fed the old links
# are removed.

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc restitch_is_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

# Spare cells are dont_touch and stay, though nothing reads them.
proc restitch_is_repeater {inst} {
    expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

# Scan input pin that NET reaches through repeaters only, or empty
proc restitch_next_stage {net} {
    set waiting [list $net]
    set seen {}
    while {[llength $waiting]} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        if {$net in $seen} {
            continue
        }
        lappend seen $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [restitch_is_flop $inst]} {
                return $iterm
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [restitch_is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend waiting [$output getNet]
                    }
                }
            }
        }
    }
    return ""
}

# Input pin of the scan_out port buffer that NET reaches through repeaters
proc restitch_output_buffer {net port} {
    set waiting [list $net]
    set seen {}
    while {[llength $waiting]} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        if {$net in $seen} {
            continue
        }
        lappend seen $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![restitch_is_repeater $inst]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                if {[lsearch -exact [lmap bterm [[$output getNet] getBTerms] {$bterm getName}] [$port getName]] >= 0} {
                    return $iterm
                }
                lappend waiting [$output getNet]
            }
        }
    }
    return ""
}

# Links of ORDER whose two stages hang on different clock nets
proc restitch_leaf_changes {order} {
    set changes 0
    for {set stage 1} {$stage < [llength $order]} {incr stage} {
        set this [[[lindex $order $stage] findITerm CLK] getNet]
        set last [[[lindex $order [expr {$stage - 1}]] findITerm CLK] getNet]
        if {$this ne $last} {
            incr changes
        }
    }
    return $changes
}

proc restitch_output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]"]
        $iterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

set total_links 0
set total_split_before 0
set total_split_after 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set input_port  [$block findBTerm "scan_in\[$chain\]"]
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set first_si [restitch_next_stage [$input_port getNet]]
    if {$first_si eq ""} {
        utl::error FLW 930 "scan restitch: no first stage behind scan_in\[$chain\]"
    }
    set order [list [$first_si getInst]]
    set head_net [$first_si getNet]
    while {1} {
        set qn_net [[[lindex $order end] findITerm QN] getNet]
        if {$qn_net eq "NULL"} {
            utl::error FLW 931 "scan restitch: chain $chain stops at [[lindex $order end] getName]"
        }
        set next [restitch_next_stage $qn_net]
        if {$next eq ""} {
            break
        }
        if {[$next getInst] in $order} {
            utl::error FLW 932 "scan restitch: chain $chain loops at [[$next getInst] getName]"
        }
        lappend order [$next getInst]
    }
    set tail_pin [restitch_output_buffer [[[lindex $order end] findITerm QN] getNet] $output_port]
    if {$tail_pin eq ""} {
        utl::error FLW 933 "scan restitch: chain $chain does not reach scan_out\[$chain\]"
    }

    # --------------------------------------------------------------------
    # New order by leaf
    # --------------------------------------------------------------------

    # The first and last stages stay where they are, so that the ends and
    # what the crossing list says of them hold. The stages between them
    # are grouped by leaf, with the first stage's leaf leading and the last
    # stage's leaf closing.
    set first [lindex $order 0]
    set last  [lindex $order end]
    set first_leaf [[[$first findITerm CLK] getNet] getName]
    set last_leaf  [[[$last findITerm CLK] getNet] getName]
    set leaves {}
    set index 0
    foreach inst [lrange $order 1 end-1] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
        incr index
    }
    set keyed {}
    dict for {leaf members} $leaves {
        set sum 0
        foreach member $members {
            incr sum [lindex $member 0]
        }
        set key [expr {double($sum) / [llength $members]}]
        if {$leaf eq $first_leaf} {
            set key -1.0
        } elseif {$leaf eq $last_leaf} {
            set key [expr {double([llength $order])}]
        }
        lappend keyed [list $key [lmap member $members {lindex $member 1}]]
    }
    set new_order [list $first]
    foreach entry [lsort -real -index 0 $keyed] {
        lappend new_order {*}[lindex $entry 1]
    }
    lappend new_order $last

    set before [restitch_leaf_changes $order]
    set after  [restitch_leaf_changes $new_order]
    incr total_split_before $before
    incr total_split_after $after
    incr total_links [expr {[llength $order] - 1}]

    # --------------------------------------------------------------------
    # Links
    # --------------------------------------------------------------------

    foreach inst $order {
        [$inst findITerm SI] disconnect
    }
    [[lindex $new_order 0] findITerm SI] connect $head_net
    for {set stage 1} {$stage < [llength $new_order]} {incr stage} {
        set previous [restitch_output_net $block [[lindex $new_order [expr {$stage - 1}]] findITerm QN]]
        [[lindex $new_order $stage] findITerm SI] connect $previous
    }
    $tail_pin disconnect
    $tail_pin connect [restitch_output_net $block [[lindex $new_order end] findITerm QN]]

    lappend lengths [llength $new_order]
    puts [format "Chain %d: %d stages, %d of %d links change leaf, %d before" \
        $chain [llength $new_order] $after [expr {[llength $new_order] - 1}] $before]
}

# ----------------------------------------------------------------------------
# Repeaters left without loads
# ----------------------------------------------------------------------------

set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![restitch_is_repeater $inst] || [string match clkbuf* [$inst getName]]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                set used 1
            }
        }
        if {!$used} {
            set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            incr removed
            set found 1
        }
    }
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts [format "Restitched %d chains: %s stages, %.2f%% apart; %d of %d links change leaf, %d before; %d repeaters removed" \
    $chains $lengths [expr {100.0 * ($longest - $shortest) / $longest}] $total_split_after $total_links \
    $total_split_before $removed]
