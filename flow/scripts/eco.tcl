# ECO ON THE ROUTED DATABASE
# The full sign-off run on r11 (runs/r11_signoff.rst) left, on the routed database: hold short by up to 60 ps at every
# corner (the leaves were balanced at SS only), 21 setup endpoints at SS, slew over Liberty's 320 ps at 281 pins (the
# scan_mode tree, held constant in func, was never repaired) and clock-pin slew over 60 ps at TT behind the last balance
# buffers. This stage repairs them with extracted parasitics, legalizes only new and changed cells, and gives new global
# routes to the nets that the edits touched. The extraction runs before, in a session of its own (extract.tcl); the
# detailed route after, in eco_route.tcl.
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
load_design $build/7_route.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# The routed nets' extracted parasitics, at both corners
proc read_extracted {} {
  read_spef -corner ss $::build/7_route.spef
  read_spef -corner ff $::build/7_route.spef
}
read_extracted
report_corners "routed, extracted"

# SNAPSHOT of each instance's master and place
proc placement_state {inst} {
  lassign [$inst getLocation] x y
  list [[$inst getMaster] getName] $x $y [$inst getOrient]
}
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [placement_state $inst]
}

# Global routing in incremental mode records every net that the edits touch. The resizer keeps its placement source of
# parasitics, so it does not reroute after each edit (which stalled hold repair on run r11's global routes).
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
global_route -start_incremental

# CLOCK-PIN SLEW
# Sign-off holds clock-pin slew at TT to 60 ps. The flow has no TT view loaded, so the bar is a slew at SS
# (CLOCK_SLEW_SS, in ps), the SS slew of the pins that missed at TT on r11 scaled by their TT to SS ratio. A clock buffer
# that drives a pin over it is upsized, one size a round.
source [file join [file dirname [info script]] clock_slew.tcl]
set clock_slew_ss $::env(CLOCK_SLEW_SS)
set upsize {BUFx2 BUFx4 BUFx3 BUFx4 BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx8 BUFx6f BUFx8 BUFx8 BUFx12 BUFx10 BUFx12
  BUFx12 BUFx16f BUFx12f BUFx16f}
for {set round 1} {$round <= 3} {incr round} {
  set drivers [dict create]
  foreach {pin slew} [clock_pins_over $clock_slew_ss] {
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set name [[$iterm getInst] getName]
        if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
          dict set drivers $name $slew
        }
      }
    }
  }
  puts "clock slew round $round: [dict size $drivers] drivers of clock pins over $clock_slew_ss ps at SS"
  if {[dict size $drivers] == 0} break
  dict for {name slew} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9a-z]+)(_ASAP7_75t_[A-Z]+)$} $master -> size suffix] || ![dict exists $upsize $size]} {
      puts [format "  %s (%s): %.1f ps at SS, no larger buffer here" $name $master $slew]
      continue
    }
    set larger [dict get $upsize $size]$suffix
    puts [format "  %s %s -> %s (%.1f ps at SS)" $name $master $larger $slew]
    $inst swapMaster [$db findMaster $larger]
  }
}

# Edits made in the database outside the resizer leave the estimator's state inconsistent (EST-0104 in the next repair).
# Estimates for every net reset it, and let the resizer estimate each net that it changes; the extracted parasitics
# then replace them again.
estimate_parasitics -placement
read_extracted
report_corners "clock buffers upsized"

# SLEW AND CAPACITANCE
# scan_mode is released here, so that its buffer tree gets repaired too (1.45 ns of slew on r11).
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
report_corners "electrical repair"

# SETUP, THEN HOLD AT BOTH CORNERS
repair_timing -setup -repair_tns 100 -max_passes 5
report_corners "setup repair"
# Hold buffers are the flow's usual buffers. With the kit's hold cells (HB1xp67 to HB4xp67, on the platform's
# don't-use list) freed, a trial on r11 left hold at -33.8 ps FF and -11.4 ps SS: their delay grows more from FF to SS,
# so the port paths' setup stopped the repair. With BUFx2 it ended at 0 at both corners (10,463 buffers).
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_corners "hold repair"

# LEGALIZATION
# Cells whose master and place are as before are locked, so that only new and changed cells move.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [placement_state $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
puts "legalizing $changed new or changed cells, [llength $locked] locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# GLOBAL ROUTES
# Incremental global routing routes every net that the edits touched; the others keep their guides. eco_route.tcl
# then destroys the wires and routes in detail.
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

global_connect
write_db $build/7_eco_groute.odb
