# SCAN CHAINS
# Fifteen chains on clk and one on pclk, each in order of location, so that the scan wires stay short.
set block [ord::get_db_block]
set chain_count 16
set apb_chain 15

# Registers of each domain, as the timer sees them in functional mode
set apb_flops {}
foreach cell [all_registers -clock pclk -cells] {
  dict set apb_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set core_list {}
set apb_list {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $apb_flops [$inst getName]]} {
    lappend apb_list $inst
  } else {
    lappend core_list $inst
  }
}

# Location order: bands 10 um high, west to east and back
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / 10000)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# The first stage of a synchronizer: its D is reached through buffers and inverters from a port or from a register of the other domain.
proc first_stage {inst apb_flops} {
  set own [dict exists $apb_flops [$inst getName]]
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {[dict exists $apb_flops [$driver getName]] != $own}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc split_chains {insts count apb_flops} {
  set total [llength $insts]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count - 1}]
    # A chain never ends on a synchronizer's first stage.
    while {$end < $total - 1 && [first_stage [lindex $insts $end] $apb_flops]} {
      incr end
    }
    lappend chains [lrange $insts $start $end]
    set start [expr {$end + 1}]
  }
  return $chains
}

# Core chains run as columns, up the west half and down the east half, so that each starts
# and ends near the south edge, where its scan_in and scan_out pins are.
proc column_order {insts count} {
  set by_x {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend by_x [list $x $y $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  set ordered {}
  set start 0
  for {set column 0} {$column < $count} {incr column} {
    set end [expr {($column + 1) * $total / $count - 1}]
    set members [lrange $by_x $start $end]
    set half [expr {[llength $members] / 2}]
    foreach entry [lsort -integer -increasing -index 1 [lrange $members 0 [expr {$half - 1}]]] {
      lappend ordered [lindex $entry 2]
    }
    foreach entry [lsort -integer -decreasing -index 1 [lrange $members $half end]] {
      lappend ordered [lindex $entry 2]
    }
    set start [expr {$end + 1}]
  }
  return $ordered
}

set chains [split_chains [column_order $core_list $apb_chain] $apb_chain $apb_flops]

# CHAIN ENDS AT THE PINS
# Each core chain starts and ends on the free flops nearest its scan_in and scan_out pins, swapped with the flops that
# held those places, so that the first and last register of each scan port stay within the port's bound (plan,
# section Port registers). Column chains under the SRAMs began up to 208 um from their pins (run r14).
set where {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  set index 0
  foreach inst [lindex $chains $chain] {
    dict set where [$inst getName] [list $chain $index]
    incr index
  }
}
set ends {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  foreach {port position} [list "scan_in\[$chain\]" 0 "scan_out\[$chain\]" end] {
    lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
    set members [lindex $chains $chain]
    set slot [expr {$position eq "end" ? [llength $members] - 1 : 0}]
    set current [lindex $members $slot]
    # Neither chain may end on a synchronizer's first stage after the swap.
    set best ""
    set best_distance 1e18
    foreach inst $core_list {
      if {[dict exists $ends [$inst getName]]} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance >= $best_distance} continue
      if {$position eq "end" && [first_stage $inst $apb_flops]} continue
      lassign [dict get $where [$inst getName]] other other_slot
      if {$other_slot == [llength [lindex $chains $other]] - 1 && [first_stage $current $apb_flops]} continue
      set best $inst
      set best_distance $distance
    }
    lassign [dict get $where [$best getName]] other other_slot
    lset chains $other $other_slot $current
    lset chains $chain $slot $best
    dict set where [$current getName] [list $other $other_slot]
    dict set where [$best getName] [list $chain $slot]
    dict set ends [$best getName] 1
  }
}
lappend chains [serpentine $apb_list]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  if {[llength $flops] == 0} {
    error "scan chain $chain is empty"
  }
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    set term [$inst findITerm SI]
    $term disconnect
    $term connect $previous
    set previous [[$inst findITerm QN] getNet]
    incr stitched
  }

  # The tie cell that held the output low in the RTL goes once it drives nothing else.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set terms [$old getITerms]
    if {[llength [$old getBTerms]] == 0 && [llength $terms] <= 1} {
      foreach term $terms {
        if {[string match TIE* [[[$term getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$term getInst]
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $previous
  if {[first_stage [lindex $flops end] $apb_flops]} {
    error "scan chain $chain ends on a synchronizer's first stage"
  }
}
puts "scan: $stitched flops in $chain_count chains, [llength $apb_list] on pclk"
