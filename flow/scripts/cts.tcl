source [file join [file dirname [info script]] libraries.tcl]
load_design $build/5_place.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the ten SRAMs a macro tree of their own, clocked well before the registers around them.
# Their clock pins leave the root net here and join the register tree after it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_pins $iterm
  $iterm disconnect
}
puts "sram clock pins held out of the tree: [llength $sram_pins]"

# CLOCK TREES
# LVT buffers and clusters of at most 20 sinks within 40 um. The builder balances gated branches against free ones
# with delay buffers. Clock wires are estimated on M5 (libraries.tcl).
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -apply_ndr none
repair_clock_nets
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_balance.tcl]
clock_balance::run clk

# SRAMs ON THE REGISTER TREE
# Each SRAM clock pin joins an ungated net of the register tree, chosen by the clock arrival at its driver:
# 40 ps before the earliest scan flop that drives the SRAM's inputs, less the delay of the buffer that the pin gets,
# so that its inputs keep their hold time and its read data comes early. Each um from the pin to the driver counts
# as 2 ps off that target.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Arrivals are read from the timer, which computes them on the first query for slack.
sta::worst_slack -max
# A leaf or trunk net counts when only buffers lie between it and the clock port, so no clock gate is on its path.
proc ungated_from {net port} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
# The latest arrival of a rising clock edge at a pin, in ps
proc arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    error "no pin $pin_name"
  }
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}
# The clock pins of the scan flops that drive an SRAM's inputs, through at most three buffers or inverters
proc input_registers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    for {set step 0} {$step < 4} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      set master_name [[$cell getMaster] getName]
      if {[string match SDFH* $master_name]} {
        dict set found "[$cell getName]/CLK" 1
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master_name]} break
      set net [[$cell findITerm A] getNet]
    }
  }
  return [dict keys $found]
}
set candidates {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {[$net getSigType] ne "CLOCK" || ![ungated_from $net clk]} continue
  lassign [[$driver getInst] getLocation] x y
  lappend candidates [list $net $x $y [arrival "[[$driver getInst] getName]/Y"]]
}
puts "ungated clock nets: [llength $candidates]"
set dbu [$block getDbUnitsPerMicron]
# The delay of the buffer that each SRAM clock pin gets, in ps at SS, taken off the target arrival of its driver
set sram_buffer_delay 20.0
set sram_buffers {}
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set earliest 1e9
  foreach pin [input_registers $inst] {
    set time [arrival $pin]
    if {$time ne ""} {
      set earliest [expr {min($earliest, $time)}]
    }
  }
  if {$earliest >= 1e9} {
    error "no clocked register drives [$inst getName]"
  }
  set target [expr {$earliest - 40.0 - $sram_buffer_delay}]
  set best ""
  set best_cost 1e18
  foreach candidate $candidates {
    lassign $candidate net x y time
    if {$time eq ""} continue
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($time - $target) + 2.0 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $time $distance]
    }
  }
  if {$best eq ""} {
    error "no ungated clock net for [$inst getName]"
  }
  lassign $best net time distance
  # A buffer of its own beside the SRAM's clock pin: hung on the leaf directly, the pin's 25 fF and the wire to it
  # slowed the leaf and came 120 to 140 ps after its driver (run r10), which broke the SRAM inputs' 50 ps hold.
  # It is made in the database: insert_buffer stopped here on the loop's own database edits (EST-0104, run r11).
  # Detailed placement legalizes it.
  set buffer_name sram_clock_buffer_[llength $sram_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $buffer_name]
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block ${buffer_name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sram_net
  $iterm disconnect
  $iterm connect $sram_net
  $sram_net setSigType CLOCK
  lappend sram_buffers $buffer_name
  puts [format "%s clk on %s through %s: driver arrival %.1f ps, %.1f um away; earliest input register %.1f ps" \
    [$inst getName] [$net getName] [$sram_net getName] $time $distance $earliest]
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, which the SDC measures once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
free_scan_enable
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_corners "after tree"
write_db $build/6_cts_tree.odb

# TIMING REPAIR
repair_timing -setup -repair_tns 30 -max_passes 5
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "repaired"

# REPORTS
source [file join [file dirname [info script]] clock_report.tcl]
report_clock_figures $build/reports/cts_clocks.txt
report_checks -path_delay max -corner ss -group_path_count 5 -digits 1 > $build/reports/cts_paths_ss.txt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $build/reports/cts_hold_ff.txt

global_connect
write_db $build/6_cts.odb
