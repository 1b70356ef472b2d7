# ECO ROUTING: every net routed again in detail from its guides (new ones for the nets that eco.tcl touched)
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
load_design $build/7_eco_groute.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M7 -clock M4-M7

# Every signal and clock wire is destroyed; the guides stay. With only the touched nets' wires destroyed, the router
# stopped twice with DRT-1231 at an untouched register's SE pin whose net kept its old wire (trials on r11). Nets that
# the ECO did not touch keep their global routes, so their detailed routes follow the same guides as before. Where the
# ECO changed no cell, the routed database passes unchanged.
set handle [open $build/reports/eco_changes.txt]
set changed [string trim [read $handle]]
close $handle
if {$changed > 0} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "wires destroyed: $destroyed"
  detailed_route -output_drc $build/reports/eco_drc.rpt -output_maze $build/reports/eco_maze.log -verbose 1
} else {
  puts "the ECO changed no cell: no new routes"
}

global_connect
write_db $build/7_eco.odb

# REPORTS
# The database is written, so the extraction can drop the router's patches here.
source [file join [file dirname [info script]] rcx.tcl]
extract_routed $build/7_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/7_eco.spef
}
report_corners "after ECO, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.txt
report_checks -path_delay max -corner ss -group_path_count 5 -digits 1 > $build/reports/eco_paths_ss.txt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $build/reports/eco_hold_ff.txt
report_checks -path_delay min -corner ss -group_path_count 5 -digits 1 > $build/reports/eco_hold_ss.txt
