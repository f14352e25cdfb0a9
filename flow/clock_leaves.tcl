# Split wide clock leaves
# The routed design's clock slew misses sit on leaves whose registers are
# spread wide: on the seventh run's routed database one leaf buffer of the
# ingress overflow table drove 10 registers over 73 x 44 um, and the router
# took its wire on M2 to M4, whose resistance per um is several times that of
# M5, where the tree builder estimates clock wire. A leaf whose registers span
# more than SFB_CTS_LEAF_SPAN_UM (width plus height of their spread) is cut
# into groups along its longer side, and each group still over the limit is
# cut again along its own longer side, since one cut along the width left a
# leaf of 9 registers over 45.8 x 33.8 um on the ninth run (127.8 ps clock
# slew at TT). The first group keeps the leaf buffer,
# which moves to the group's centre; each other group gets a copy of that
# buffer at its own centre, driven from the same net as the original, so
# every register of the leaf keeps the same number of buffers above it.
# The report lists the leaves' spans before and after.

proc sfb_leaf_sinks {net} {
    set sinks {}
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] ne "CLK" || ![$master isSequential]} {
            return {}
        }
        lappend sinks $iterm
    }
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
        return {}
    }
    set driver_inst [$driver getInst]
    if {![regexp {^BUF} [[$driver_inst getMaster] getName]]} {
        return {}
    }
    return [list $driver_inst $sinks]
}

proc sfb_leaf_span {sinks} {
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc sfb_leaf_histogram {block dbu label} {
    set bins {0 0 0 0 0}
    set leaves 0
    foreach net [$block getNets] {
        set leaf [sfb_leaf_sinks $net]
        if {[llength $leaf] == 0 || [llength [lindex $leaf 1]] < 2} {
            continue
        }
        incr leaves
        lassign [sfb_leaf_span [lindex $leaf 1]] w h
        set span [expr {($w + $h) / double($dbu)}]
        set bin [expr {min(4, int($span / 20))}]
        lset bins $bin [expr {[lindex $bins $bin] + 1}]
    }
    puts [format "Clock leaves %s: %d with 2 or more registers; span 0-20 um %d, 20-40 %d, 40-60 %d, 60-80 %d, 80 and over %d" \
        $label $leaves {*}$bins]
}

proc sfb_leaf_parts {sinks limit} {
    lassign [sfb_leaf_span $sinks] w h
    if {$w + $h <= $limit || [llength $sinks] < 4} {
        return [list $sinks]
    }
    set groups [expr {min(int(ceil(($w + $h) / double($limit))), [llength $sinks] / 2)}]
    set axis [expr {$w >= $h ? 0 : 1}]
    set keyed [lmap iterm $sinks {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set per [expr {int(ceil([llength $sorted] / double($groups)))}]
    set parts {}
    for {set group 0} {$group < $groups} {incr group} {
        set part [lrange $sorted [expr {$group * $per}] [expr {($group + 1) * $per - 1}]]
        if {[llength $part] == 0} {
            continue
        }
        if {[llength $part] == [llength $sinks]} {
            lappend parts $part
        } else {
            lappend parts {*}[sfb_leaf_parts $part $limit]
        }
    }
    return $parts
}

proc sfb_split_clock_leaves {max_span_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {round($max_span_um * $dbu)}]
    sfb_leaf_histogram $block $dbu "before the split"
    set wide {}
    foreach net [$block getNets] {
        set leaf [sfb_leaf_sinks $net]
        if {[llength $leaf] == 0 || [llength [lindex $leaf 1]] < 4} {
            continue
        }
        lassign [sfb_leaf_span [lindex $leaf 1]] w h
        if {$w + $h > $limit} {
            lappend wide [list $net {*}$leaf $w $h]
        }
    }
    set copies 0
    foreach entry $wide {
        lassign $entry net driver sinks w h
        set input_net [[$driver getFirstInput] getNet]
        set master [$driver getMaster]
        set group 0
        foreach part [sfb_leaf_parts $sinks $limit] {
            set cx 0
            set cy 0
            foreach iterm $part {
                lassign [[$iterm getInst] getLocation] x y
                incr cx $x
                incr cy $y
            }
            set cx [expr {$cx / [llength $part]}]
            set cy [expr {$cy / [llength $part]}]
            if {[incr group] == 1} {
                $driver setLocation $cx $cy
                continue
            }
            incr copies
            set name "sfb_leaf_copy_$copies"
            set copy [odb::dbInst_create $block $master $name]
            set copy_net [odb::dbNet_create $block "${name}_clk"]
            $copy_net setSigType CLOCK
            [$copy getFirstInput] connect $input_net
            [$copy getFirstOutput] connect $copy_net
            $copy setLocation $cx $cy
            $copy setPlacementStatus PLACED
            foreach iterm $part {
                $iterm disconnect
                $iterm connect $copy_net
            }
        }
    }
    global_connect
    puts "Clock leaves over $max_span_um um: [llength $wide] split, $copies leaf buffers added"
    sfb_leaf_histogram $block $dbu "after the split"
}
