# Insertion delay and skew of each clock at each corner, over every register and SRAM clock pin
proc report_clock_figures {path} {
  set report [open $path w]
  close $report
  foreach corner {ss ff} {
    set handle [open $path a]
    puts $handle "\nCORNER $corner"
    close $handle
    report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $path
    report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1 >> $path
  }
}
