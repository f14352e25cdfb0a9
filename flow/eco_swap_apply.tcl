# Apply the threshold-voltage swaps of flow/eco_swap.tcl to the router's database
# Only masters change here: no extraction or timing runs, so every wire and
# via stays as the detailed router wrote it. A swap whose cell is missing,
# whose master it no longer has, or whose new master is not in the libraries
# stops the stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set db [ord::get_db]
set block [ord::get_db_block]

set swap_file $::env(RESULTS_DIR)/5_2_eco_swaps.txt
set swap_list [open $swap_file r]
set applied 0
while {[gets $swap_list line] >= 0} {
    if {[llength $line] != 3} {
        error "unreadable line in $swap_file: $line"
    }
    lassign $line name master master_now
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "the router's database has no cell $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "$name is a [[$inst getMaster] getName] in the router's database, not a $master"
    }
    set new_master [$db findMaster $master_now]
    if {$new_master eq "NULL"} {
        error "no master $master_now for $name"
    }
    if {![$inst swapMaster $new_master]} {
        error "the swap of $name to $master_now failed"
    }
    incr applied
}
close $swap_list
puts "Swaps applied to the router's database: $applied"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
