# The clock pins of the registers that drive an SRAM's inputs through buffers or inverters alone (six stages at
# most), for the tree's SRAM step (cts.tcl) and its report (clock_targets.tcl)
proc sram_input_clock_pins {sram} {
  set pins {}
  foreach input [$sram getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL" || [[$input getMTerm] getName] eq "clk"} continue
    set net [$input getNet]
    for {set step 0} {$step < 6} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {[[$cell getMaster] isSequential]} {
        lappend pins [$cell findITerm CLK]
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} break
      set net [[$cell findITerm A] getNet]
    }
  }
  return $pins
}
