# Clock tree setup

# Estimate clock wires on M5, where the tree is built
set_wire_rc -clock -layer M5

# Take the RAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well ahead
# of the registers and costs hold buffers. After the tree, each RAM is hung on a
# nearby leaf whose arrival matches the registers that drive its inputs, so the
# drivers and the nearby registers are noted here.
proc sfb_driving_register {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] isSequential]} {
            return [$inst getName]
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        if {$depth > 0 && [llength $inputs] == 1} {
            return [sfb_driving_register [lindex $inputs 0] [expr {$depth - 1}]]
        }
    }
    return ""
}

set block [ord::get_db_block]
set ::sfb_ram_clock {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set ram_pin [$inst findITerm clk]
    set root [$ram_pin getNet]
    lassign [$ram_pin getAvgXY] found ram_x ram_y

    # Find the registers behind the write data and address pins
    set drivers {}
    foreach pin [$inst getITerms] {
        set name [[$pin getMTerm] getName]
        if {![$pin isInputSignal] || $name eq "clk" || [$pin getNet] eq "NULL"} {
            continue
        }
        set driver [sfb_driving_register [$pin getNet] 3]
        if {$driver ne "" && $driver ni $drivers} {
            lappend drivers $driver
        }
    }

    # Find the nearest ungated registers, whose leaves the RAM may join
    set neighbours {}
    foreach sink [$root getITerms] {
        set master [[$sink getInst] getMaster]
        if {[[$sink getMTerm] getName] ne "CLK" || ![regexp {DFF|SDF} [$master getName]]} {
            continue
        }
        lassign [$sink getAvgXY] found x y
        lappend neighbours [list [expr {abs($x - $ram_x) + abs($y - $ram_y)}] [[$sink getInst] getName]]
    }
    set neighbours [lrange [lsort -integer -index 0 $neighbours] 0 39]
    if {[llength $neighbours] == 0} {
        error "No register shares the clock of [$inst getName]."
    }
    lappend ::sfb_ram_clock [list [$inst getName] [lmap entry $neighbours {lindex $entry 1}] $drivers]
    $ram_pin disconnect
    puts "RAM [$inst getName] off [$root getName]: [llength $drivers] driving registers, nearest register at [expr {[lindex $neighbours 0 0] / 1000.0}] um"
}

# Clone the clock gates that drive many registers (flow/gate_clone.tcl)
if {$::env(SFB_CTS_GATE_SINKS) > 0} {
    source $::env(SFB_FLOW_DIR)/gate_clone.tcl
    sfb_clone_gates $::env(SFB_CTS_GATE_SINKS)
    detailed_placement
}

# Hold the clock gates where placement put them
# The tree builder moves each clock gate to the centre of the registers that it
# drives. The scheduler's entries spread their registers over 30 to 60 um, so
# hundreds of gates met where the entries overlap: in the final revision's
# database of commit 619433a, 1,073 of 1,074 gates moved (724 by more than
# 5 um), and a 20 um square that held under 11 gates after placement held 126
# after the tree, with their root buffers, at 84.2% cell cover. Gates that
# are FIRM stay put (0 of 1,074 moved in a trial of the tree stage on that
# placement); post_cts.tcl frees them again once the tree is built.
set ::sfb_held_gates {}
foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend ::sfb_held_gates $inst
    }
}
puts "Clock gates held in place for the tree: [llength $::sfb_held_gates]"
