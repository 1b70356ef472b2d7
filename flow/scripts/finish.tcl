source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
load_design $build/7_eco.odb
set_propagated_clock [all_clocks]

# FILL
# Every gap in the rows gets a filler, the wider one where it fits; decaps are left out.
# Each Vt has its own fillers, since a gap takes the implant of the cells beside it.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# OUTPUTS
write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog $build/7_final.v
