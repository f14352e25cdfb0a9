# Clone wide clock gates
# The tree builder gives each gate a subtree of its own and hangs the gate
# high in the main tree. On the ninth run and the trial from this commit's
# placement, the decline merger's output gate drove its registers along the
# west edge through about 246 ps of its own subtree, so the gate itself was
# clocked at 299 ps against 545 ps at the registers, and its enable from
# fab_wr_ready, whose budget counts from the mean arrival at the port
# registers, missed setup by 78 ps. A gate with more than SFB_CTS_GATE_SINKS
# registers is cloned before the tree is built, one copy for each group of
# at most that many registers, split in halves along the longer side of their
# spread, so that every gated subtree stays local and the main tree carries
# the clock to each copy. Every copy shares the gate's clock, enable and test
# enable nets.

proc sfb_gate_groups {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$w >= $h ? 0 : 1}]
    set keyed [lmap iterm $sinks {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sfb_gate_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [sfb_gate_groups [lrange $sorted $half end] $limit]]
}

proc sfb_clone_gates {limit} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set cloned 0
    set copies 0
    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] <= $limit} {
            continue
        }
        incr cloned
        set groups [sfb_gate_groups $sinks $limit]
        set first 1
        foreach group $groups {
            set cx 0
            set cy 0
            foreach iterm $group {
                lassign [[$iterm getInst] getLocation] x y
                incr cx $x
                incr cy $y
            }
            set cx [expr {$cx / [llength $group]}]
            set cy [expr {$cy / [llength $group]}]
            if {$first} {
                $gate setLocation $cx $cy
                set first 0
                continue
            }
            incr copies
            set name "sfb_gate_copy_$copies"
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block "${name}_clk"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            $copy setLocation $cx $cy
            $copy setPlacementStatus PLACED
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $copy_net
            }
        }
        puts "Gate [$gate getName]: [llength $sinks] registers in [llength $groups] groups"
    }
    global_connect
    puts "Clock gates over $limit registers: $cloned cloned, $copies copies added"
}
