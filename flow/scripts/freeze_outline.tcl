# RTL FREEZE FIGURES
# From a routed database (DATABASE) and the scan netlist's cell area (SCAN_AREA, um2, from the scan stage): the
# growth of standard-cell area to the routed design, utilization by sign-off's definition (standard cells without
# fill, taps and macros over the core), and the outline that gives 50% with the same cells, taps and macros: a core
# of 1.5:1, long side north to south, on the placement grid, with the die margins of this floorplan, and the VDD and
# VSS feed points on the 40 um grid of the power plan inside it.
# Run: DATABASE=build/flow/7_final.odb SCAN_AREA=... openroad -no_init -exit flow/scripts/freeze_outline.tcl
source [file join [file dirname [info script]] design_area.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set areas [design_area $block]
set cell_area [dict get $areas cell_area]
set tap_area [dict get $areas tap_area]
set macro_area [dict get $areas macro_area]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]
set margin_x [expr {double([$core xMin] - [$die xMin]) / $dbu}]
set margin_y [expr {double([$core yMin] - [$die yMin]) / $dbu}]
set used [expr {$cell_area + $tap_area + $macro_area}]
set scan_area $::env(SCAN_AREA)
puts [format "standard cells %.1f um2, taps %.1f um2, macros %.1f um2" $cell_area $tap_area $macro_area]
puts [format "growth from the scan netlist (%.1f um2): %.1f%%" $scan_area [expr {100.0 * ($cell_area / $scan_area - 1)}]]
puts [format "core %.3f x %.3f um, utilization %.2f%%" $core_w $core_h [expr {100.0 * $used / ($core_w * $core_h)}]]

# The site and the row height of the placement grid
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_w [expr {double([$site getWidth]) / $dbu}]
set row_h [expr {double([$site getHeight]) / $dbu}]
set width [expr {sqrt(2.0 * $used / 1.5)}]
set width [expr {round($width / $site_w) * $site_w}]
set height [expr {round(1.5 * $width / $row_h) * $row_h}]
set die_w [expr {$width + 2 * $margin_x}]
set die_h [expr {$height + 2 * $margin_y}]
puts [format "50%% outline: core %.3f x %.3f um, utilization %.2f%%; die %.3f x %.3f um (%.3f:1)" \
  $width $height [expr {100.0 * $used / ($width * $height)}] $die_w $die_h [expr {$die_h / $die_w}]]
set vdd {}
set vss {}
for {set j 0} {20 + 40 * $j <= $die_h - 10} {incr j} {
  for {set i 0} {30 + 40 * $i <= $die_w - 5} {incr i} {
    lappend vdd [list [expr {10 + 40 * $i}] [expr {20 + 40 * $j}]]
    lappend vss [list [expr {30 + 40 * $i}] [expr {20 + 40 * $j}]]
  }
}
puts "feed points: [llength $vdd] VDD at (10 + 40i, 20 + 40j) um and [llength $vss] VSS at (30 + 40i, 20 + 40j) um, i = 0 to [expr {$i - 1}], j = 0 to [expr {$j - 1}]"
