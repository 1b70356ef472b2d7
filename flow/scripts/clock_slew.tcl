# Clock pins of registers whose slew at the slow corner is over bar (ps), as pairs of pin and slew
proc clock_pins_over {bar} {
  set over {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $bar} {
      lappend over $pin $slew
    }
  }
  return $over
}
