# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set top_module [$block getTopModule]
set swapped {}
set kept 0
set latches {}
set failures {}

# Collect flops before editing the block
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [regexp {^SDF[HL]x} $master_name] } {
    incr kept
  } elseif { [regexp {^DFF([HL])QNx([123])(_ASAP7_75t_\w+)$} $master_name -> edge size suffix] } {
    lappend flops [list $inst "SDF${edge}x${size}${suffix}"]
  } elseif { [regexp {^DFF[HL]Qx4_} $master_name] } {
    lappend failures "[$inst getName] ($master_name has no scan twin, so it must be in DONT_USE_CELLS)"
  } elseif { [regexp {^DFFASRHQN} $master_name] } {
    lappend failures "[$inst getName] ($master_name has an asynchronous set and reset)"
  } elseif { [$master isSequential] && ![regexp {^ICG} $master_name] } {
    lappend latches "[$inst getName] ($master_name)"
  }
}

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "scan_swap: no scan equivalent for $failure"
  }
  utl::error FLW 7401 "scan_swap: [llength $failures] flops cannot be swapped"
}

# Rebuild each flop on its scan twin
# dbInst swapMaster refuses masters with extra pins, so the flop is
# destroyed and created again under its own name with the same nets.
foreach entry $flops {
  lassign $entry inst scan_name
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 7402 "scan_swap: master $scan_name is not loaded"
  }
  set name [$inst getName]
  set module [$inst getModule]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set dont_touch [$inst isDoNotTouch]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  if { $module == "NULL" || $module == $top_module } {
    set scan_inst [odb::dbInst_create $block $scan_master $name]
  } else {
    set scan_inst [odb::dbInst_create $block $scan_master $name 0 $module]
  }
  foreach {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  $scan_inst setOrient $orient
  $scan_inst setLocation $x $y
  if { $status != "NONE" } {
    $scan_inst setPlacementStatus $status
  }
  $scan_inst setDoNotTouch $dont_touch
  dict incr swapped $scan_name
}

# Report the swap
foreach {scan_name count} $swapped {
  puts "scan_swap: $count flops now $scan_name"
}
puts "scan_swap: [llength $flops] flops swapped, $kept already scan flops"
foreach latch $latches {
  puts "scan_swap: warning, $latch is sequential and stays off the chains"
}
