# Scan chain stitching

set block [ord::get_db_block]

# Follow a clock net back to its port through buffers, inverters and clock gates
proc scan_clock_source { net } {
  set inverted 0
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [list "undriven [$net getName]" $inverted]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^ICG} $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB)} $master_name] } {
      set net [[$inst getFirstInput] getNet]
    } elseif { [regexp {^(INV|CKINV)} $master_name] } {
      set net [[$inst getFirstInput] getNet]
      set inverted [expr { !$inverted }]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
}

# Take the output of a port buffer when the port feeds only that buffer
proc scan_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 7410 "scan_stitch: port $name is missing"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] } {
      set buffered [[$inst getFirstOutput] getNet]
      if { $buffered != "NULL" } {
        return $buffered
      }
    }
  }
  return $net
}

# Give an output pin a net if it has none
proc scan_output_net { block iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Create a placed cell next to a flop
proc scan_add_cell { block master_name name near } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 7419 "scan_stitch: master $master_name is not loaded"
  }
  set inst [odb::dbInst_create $block $master $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  if { [$near isPlaced] } {
    $inst setPlacementStatus PLACED
  }
  return $inst
}

# Order points along a serpentine of bands
# Each point is a list of x, y, item and name. Bands are about one point
# pitch tall, so neighbours in the order are neighbours on the die.
proc scan_serpentine { points } {
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach point $points {
    lassign $point x y
    set x_min [expr { min($x_min, $x) }]
    set x_max [expr { max($x_max, $x) }]
    set y_min [expr { min($y_min, $y) }]
    set y_max [expr { max($y_max, $y) }]
  }
  set area [expr { max(1.0, double($x_max - $x_min) * ($y_max - $y_min)) }]
  set band [expr { max(1.0, sqrt($area / [llength $points])) }]
  set keyed {}
  foreach point $points {
    lassign $point x y item name
    set row [expr { int(($y - $y_min) / $band) }]
    set along [expr { $row % 2 ? $x_max - $x : $x - $x_min }]
    lappend keyed [list $row $along $name $item]
  }
  set order {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 $keyed]]] {
    lappend order [lindex $entry 3]
  }
  return $order
}

# Cut an order into chains whose lengths differ by at most one
proc scan_cut { order chain_count } {
  set base_length [expr { [llength $order] / $chain_count }]
  set long_chains [expr { [llength $order] % $chain_count }]
  set chains {}
  set start 0
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set length [expr { $base_length + ($chain < $long_chains) }]
    lappend chains [lrange $order $start [expr { $start + $length - 1 }]]
    incr start $length
  }
  return $chains
}

# Count hops between clock groups and sum the hop lengths
proc scan_hops { chains group_of } {
  set crossings 0
  set length 0
  foreach members $chains {
    set previous NULL
    foreach inst $members {
      lassign [$inst getLocation] x y
      if { $previous != "NULL" } {
        if { [dict get $group_of $inst] != [dict get $group_of $previous] } {
          incr crossings
        }
        set length [expr { $length + abs($x - $previous_x) + abs($y - $previous_y) }]
      }
      set previous $inst
      set previous_x $x
      set previous_y $y
    }
  }
  return [list $crossings $length]
}

# Count chains from the scan ports
set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] != "NULL" } {
  incr chain_count
}
if { $chain_count == 0 } {
  utl::error FLW 7411 "scan_stitch: the block has no scan_in ports"
}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  if { [$block findBTerm "scan_out\[$chain\]"] == "NULL" } {
    utl::error FLW 7412 "scan_stitch: scan_out\[$chain\] is missing"
  }
}

# Sort flops by clock domain
set flops {}
set domains {}
set domain_of {}
set group_of {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFF} $master_name] } {
    utl::error FLW 7413 "scan_stitch: [$inst getName] is still $master_name, run scan_swap.tcl first"
  }
  if { ![regexp {^SDF([HL])} $master_name -> level] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net == "NULL" } {
    utl::error FLW 7414 "scan_stitch: [$inst getName] has no clock"
  }
  lassign [scan_clock_source $clock_net] source inverted
  if { ($level == "L") != $inverted } {
    utl::error FLW 7415 "scan_stitch: [$inst getName] is clocked on the falling edge of $source"
  }
  dict set domain_of $inst $source
  dict set group_of $inst [$clock_net getName]
  dict lappend domains $source $inst
  lappend flops $inst
}
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  utl::error FLW 7416 "scan_stitch: $flop_count scan flops for $chain_count chains"
}
foreach {source members} $domains {
  puts "scan_stitch: clock $source has [llength $members] scan flops"
}

