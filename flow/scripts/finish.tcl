source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
load_design $build/7_eco.odb
set_propagated_clock [all_clocks]

# SETUP BY THRESHOLD VOLTAGE
# The detailed route after the ECO moves slack again: on run r18 it took about 19 ps from two stack_write_data paths
# that the ECO had left at +12 ps. Cells on paths under VT_SWAP_MARGIN at SS move to SLVT, which needs no new wire.
foreach corner $corners {
  read_spef -corner $corner $build/7_eco.spef
}
source [file join [file dirname [info script]] vt_swap.tcl]
vt_swap_setup ss $::env(VT_SWAP_MARGIN) $::env(ECO_HOLD_MARGIN)
report_corners "after threshold voltage swaps"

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
