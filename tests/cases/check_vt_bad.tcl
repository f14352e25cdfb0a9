# Vt mix faults

# Swap every second regular or low-Vt logic cell to its SLVT twin
set database [ord::get_db]
set swapped 0
set turn 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^(.+_ASAP7_75t_)(L|R)$} [$master getName] -> stem vt]} {
        continue
    }
    set twin [$database findMaster ${stem}SL]
    if {$twin eq "NULL" || [incr turn] % 2} {
        continue
    }
    if {[$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "Swapped $swapped cells to SLVT"
