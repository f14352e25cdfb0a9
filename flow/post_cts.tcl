# Timing repair after the tree

# Read the constraints again so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SFB_CONSTRAINTS_DIR)/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Free the clock gates and bring each gate's root buffer beside it
# The tree builder puts a gated subtree's root buffer at the centre of its
# registers, where the scheduler's roots crowd as its gates did (above). A
# root that is its gate's only load moves beside the gate, so the long wire
# between them is driven by the root buffer and not by the gate. In a trial on
# the final revision's database of commit 619433a, gates and roots put back so
# took the fullest 20 um square from 84.2% to 74.0% of cell cover after
# legalization (flow figures; 78.8% with the roots left at the centres).
set block [ord::get_db_block]
set roots_moved 0
foreach gate $::sfb_held_gates {
    $gate setPlacementStatus PLACED
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    set root [lindex $loads 0]
    if {[llength $loads] == 1 && [regexp {^BUF} [[$root getMaster] getName]] && [$root getPlacementStatus] eq "PLACED"} {
        lassign [$gate getLocation] x y
        $root setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
        incr roots_moved
    }
}
detailed_placement
puts "Clock gates freed: [llength $::sfb_held_gates], root buffers moved beside their gates: $roots_moved"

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

# Split the clock leaves whose registers are spread wide (flow/clock_leaves.tcl)
if {$::env(SFB_CTS_LEAF_SPAN_UM) > 0} {
    source $::env(SFB_FLOW_DIR)/clock_leaves.tcl
    sfb_split_clock_leaves $::env(SFB_CTS_LEAF_SPAN_UM)
    detailed_placement
    estimate_parasitics -placement
}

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

    # Split the wide scan enable nets
    # repair_design sizes a scan enable net's driver but does not split it.
    # On the seventh and eighth runs' routed databases such nets, a BUFx24
    # driving 60 to 75 scan flops of the ingress overflow table spread over a
    # region, held the sign-off's worst slew misses (445.3 ps at FF against
    # 320 ps), while the placement estimate reads them well under the limit.
    # A net of the tree whose loads span more than SFB_SCAN_EN_SPAN_UM (width
    # plus height) and number more than SFB_SCAN_EN_FANOUT is cut into groups
    # of at most that many (flow/split_nets.tcl). So is any net of more than
    # SFB_SCAN_EN_MAX_LOADS loads, whatever its span: on the ninth run the
    # worst slew (447.1 ps at FF) was a BUFx24 driving 98 loads over only
    # 16.6 x 13.5 um.
    source $::env(SFB_FLOW_DIR)/split_nets.tcl
    set dbu [$block getDbUnitsPerMicron]
    set span_bins {0 0 0 0 0 0}
    set split_nets 0
    set split_buffers 0
    set scan_enable_nets {}
    foreach pin [get_pins -quiet */SE] {
        set net [get_nets -quiet -of_objects $pin]
        dict set scan_enable_nets [get_full_name $net] $net
    }
    dict for {name net} $scan_enable_nets {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] <= $::env(SFB_SCAN_EN_FANOUT)} {
            continue
        }
        set xs {}
        set ys {}
        foreach pin $loads {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        set bin [expr {min(5, int($span / 40))}]
        lset span_bins $bin [expr {[lindex $span_bins $bin] + 1}]
        if {$span <= $::env(SFB_SCAN_EN_SPAN_UM) && [llength $loads] <= $::env(SFB_SCAN_EN_MAX_LOADS)} {
            continue
        }
        incr split_nets
        incr split_buffers [sfb_split_net $name $::env(SFB_SCAN_EN_FANOUT) BUFx12_ASAP7_75t_R scan_en_split [expr {$split_buffers + 1}]]
    }
    puts [format "Scan enable nets of more than %d loads by span: 0-40 um %d, 40-80 %d, 80-120 %d, 120-160 %d, 160-200 %d, 200 and over %d" \
        $::env(SFB_SCAN_EN_FANOUT) {*}$span_bins]
    puts "Scan enable nets over $::env(SFB_SCAN_EN_SPAN_UM) um or $::env(SFB_SCAN_EN_MAX_LOADS) loads: $split_nets split with $split_buffers buffers"
    detailed_placement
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
