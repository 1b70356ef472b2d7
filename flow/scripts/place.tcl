source [file join [file dirname [info script]] libraries.tcl]
load_design $build/4_global_place.odb
set_routing_layers -signal M2-M7 -clock M4-M7

source [file join [file dirname [info script]] clone_clock_gates.tcl]
clone_clock_gates::run

# Before any parasitics exist, so that no insertion re-estimates the whole scan_en net
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# PORT BUFFERS
# A buffer at each signal port, so that no port meets logic directly (sign-off electrical found 41 such ports on run
# r09).
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
estimate_parasitics -placement
report_corners "before repair"

# ELECTRICAL REPAIR
# Slew and capacitance are repaired with a fifth in hand, since routing then pushed 243 pins that had passed here
# between 320 and 400 ps (run r11).
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
detailed_placement
estimate_parasitics -placement
report_corners "after repair_design"

# TIMING REPAIR
# Setup is repaired at both corners together. Hold waits for the clock tree.
# Every violating endpoint, up to 30 passes: at 150,000 cells this took 5 minutes and reached -129 ps,
# where 30% of the endpoints and 5 passes had stopped at -158 ps (runs r04 and r07).
repair_timing -setup -repair_tns 100 -max_passes 30
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corners "placed"

# REPORTS
source [file join [file dirname [info script]] design_area.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set areas [design_area $block]
set cells [dict get $areas cells]
set slvt [dict get $areas slvt_cells]
set cell_area [dict get $areas cell_area]
set tap_area [dict get $areas tap_area]
set macro_area [dict get $areas macro_area]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set report [open $build/reports/place.txt w]
foreach channel [list stdout $report] {
  puts $channel [format "cells %d" $cells]
  puts $channel [format "cell_area_um2 %.1f" $cell_area]
  puts $channel [format "tap_area_um2 %.1f" $tap_area]
  puts $channel [format "macro_area_um2 %.1f" $macro_area]
  puts $channel [format "utilization_pct %.2f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  puts $channel [format "slvt_pct %.2f" [expr {100.0 * $slvt / $cells}]]
  foreach corner {ss ff} {
    puts $channel [format "setup_wns_%s_ps %.1f" $corner [expr {min(0, [sta::worst_slack -corner $corner -max])}]]
    puts $channel [format "setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -corner $corner -max]]
    puts $channel [format "hold_wns_%s_ps %.1f" $corner [expr {min(0, [sta::worst_slack -corner $corner -min])}]]
  }
}
close $report
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build/reports/place_paths_ss.txt
report_checks -path_delay max -corner ff -group_path_count 3 -digits 1 > $build/reports/place_paths_ff.txt
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 > $build/reports/place_hold_ff.txt

global_connect
write_db $build/5_place.odb
write_def $build/5_place.def
