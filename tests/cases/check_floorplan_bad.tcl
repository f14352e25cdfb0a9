# Floorplan faults

# Turn line RAM 1 so that its pins face away from its partner
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {1\D*$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
    }
}

# Move a fabric pin onto the east edge
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name fab_wr_valid -layer M4 -pin_size {0.240 0.024} -force_to_die_boundary \
    -location [list [ord::dbu_to_microns [$die xMax]] 100.044]

# Route the net of fab_wr_ready on M8, above the top signal layer
set block [ord::get_db_block]
set net [[$block findBTerm fab_wr_ready] getNet]
if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[$block getTech] findLayer M8] ROUTED
$encoder addPoint [ord::microns_to_dbu 20.0] [ord::microns_to_dbu 50.0]
$encoder addPoint [ord::microns_to_dbu 60.0] [ord::microns_to_dbu 50.0]
$encoder end