# Find the flops that a crossing feeds
# A flop whose D input is reached through logic from a flop of another
# domain is a synchronizer's first stage or an unsynchronized capture.
# Neither may end a chain, or scan_out would carry an unsynchronized value.
set crossing {}
foreach {source members} $domains {
  set seen [dict create]
  set queue {}
  foreach inst $members {
    set net [[$inst findITerm QN] getNet]
    if { $net != "NULL" } {
      lappend queue $net
      dict set seen $net 1
    }
  }
  for { set head 0 } { $head < [llength $queue] } { incr head } {
    set net [lindex $queue $head]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [dict exists $domain_of $inst] } {
        if { [[$iterm getMTerm] getName] == "D" && [dict get $domain_of $inst] != $source } {
          dict set crossing $inst 1
        }
        continue
      }
      if { [$master isSequential] || [$master isBlock] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          set next [$output getNet]
          if { $next != "NULL" && ![dict exists $seen $next] } {
            dict set seen $next 1
            lappend queue $next
          }
        }
      }
    }
  }
}
set crossing_count [dict size $crossing]

# Add synchronizer stages by name
set sync_patterns {*sync?stage1*}
if { [info exists ::env(SCAN_SYNC_PATTERNS)] } {
  set sync_patterns [regexp -all -inline {\S+} $::env(SCAN_SYNC_PATTERNS)]
}
set named_count 0
foreach inst $flops {
  foreach pattern $sync_patterns {
    if { [string match $pattern [$inst getName]] } {
      dict set crossing $inst 1
      incr named_count
      break
    }
  }
}
puts "scan_stitch: $crossing_count flops fed across clocks, $named_count named as synchronizers ([join $sync_patterns])"
if { [dict size $domains] > 1 && [dict size $crossing] == 0 } {
  utl::error FLW 7417 "scan_stitch: several clocks but no synchronizer found"
}

# Find the net that drove a clock leaf before the tree was built
# That is the clock root or a clock gate's output, reached back through the
# tree's buffers.
proc scan_tree_group { net } {
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB|CKINV|INV)} [[$inst getMaster] getName]] } {
      return [$net getName]
    }
    set net [[$inst getFirstInput] getNet]
  }
}

# Order the flops of each domain group by group
# Groups are visited along a serpentine of their centroids, and each group is
# entered from the end of its own serpentine nearer the previous flop. Small
# domains come first.
proc scan_group_order { domains group_of } {
  set sized {}
  foreach {source members} $domains {
    lappend sized [list [llength $members] $source]
  }
  set order {}
  foreach item [lsort -index 0 -integer [lsort -index 1 $sized]] {
    set source [lindex $item 1]
    set groups {}
    foreach inst [dict get $domains $source] {
      lassign [$inst getLocation] x y
      dict lappend groups [dict get $group_of $inst] [list $x $y $inst [$inst getName]]
    }

    # Place each group at its centroid
    set centroids {}
    dict for {group members} $groups {
      set x_sum 0.0
      set y_sum 0.0
      foreach point $members {
        lassign $point x y
        set x_sum [expr { $x_sum + $x }]
        set y_sum [expr { $y_sum + $y }]
      }
      set count [llength $members]
      lappend centroids [list [expr { $x_sum / $count }] [expr { $y_sum / $count }] $group $group]
    }
    puts "scan_stitch: clock $source has [dict size $groups] groups"

    # Chain the groups
    foreach group [scan_serpentine $centroids] {
      set run [scan_serpentine [dict get $groups $group]]
      if { [llength $order] > 0 } {
        lassign [[lindex $order end] getLocation] x y
        lassign [[lindex $run 0] getLocation] first_x first_y
        lassign [[lindex $run end] getLocation] last_x last_y
        if { abs($last_x - $x) + abs($last_y - $y) < abs($first_x - $x) + abs($first_y - $y) } {
          set run [lreverse $run]
        }
      }
      lappend order {*}$run
    }
  }
  return $order
}

