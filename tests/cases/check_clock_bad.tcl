# Clock tree faults

# Pick the first register, by name, that fab_req_valid reaches
set block [ord::get_db_block]
set candidates {}
foreach pin [get_fanout -from [get_ports fab_req_valid] -endpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        continue
    }
    set inst [$iterm getInst]
    # A clock gate (its copies come first by name) has a CLK pin too, but
    # the fault must land on a register, whose own clock pin the check reads
    if {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
        dict set candidates [$inst getName] $inst
    }
}
if {[dict size $candidates] == 0} {
    error "No register found behind fab_req_valid."
}
set target [dict get $candidates [lindex [lsort [dict keys $candidates]] 0]]

# Feed its clock pin through a chain of three delay cells placed beside it
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set clock_pin [$target findITerm CLK]
set net [$clock_pin getNet]
lassign [$target getLocation] x y
for {set stage 0} {$stage < 3} {incr stage} {
    set cell [odb::dbInst_create $block $delay_cell "clock_fault_delay_$stage"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_fault_net_$stage"]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
}
$clock_pin disconnect
$clock_pin connect $net
puts "Delayed the clock of [$target getName] through 3 HB4xp67 cells"
