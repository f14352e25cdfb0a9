# Clock net rules

# Keep the tree's double-spacing rule on the longer clock nets alone
# Each clock gate's output is the root of a tree of its own, so the tree
# builder gives the rule to about 1,500 nets, two thirds of them in the
# scheduler and most of those under 20 um across. There they took the tracks
# that global routing needed, and it dropped the rule on the scheduler's
# allocation clocks to clear its overflow. A short net gains little from the
# wider spacing, so its rule is removed before routing.
# With SFB_CLOCK_RULE_SCOPE set to trunk, the rule is also removed from every
# net below a clock gate, so that only the trunk from the root to the gates and
# the ungated registers keeps it. The final revision's gated trees are larger,
# and with the length alone its global routing still dropped the rule on a
# scheduler allocation clock.
proc sfb_below_clock_gate { net } {
    for { set depth 0 } { $depth < 64 } { incr depth } {
        if { [llength [$net getBTerms]] > 0 } {
            return 0
        }
        set driver [$net getFirstOutput]
        if { $driver eq "NULL" } {
            return 0
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if { [regexp {^ICG} $master_name] } {
            return 1
        }
        if { ![regexp {^(BUF|HB|INV|CKINV)} $master_name] } {
            return 0
        }
        set net [[$inst getFirstInput] getNet]
        if { $net eq "NULL" } {
            return 0
        }
    }
    return 0
}

set block [ord::get_db_block]
set rule_limit [expr {$::env(SFB_CLOCK_RULE_MIN_UM) * [$block getDbUnitsPerMicron]}]
set rule_scope [expr {[info exists ::env(SFB_CLOCK_RULE_SCOPE)] ? $::env(SFB_CLOCK_RULE_SCOPE) : "all"}]
if {$rule_scope ni {all trunk}} {
    error "SFB_CLOCK_RULE_SCOPE is $rule_scope, not all or trunk"
}
set rules_kept 0
set rules_removed 0
set rules_below_gates 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    if {$rule_scope eq "trunk" && [sfb_below_clock_gate $net]} {
        $net setNonDefaultRule NULL
        incr rules_removed
        incr rules_below_gates
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set cell_box [[$iterm getInst] getBBox]
        lappend xs [$cell_box xMin] [$cell_box xMax]
        lappend ys [$cell_box yMin] [$cell_box yMax]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span < $rule_limit} {
        $net setNonDefaultRule NULL
        incr rules_removed
    } else {
        incr rules_kept
    }
}
puts "Clock rules: $rules_kept kept, $rules_removed removed on nets under $::env(SFB_CLOCK_RULE_MIN_UM) um or below a clock gate ($rules_below_gates below a gate, scope $rule_scope)"
