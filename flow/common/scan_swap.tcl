# ============================================================================
# scan_swap.tcl
# Plain flops replaced by their scan twins
# ============================================================================

# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same drive and Vt,
# with SE on the retimed scan enable. SI stays open until the chains are
# stitched after global placement. The scan enable register itself stays a
# plain flop, because a scan flop there would shift chain data into its own
# enable.

set db    [ord::get_db]
set block [ord::get_db_block]

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Walks back over buffers and inverters to the first other driver.
proc scan_source {net} {
    while {[set driver [scan_driver $net]] ne ""} {
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Retimed scan enable
# ----------------------------------------------------------------------------

# Every clock gate takes the retimed scan enable on its SE pin.
set enable_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SE] getNet]
        if {$net ne "NULL" && $net ni $enable_nets} {
            lappend enable_nets $net
        }
    }
}

set enable_registers {}
foreach net $enable_nets {
    set source [scan_source $net]
    if {$source eq "" || ![string match DFF* [[[$source getInst] getMaster] getName]]} {
        utl::error FLW 910 "the clock gates' SE net [$net getName] is not driven by a register"
    }
    if {[$source getInst] ni $enable_registers} {
        lappend enable_registers [$source getInst]
    }
}
if {[llength $enable_registers] != 1} {
    utl::error FLW 911 "expected one scan enable register, found [llength $enable_registers]"
}
set enable_register [lindex $enable_registers 0]

# The scan flops take the clock gates' net that the register drives most
# directly.
set scan_enable [lindex $enable_nets 0]
foreach net $enable_nets {
    set driver [scan_driver $net]
    if {$driver ne "" && [$driver getInst] eq $enable_register} {
        set scan_enable $net
    }
}
puts "Scan enable register [$enable_register getName], net [$scan_enable getName]"

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$inst eq $enable_register} {
        continue
    }
    if {![regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} $master_name -> edge size vt]} {
        continue
    }
    set twin [$db findMaster SDF${edge}${size}_${vt}]
    if {$twin eq "NULL"} {
        utl::error FLW 912 "no scan twin SDF${edge}${size}_${vt} for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Swapped $swapped flops for scan flops"
