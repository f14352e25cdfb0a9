# Clock net rules

# Keep the tree's double-spacing rule on the longer clock nets alone
# Each clock gate's output is the root of a tree of its own, so the tree
# builder gives the rule to about 1,500 nets, two thirds of them in the
# scheduler and most of those under 20 um across. There they took the tracks
# that global routing needed, and it dropped the rule on the scheduler's
# allocation clocks to clear its overflow. A short net gains little from the
# wider spacing, so its rule is removed before routing.
set block [ord::get_db_block]
set rule_limit [expr {$::env(SFB_CLOCK_RULE_MIN_UM) * [$block getDbUnitsPerMicron]}]
set rules_kept 0
set rules_removed 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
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
puts "Clock rules: $rules_kept kept, $rules_removed removed on nets under $::env(SFB_CLOCK_RULE_MIN_UM) um"