# Order the flops of each domain by nearest neighbour, staying on a leaf
# From the current flop the chain goes to the remaining flop of least cost: the
# hop length, plus a penalty when the next flop sits on another clock leaf.
# The penalty is SFB_SCAN_LEAF_PENALTY um, and SFB_SCAN_SKEW_UM_PER_PS more for
# each ps by which the next leaf's clock arrives after the current one's, since
# a later capture clock is what makes a hop miss hold. A leaf whose flops lie
# close together is so taken in one run, while a leaf spread as wide as its
# clock gate's registers is taken in pieces. Flops are kept in bins of 5 um so
# that the search looks only at nearby bins. Small domains come first.
proc scan_near_order { domains group_of arrival_of penalty_um skew_um_per_ps microns } {
  set bin [expr { 5.0 * $microns }]
  set penalty [expr { $penalty_um * $microns }]
  set skew_weight [expr { $skew_um_per_ps * $microns }]
  set sized {}
  foreach {source members} $domains {
    lappend sized [list [llength $members] $source]
  }
  set order {}
  foreach item [lsort -index 0 -integer [lsort -index 1 $sized]] {
    set source [lindex $item 1]
    set members [dict get $domains $source]
    array unset bins
    array unset leaf_left
    array unset xy
    set bx_max 0
    set by_max 0
    set points {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      set xy($inst) [list $x $y]
      set bx [expr { int($x / $bin) }]
      set by [expr { int($y / $bin) }]
      set bx_max [expr { max($bx_max, $bx) }]
      set by_max [expr { max($by_max, $by) }]
      dict set bins($bx,$by) $inst 1
      dict set leaf_left([dict get $group_of $inst]) $inst 1
      lappend points [list $x $y $inst [$inst getName]]
    }
    set rings [expr { max($bx_max, $by_max) + 1 }]
    set current [lindex [scan_serpentine $points] 0]
    set left [llength $members]
    while { 1 } {
      lassign $xy($current) cx cy
      set leaf [dict get $group_of $current]
      set arrival [dict get $arrival_of $leaf]
      dict unset bins([expr { int($cx / $bin) }],[expr { int($cy / $bin) }]) $current
      dict unset leaf_left($leaf) $current
      lappend order $current
      incr left -1
      if { $left == 0 } {
        break
      }
      set best NULL
      set best_cost 1e18
      # Flops of the same leaf cost their hop alone
      dict for {candidate one} $leaf_left($leaf) {
        lassign $xy($candidate) x y
        set cost [expr { abs($x - $cx) + abs($y - $cy) }]
        if { $cost < $best_cost || ($cost == $best_cost && [$candidate getName] < [$best getName]) } {
          set best $candidate
          set best_cost $cost
        }
      }
      # Flops of other leaves, ring by ring, until no ring can do better
      set cbx [expr { int($cx / $bin) }]
      set cby [expr { int($cy / $bin) }]
      for { set ring 0 } { $ring <= $rings } { incr ring } {
        if { $ring > 0 && ($ring - 1) * $bin + $penalty >= $best_cost } {
          break
        }
        for { set bx [expr { $cbx - $ring }] } { $bx <= $cbx + $ring } { incr bx } {
          for { set by [expr { $cby - $ring }] } { $by <= $cby + $ring } { incr by } {
            if { max(abs($bx - $cbx), abs($by - $cby)) != $ring || ![info exists bins($bx,$by)] } {
              continue
            }
            dict for {candidate one} $bins($bx,$by) {
              set other_leaf [dict get $group_of $candidate]
              if { $other_leaf eq $leaf } {
                continue
              }
              lassign $xy($candidate) x y
              set late [expr { max(0.0, [dict get $arrival_of $other_leaf] - $arrival) }]
              set cost [expr { abs($x - $cx) + abs($y - $cy) + $penalty + $skew_weight * $late }]
              if { $cost < $best_cost || ($cost == $best_cost && [$candidate getName] < [$best getName]) } {
                set best $candidate
                set best_cost $cost
              }
            }
          }
        }
      }
      if { $best == "NULL" } {
        utl::error FLW 7420 "scan_stitch: nearest-neighbour order found no next flop with $left left"
      }
      set current $best
    }
  }
  return $order
}

