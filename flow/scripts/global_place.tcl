source [file join [file dirname [info script]] libraries.tcl]
load_design $build/3_scan.odb

# GLOBAL PLACEMENT
# Timing repair waits for the place stage: timing-driven mode repairs the whole netlist twice here, which took 25 of the stage's 40 minutes at 168,000 cells.
set_routing_layers -signal M2-M7 -clock M4-M7

# PORT REGISTERS
# The first and last register of each patch and pixel port stand beside its pin, held there through global placement,
# so that the placer pulls their logic in instead of pulling them away: the patch_feed register ended 215 um from its
# pin with 288 ps of wire on a 302 ps budget (run r11). APB ports have 5.5 ns and are left to the placer.
source [file join [file dirname [info script]] port_registers.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(1.0 * $dbu)}]
set used {}
set held {}
foreach pair [port_registers::find {patch_* pix_*}] {
  lassign $pair port name
  set inst [$block findInst $name]
  if {[dict exists $used $name]} continue
  lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
  # The nearest row that reaches the edge beside the pin
  set edge_x [expr {$pin_x <= [$core xMin] ? [$core xMin] + $inset : [$core xMax] - $inset}]
  set row ""
  set best 1e18
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$edge_x < [$box xMin] || $edge_x > [$box xMax]} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set row $candidate
    }
  }
  set row_y [[$row getBBox] yMin]
  set width [[$inst getMaster] getWidth]
  set site [[$row getSite] getWidth]
  # Registers that share a row stand side by side, inward from the edge.
  set offset [expr {[dict exists $used row_$row_y] ? [dict get $used row_$row_y] : 0}]
  if {$pin_x <= [$core xMin]} {
    set x [expr {[$core xMin] + $inset + $offset}]
  } else {
    set x [expr {[$core xMax] - $inset - $offset - $width}]
  }
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
  dict set used row_$row_y [expr {$offset + $width + $site}]
  dict set used $name 1
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  lappend held $inst
}
puts "port registers held at their pins: [llength $held]"

global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

foreach inst $held {
  $inst setPlacementStatus PLACED
}

source [file join [file dirname [info script]] scan_stitch.tcl]
estimate_parasitics -placement
report_corners "global placement"

global_connect
write_db $build/4_global_place.odb
