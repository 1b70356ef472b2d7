source [file join [file dirname [info script]] libraries.tcl]
load_design $build/3_scan.odb

# GLOBAL PLACEMENT
# Timing repair waits for the place stage: timing-driven mode repairs the whole netlist twice here, which took 25 of the stage's 40 minutes at 168,000 cells.
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

source [file join [file dirname [info script]] scan_stitch.tcl]
estimate_parasitics -placement
report_corners "global placement"

global_connect
write_db $build/4_global_place.odb
