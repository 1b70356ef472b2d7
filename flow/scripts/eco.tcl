# ECO ON THE ROUTED DATABASE
# Repairs with extracted parasitics what routing left: clock-pin slew (judged at TT, in a session of its own before
# this one), slew and capacitance, setup, and hold at every corner. Only new and changed cells are legalized, and the
# nets that the edits touched get new global routes. The detailed route follows in eco_route.tcl.
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
load_design $build/7_route.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# The routed nets' extracted parasitics, at both corners
proc read_extracted {} {
  foreach corner $::corners {
    read_spef -corner $corner $::build/7_route.spef
  }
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
# Sign-off holds clock-pin slew at TT to 60 ps. The TT session before this one lists each clock driver whose pins are
# over CLOCK_SLEW_TT; each is upsized by one step.
set upsize {BUFx2 BUFx4 BUFx3 BUFx4 BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx8 BUFx6f BUFx8 BUFx8 BUFx12 BUFx10 BUFx12
  BUFx12 BUFx16f BUFx12f BUFx16f ICGx1 ICGx3 ICGx2 ICGx4 ICGx3 ICGx5 ICGx4 ICGx6p67DC ICGx5 ICGx8DC ICGx6p67DC ICGx8DC}
set handle [open $build/reports/clock_slew_route_tt.txt]
set drivers [split [string trim [read $handle]] "\n"]
close $handle
puts "clock drivers over $::env(CLOCK_SLEW_TT) ps at TT: [llength $drivers]"
foreach line $drivers {
  lassign $line name slew
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^((?:BUF|ICG)x[0-9a-zA-Z]+)(_ASAP7_75t_[A-Z]+)$} $master -> size suffix] || ![dict exists $upsize $size]} {
    puts [format "  %s (%s): %.1f ps at TT, no larger cell here" $name $master $slew]
    continue
  }
  set larger [dict get $upsize $size]$suffix
  if {[$db findMaster $larger] eq "NULL"} {
    error "no cell $larger for $name"
  }
  puts [format "  %s %s -> %s (%.1f ps at TT)" $name $master $larger $slew]
  $inst swapMaster [$db findMaster $larger]
}

# Edits made in the database outside the resizer leave the estimator's state inconsistent (EST-0104 in the next repair).
# Estimates for every net reset it, and let the resizer estimate each net that it changes; the extracted parasitics
# then replace them again.
estimate_parasitics -placement
read_extracted
report_corners "clock buffers upsized"

# SLEW AND CAPACITANCE
# eco_route.tcl routes every net again from its guides, which moved slews by up to 9% on run r17: its repair with a
# 5% margin left 5 pins between 0.32 and 0.35 ns at SS. The margin is that of placement.
repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)
report_corners "electrical repair"

# SETUP, THEN HOLD AT EVERY CORNER
# The route after this stage moves slack too: on run r17, 52 patch input paths that this session saw met at SS
# (+0.04 ps after hold repair) were at -8.4 ps on the final routes, in the flow's own SS session as in sign-off's. Setup
# is repaired to ECO_SETUP_MARGIN, and hold repair inserts no buffer that takes a path's setup slack below it.
# Buffer removal is left out: on run r18 it stopped the session in incremental global routing (GRT-0703, no segment
# that connects to the pin position) at the first setup move.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_passes 5 -skip_buffer_removal
report_corners "setup repair"
# Hold buffers are the flow's usual buffers. With the kit's hold cells (HB1xp67 to HB4xp67, on the platform's
# don't-use list) freed, a trial on r11 left hold at -33.8 ps FF and -11.4 ps SS: their delay grows more from FF to SS,
# so the port paths' setup stopped the repair. With BUFx2 it ended at 0 at both corners (10,463 buffers).
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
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
set handle [open $build/reports/eco_changes.txt w]
puts $handle $changed
close $handle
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
