source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
load_design $build/7_groute.odb
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# The global routes are read back from the database's guides.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log -verbose 1
write_db $build/7_route.odb