# Clock arrival of each leaf, at the latest corner, from the first flop on it
proc scan_leaf_arrivals { group_of } {
  set arrival_of {}
  set missing 0
  # Bring the timing graph up to date before reading arrivals
  sta::find_timing_cmd 1
  dict for {inst leaf} $group_of {
    if { [dict exists $arrival_of $leaf] } {
      continue
    }
    set arrival 0.0
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if { [llength $pin] == 1 } {
      set value [get_property $pin arrival_max_rise]
      if { [string is double -strict $value] } {
        set arrival [expr { double($value) }]
      } else {
        incr missing
      }
    } else {
      incr missing
    }
    dict set arrival_of $leaf $arrival
  }
  return [list $arrival_of $missing]
}

# Order by clock leaf, or by nearest neighbour with a leaf penalty
# A group is the net on a flop's clock pin. After the tree that is a leaf
# buffer's net, whose flops share one arrival, so hops within a leaf need no
# hold buffer. SFB_SCAN_ORDER picks the order: leaf takes each leaf whole,
# near takes the nearest flop with a penalty for leaving the leaf. The order by
# tree group (the root or a clock gate's output), the leaf order and the plain
# placement order are measured for comparison.
set tree_group_of {}
set placement_order {}
foreach {source members} $domains {
  set points {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend points [list $x $y $inst [$inst getName]]
    dict set tree_group_of $inst [scan_tree_group [[$inst findITerm CLK] getNet]]
  }
  lappend placement_order {*}[scan_serpentine $points]
}
set scan_order [expr { [info exists ::env(SFB_SCAN_ORDER)] ? $::env(SFB_SCAN_ORDER) : "leaf" }]
set leaf_order [scan_group_order $domains $group_of]
set tree_order [scan_group_order $domains $tree_group_of]
if { $scan_order eq "leaf" } {
  set order $leaf_order
} elseif { $scan_order eq "near" } {
  lassign [scan_leaf_arrivals $group_of] arrival_of missing_arrivals
  if { $missing_arrivals > 0 } {
    utl::error FLW 7421 "scan_stitch: $missing_arrivals clock leaves have no arrival; load timing before stitching"
  }
  set order [scan_near_order $domains $group_of $arrival_of $::env(SFB_SCAN_LEAF_PENALTY) \
    $::env(SFB_SCAN_SKEW_UM_PER_PS) [$block getDbUnitsPerMicron]]
  if { [llength $order] != $flop_count || [llength [lsort -unique $order]] != $flop_count } {
    utl::error FLW 7422 "scan_stitch: nearest-neighbour order holds [llength $order] flops of $flop_count"
  }
} else {
  utl::error FLW 7423 "scan_stitch: SFB_SCAN_ORDER is $scan_order, not leaf or near"
}

# Cut the order into balanced chains
set chains [scan_cut $order $chain_count]

# Move a safe flop to the end of any chain that ends on a crossing
set fixed_chains {}
foreach members $chains {
  set last [lindex $members end]
  if { [dict exists $crossing $last] } {
    set pick -1
    for { set pass 0 } { $pass < 2 && $pick < 0 } { incr pass } {
      for { set i [expr { [llength $members] - 2 }] } { $i >= 0 } { incr i -1 } {
        set inst [lindex $members $i]
        if { [dict exists $crossing $inst] } {
          continue
        }
        if { $pass == 0 && [dict get $domain_of $inst] != [dict get $domain_of $last] } {
          continue
        }
        set pick $i
        break
      }
    }
    if { $pick < 0 } {
      utl::error FLW 7418 "scan_stitch: every flop of a chain is fed across clocks"
    }
    set inst [lindex $members $pick]
    set members [lreplace $members $pick $pick]
    lappend members $inst
    puts "scan_stitch: [$inst getName] moved to the end of a chain, in place of [$last getName]"
  }
  lappend fixed_chains $members
}
set chains $fixed_chains

# Compare the hops with those of the plain placement order
set microns [$block getDbUnitsPerMicron]
lassign [scan_hops [scan_cut $placement_order $chain_count] $group_of] placement_crossings placement_length
lassign [scan_hops [scan_cut $tree_order $chain_count] $group_of] tree_crossings tree_length
lassign [scan_hops [scan_cut $leaf_order $chain_count] $group_of] leaf_crossings leaf_length
lassign [scan_hops $chains $group_of] crossings length
set hop_count [expr { $flop_count - $chain_count }]
puts [format "scan_stitch: %s order: %d of %d hops join different clock leaves, %.0f um of hops (leaf order: %d, %.0f um; tree group order: %d, %.0f um; placement order: %d, %.0f um)" \
  $scan_order $crossings $hop_count [expr { $length / $microns }] $leaf_crossings [expr { $leaf_length / $microns }] \
  $tree_crossings [expr { $tree_length / $microns }] $placement_crossings [expr { $placement_length / $microns }]]

