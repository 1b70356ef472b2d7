source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
load_design $build/7_eco.odb
set_propagated_clock [all_clocks]

foreach corner $corners {
  read_spef -corner $corner $build/7_eco.spef
}
source [file join [file dirname [info script]] vt_swap.tcl]

# INPUT PORT ALLOWANCES
# With three corners loaded, the SDC's reference register for the port budgets is not the one that sign-off picks
# with one corner: at SS it arrived 12.4 ps earlier on run r26, so the flow read patch input setup 12.4 ps better than
# sign-off (+7.5 against -4.9 ps), and at FF 5.2 ps later (r21), and sign-off's own extraction read 3.5 ps less hold
# again. The clock pins of the input port registers therefore take PORT_SETUP_EXTRA ps of setup uncertainty over the
# SDC's 28 ps, and PORT_HOLD_EXTRA ps of hold uncertainty over its 8 ps, for every swap below.
source [file join [file dirname [info script]] port_registers.tcl]
set port_registers::depth 16
set port_pins {}
foreach pair [port_registers::find {patch_* pix_* apb_*}] {
  lassign $pair port register
  if {[[[ord::get_db_block] findBTerm $port] getIoType] eq "INPUT"} {
    lappend port_pins [sta::find_pin $register/CLK]
  }
}
puts "port allowances: [llength $port_pins] input port registers"
set_clock_uncertainty -setup [expr {28 + $::env(PORT_SETUP_EXTRA)}] $port_pins
set_clock_uncertainty -hold [expr {8 + $::env(PORT_HOLD_EXTRA)}] $port_pins

# SETUP BY THRESHOLD VOLTAGE
# The detailed route after the ECO moves slack again: on run r18 it took about 19 ps from two stack_write_data paths
# that the ECO had left at +12 ps. Cells on paths under VT_SWAP_MARGIN at SS move to SLVT, which needs no new wire.
vt_swap_setup ss $::env(VT_SWAP_MARGIN) $::env(ECO_HOLD_MARGIN)
report_corners "after threshold voltage swaps"

# HOLD BY THRESHOLD VOLTAGE
# The same route left hold at FF at +2.1 ps on run r21, on patch inputs, where release 1.1 wants 5 ps for a chip that
# times the block flat. Paths under VT_HOLD_MARGIN at FF get slower cells where setup at SS keeps VT_SWAP_MARGIN.
vt_swap_hold ff $::env(VT_HOLD_MARGIN) ss $::env(VT_SWAP_MARGIN)
report_corners "after hold swaps"

# SLEW BY THRESHOLD VOLTAGE
# Run r24's ECO route left 5 pins at SS over the kit's 320 ps, up to 345 ps, on register outputs that its repair had
# left with 20% in hand. Drivers of pins over the limit less VT_SLEW_MARGIN percent become SLVT where hold keeps its
# margin.
vt_swap_slew ss $::env(VT_SLEW_MARGIN) 320.0 $::env(VT_HOLD_MARGIN)
report_corners "after slew swaps"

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
