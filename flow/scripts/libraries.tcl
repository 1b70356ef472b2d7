set build $::env(BUILD)
set_thread_count $::env(NUM_THREADS)

# CORNERS
define_corners ss ff
foreach library $::env(SS_LIBS) {
  read_liberty -corner ss $library
}
foreach library $::env(FF_LIBS) {
  read_liberty -corner ff $library
}
# The SRAM views are typical only, so both corners read them and the SDC derates them by 10%.
foreach library $::env(MACRO_LIBS) {
  read_liberty -corner ss $library
  read_liberty -corner ff $library
}

# PARASITICS
# The kit's layer values, without its lines for the removed layers
proc set_kit_rc {} {
  set handle [open $::env(PLATFORM)/setRC.tcl]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {\m(M8|M9|V7|V8)\M} $line]} {
      continue
    }
    eval $line
  }
  close $handle
  # Clock nets are routed on M5, which has about a third of the resistance of the kit's average.
  set_wire_rc -clock -layer M5
}

# The platform's dont-use list, and DFFHQx4, which has no scan twin
proc apply_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
}

proc load_design {database} {
  read_db $database
  apply_dont_use
  set_kit_rc
  read_sdc $::env(SDC_FUNC)
  free_scan_enable
}

# The functional SDC holds scan_en at 0. The flow leaves it free, so that repair_design buffers its port net
# (held constant, the net from the port to the scan enable tree's trunk was left with 2.04 ns of slew, run r09).
# scan_en has no input delay, so no path from it is timed; sign-off's modes hold it by case analysis.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# REPORTS
proc report_corners {title} {
  foreach corner {ss ff} {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    set tns [sta::total_negative_slack -corner $corner -max]
    set hold_tns [sta::total_negative_slack -corner $corner -min]
    puts [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $title $corner \
      [expr {min(0, $setup)}] $tns [expr {min(0, $hold)}] $hold_tns]
  }
}
