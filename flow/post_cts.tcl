# Timing repair after the tree

# Read the constraints again so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SFB_CONSTRAINTS_DIR)/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each RAM on the nearby leaf closest in arrival to its driving registers
proc sfb_clock_arrival {register} {
    set pin [get_pins -quiet "$register/CLK"]
    if {[llength $pin] == 0} {
        return ""
    }
    return [get_property $pin arrival_max_rise]
}

set block [ord::get_db_block]
foreach ram $::sfb_ram_clock {
    lassign $ram name neighbours drivers
    set arrivals {}
    foreach register $drivers {
        set arrival [sfb_clock_arrival $register]
        if {$arrival ne "" && $arrival ne "INF"} {
            lappend arrivals $arrival
        }
    }
    set best NULL
    set best_gap 1e9
    foreach register $neighbours {
        set leaf [[[$block findInst $register] findITerm CLK] getNet]
        set arrival [sfb_clock_arrival $register]
        if {$leaf eq "NULL" || $arrival eq "" || $arrival eq "INF"} {
            continue
        }
        if {[llength $arrivals] == 0} {
            set best $leaf
            set target $arrival
            break
        }
        set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {abs($arrival - $target) < $best_gap} {
            set best $leaf
            set best_gap [expr {abs($arrival - $target)}]
            set chosen $arrival
        }
    }
    if {$best eq "NULL"} {
        error "No clocked neighbour left for $name."
    }
    [[$block findInst $name] findITerm clk] connect $best
    if {[llength $arrivals] > 0} {
        puts [format "RAM %s on %s at %.1f ps, drivers at %.1f ps on average" $name [$best getName] $chosen $target]
    } else {
        puts "RAM $name on [$best getName], nearest register leaf"
    }
}
estimate_parasitics -placement

# Stitch the scan chains by clock leaf
# Flops under one leaf buffer share their clock arrival, so a chain that stays
# on a leaf needs no hold buffer on its hops.
if {$::env(SFB_SCAN)} {
    source $::env(SFB_SCAN_STITCH)
    detailed_placement
    estimate_parasitics -placement

    # Buffer the scan nets
    # The stitched scan inputs and scan_en, which reaches every scan flop and
    # clock gate, get their buffer trees here.
    repair_design
    estimate_parasitics -placement
}

# Report the tree before repair
report_clock_skew -setup
report_clock_min_period

# Repair setup and hold, then legalize
# Hold buffers can crowd a dense region, so legalization may move cells further
# than its default search allows.
repair_timing_helper
if {[catch {detailed_placement} message]} {
    puts "Legalizing again with a wider search: $message"
    detailed_placement -max_displacement {100 30}
}
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
