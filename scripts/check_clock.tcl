# Clock tree insertion and skew check

set corner $::env(CHECK_CLOCK_CORNER)
puts "Checking the clock tree of [file tail $::env(CHECK_CLOCK_ODB)] at the $corner corner"

# Read this corner's libraries
# Only one corner is loaded per session, because with both loaded the
# arrivals mix the slow and fast tables.
puts "Reading [llength $::env(CHECK_CLOCK_LIBS)] libraries"
foreach library $::env(CHECK_CLOCK_LIBS) {
    read_liberty $library
}

# Load the database, and apply a test edit if one is given
read_db $::env(CHECK_CLOCK_ODB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CLOCK_EDIT)] && $::env(CHECK_CLOCK_EDIT) ne ""} {
    puts "Applying [file tail $::env(CHECK_CLOCK_EDIT)]"
    source $::env(CHECK_CLOCK_EDIT)
}

# Read the functional constraints for a built tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_CLOCK_SDC)
set_propagated_clock [all_clocks]

# Read the extracted parasitics, or estimate them from placement
# Clock wires are estimated on M5, where the tree is built.
if {[info exists ::env(CHECK_CLOCK_SPEF)] && $::env(CHECK_CLOCK_SPEF) ne ""} {
    puts "Parasitics: [file tail $::env(CHECK_CLOCK_SPEF)]"
    read_spef $::env(CHECK_CLOCK_SPEF)
} else {
    puts "Parasitics: estimated from placement"
    source $::env(CHECK_CLOCK_RC)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set results {}
proc report {check problems summary} {
    global results
    foreach problem $problems {
        puts "  $check: $problem"
    }
    if {[llength $problems] == 0} {
        puts "PASS $check: $summary"
        dict set results $check 1
    } else {
        puts "FAIL $check: $summary"
        dict set results $check 0
    }
}

# Summarize arrivals as count, minimum, mean and maximum, with the extreme pins
proc spread {arrivals} {
    set sorted [lsort -real -index 1 $arrivals]
    set total 0.0
    foreach item $sorted {
        set total [expr {$total + [lindex $item 1]}]
    }
    return [list [llength $sorted] [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]]
}

# Collect the clock arrival at every register and RAM clock pin
# The arrival taken is the late (max) arrival of the rising edge, with the
# constraints' derates, which is the one that setup checks capture with.
# Port registers are the first registers after a data input of the fabric,
# adapter or register port, and the last ones before a data output. Clock,
# reset and test ports are left out: the scan enable alone reaches every flop.
set port_regs [dict create]
proc sfb_stops_at {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential]}]
}
set forward {}
set backward {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(fab|d2d|reg)_} $name] || $name in {reg_clk reg_rst_n} || [$bterm getNet] eq "NULL"} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        lappend forward [$bterm getNet]
    } else {
        lappend backward [$bterm getNet]
    }
}
if {[llength $forward] == 0 || [llength $backward] == 0} {
    error "No data ports found for the port register figures."
}
# Forward from the data inputs through logic to the first registers
set seen [dict create]
while {[llength $forward] > 0} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        if {[sfb_stops_at $inst]} {
            dict set port_regs [$inst getName] 1
            continue
        }
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend forward [$pin getNet]
            }
        }
    }
}
# Backward from the data outputs through logic to the last registers
set seen [dict create]
while {[llength $backward] > 0} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        if {[sfb_stops_at $inst]} {
            dict set port_regs [$inst getName] 1
            continue
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend backward [$pin getNet]
            }
        }
    }
}

set figures {}
puts [format "  %-8s %-10s %6s %9s %9s %9s %9s" clock sinks count min_ps mean_ps max_ps spread_ps]
foreach clock {clk reg_clk} {
    set groups [dict create registers {} rams {} ports {}]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "No arrival at [get_full_name $pin] on $clock."
        }
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        set group [expr {[$master isBlock] ? "rams" : "registers"}]
        dict lappend groups $group [list [get_full_name $pin] $arrival]
        if {[dict exists $port_regs [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
            dict lappend groups ports [list [get_full_name $pin] $arrival]
        }
    }
    dict set groups all [concat [dict get $groups registers] [dict get $groups rams]]
    if {[llength [dict get $groups all]] == 0} {
        error "No register is clocked by $clock."
    }
    foreach group {registers rams ports all} {
        if {[llength [dict get $groups $group]] == 0} {
            continue
        }
        lassign [spread [dict get $groups $group]] count earliest mean latest
        dict set figures $clock $group [list $count $earliest $mean $latest]
        puts [format "  %-8s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock $group $count \
            [lindex $earliest 1] $mean [lindex $latest 1] [expr {[lindex $latest 1] - [lindex $earliest 1]}]]
    }
}

# Check the core clock skew over every sink
lassign [dict get $figures clk all] count earliest mean latest
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
set max_skew $::env(CHECK_CLOCK_MAX_SKEW_PS)
set problems {}
if {$skew > $max_skew} {
    lappend problems [format "latest sink %s at %.1f ps" {*}$latest]
    lappend problems [format "earliest sink %s at %.1f ps" {*}$earliest]
}
report clk_skew $problems [format "skew %.1f ps over %d sinks, at most %s ps" $skew $count $max_skew]

# Check the core clock insertion delay at the slow corner
# The target is set at SS only, so at the fast corner the table gives the figure.
if {$corner eq "slow"} {
    set max_insertion $::env(CHECK_CLOCK_MAX_INSERTION_PS)
    set problems {}
    if {[lindex $latest 1] > $max_insertion} {
        lappend problems [format "latest sink %s at %.1f ps" {*}$latest]
    }
    report clk_insertion $problems [format "insertion %.1f to %.1f ps, at most %s ps" \
        [lindex $earliest 1] [lindex $latest 1] $max_insertion]
}

# Summarize
set failed [llength [lsearch -all [dict values $results] 0]]
puts "Clock check ($corner): [expr {[dict size $results] - $failed}] of [dict size $results] checks passed"
if {$failed > 0} {
    exit 1
}
