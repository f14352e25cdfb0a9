# Stage timing report

# Load the slow corner alone with the functional constraints
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(SFB_REPORT_STAGE).odb

# Count port budgets from the built tree after the clock stage
set tree_built [expr {[string index $::env(SFB_REPORT_STAGE) 0] >= 4}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $::env(SFB_CONSTRAINTS_DIR)/func.sdc
source $::env(SET_RC_TCL)
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# Estimate wires from the global routes where they exist
if {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Report the totals
puts "Timing of $::env(SFB_REPORT_STAGE) at the slow corner, functional mode"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Count cells by threshold voltage
set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr counts $flavour
    incr total
}
dict for {flavour count} $counts {
    puts [format "Cells %-4s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

# Sum failing endpoints by unit
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set unit [lindex [split $endpoint .] 0]
    if {[string first . $endpoint] < 0} {
        set unit "(top)"
    }
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 0.0 0.0]
    }
    lassign [dict get $units $unit] count total_slack worst
    dict set units $unit [list [incr count] [expr {$total_slack + $slack}] [expr {min($worst, $slack)}]]
}
puts [format "%-16s %9s %12s %10s" unit endpoints "TNS (ps)" "WNS (ps)"]
dict for {unit figures} $units {
    lassign $figures count total_slack worst
    puts [format "%-16s %9d %12.1f %10.1f" $unit $count $total_slack $worst]
}

# Show the worst paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1

# Report the issue loop
# Target selection and the credit decrement close in one cycle at the
# scheduler's credit counts and their nonzero flags.
set loop_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match {u_scheduler.credit_count*} $name] || [string match {u_scheduler.credit_nonzero*} $name]} {
        set pin [get_pins -quiet "$name/D"]
        if {[llength $pin] > 0} {
            lappend loop_pins $pin
        }
    }
}
if {[llength $loop_pins] == 0} {
    error "No credit count register found for the issue loop report."
}
set loop_path [find_timing_paths -path_delay max -to $loop_pins -group_path_count 1]
puts [format "Issue loop: worst setup slack %.1f ps over %d credit registers" [get_property $loop_path slack] [llength $loop_pins]]
report_checks -path_delay max -to $loop_pins -group_path_count 1 -fields {fanout cap slew} -digits 1