# Stitch each chain and drive its scan_out
set scan_enable [scan_port_net $block scan_en]
set report {}
set lockup_count 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members [lindex $chains $chain]
  set previous_net [scan_port_net $block "scan_in\[$chain\]"]

  # Buffer the scan input at its port
  # Port buffering skips scan_in, which the RTL leaves unread, so the chain's
  # first flop would otherwise drive the port's wire from inside the core.
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  if { $previous_net == [$in_term getNet] } {
    regexp {_ASAP7_75t_\w+$} [[[lindex $members 0] getMaster] getName] suffix
    set buffer [scan_add_cell $block "BUFx2$suffix" "scan_in_buffer_$chain" [lindex $members 0]]
    set pin_box [$in_term getBBox]
    set core [$block getCoreArea]
    set x [expr { min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * [$block getDbUnitsPerMicron]) }]
    set y [expr { min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * [$block getDbUnitsPerMicron]) }]
    $buffer setLocation $x $y
    [$buffer findITerm A] connect $previous_net
    set previous_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $previous_net
  }
  set previous_inst NULL
  set lockups 0
  foreach inst $members {
    if { $previous_inst != "NULL" && [dict get $domain_of $inst] != [dict get $domain_of $previous_inst] } {
      # Delay the bit by half a cycle of the old clock, so that a late
      # clock on the new domain cannot capture it a cycle early.
      regexp {_ASAP7_75t_\w+$} [[$previous_inst getMaster] getName] suffix
      set latch [scan_add_cell $block "DLLx1$suffix" "scan_lockup_${chain}_$lockups" $previous_inst]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $previous_net
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    [$inst findITerm SE] connect $scan_enable
    set previous_net [scan_output_net $block [$inst findITerm QN]]
    set previous_inst $inst
  }
  incr lockup_count $lockups

  # Remove the RTL tie and any buffers behind scan_out
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$out_net getFirstOutput]
  while { $driver != "NULL" } {
    set inst [$driver getInst]
    set upstream NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set upstream [$iterm getNet]
      }
    }
    set driven_net [$driver getNet]
    $driver disconnect
    if { $driven_net != $out_net && [llength [$driven_net getITerms]] == 0 && [llength [$driven_net getBTerms]] == 0 } {
      odb::dbNet_destroy $driven_net
    }
    set in_use 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set in_use 1
      }
    }
    if { $in_use } {
      break
    }
    odb::dbInst_destroy $inst
    set driver NULL
    if { $upstream != "NULL" && [llength [$upstream getBTerms]] == 0 } {
      set remaining [llength [$upstream getITerms]]
      if { $remaining == 0 } {
        odb::dbNet_destroy $upstream
      } elseif { $remaining == 1 } {
        set driver [$upstream getFirstOutput]
      }
    }
  }

  # Place the output buffer at the port, inside the core
  # The port's own slew is not checked by repair, so a buffer left at the
  # chain's last flop drove the whole wire to the die edge (968 ps at the pin).
  regexp {_ASAP7_75t_\w+$} [[$previous_inst getMaster] getName] suffix
  set buffer [scan_add_cell $block "BUFx2$suffix" "scan_out_buffer_$chain" $previous_inst]
  set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * [$block getDbUnitsPerMicron]) }]
  set y [expr { min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * [$block getDbUnitsPerMicron]) }]
  $buffer setLocation $x $y
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net

  set first [[lindex $members 0] getName]
  set last [[lindex $members end] getName]
  puts "scan_stitch: chain $chain has [llength $members] flops and $lockups lockup latches, $first to $last"
  lappend report "$chain [llength $members] $lockups $first $last"
}

# Write the chain list
if { [info exists ::env(REPORTS_DIR)] } {
  set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  puts $file "chain flops lockups first last"
  puts $file [join $report "\n"]
  close $file
}
puts "scan_stitch: $flop_count flops in $chain_count chains, $lockup_count lockup latches"
