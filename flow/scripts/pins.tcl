set tech [ord::get_db_tech]

# Track positions of a layer along one edge that keep clear of the supply straps on that layer
proc free_tracks {layer_name edge low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  set margin [expr {round(0.1 * $dbu)}]
  set depth [expr {round(1.0 * $dbu)}]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set blocked {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $layer} continue
        switch $edge {
          west  { set near [expr {[$wire xMin] <= [$die xMin] + $depth}] }
          east  { set near [expr {[$wire xMax] >= [$die xMax] - $depth}] }
          south { set near [expr {[$wire yMin] <= [$die yMin] + $depth}] }
          north { set near [expr {[$wire yMax] >= [$die yMax] - $depth}] }
        }
        if {!$near} continue
        if {$edge in {west east}} {
          lappend blocked [list [expr {[$wire yMin] - $margin}] [expr {[$wire yMax] + $margin}]]
        } else {
          lappend blocked [list [expr {[$wire xMin] - $margin}] [expr {[$wire xMax] + $margin}]]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    if {$track < $low * $dbu || $track > $high * $dbu} continue
    set clear 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free [expr {$track / double($dbu)}]
    }
  }
  return $free
}

# Spread pins evenly over the free tracks
proc spread_pins {names layer_name edge positions} {
  set count [llength $names]
  set available [llength $positions]
  if {$available < $count} {
    error "$count pins on the $edge edge need $count free $layer_name tracks, found $available"
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[[ord::get_db_tech] findLayer $layer_name] getWidth] / double($dbu)}]
  set length 0.4
  for {set index 0} {$index < $count} {incr index} {
    set slot [expr {$count == 1 ? $available / 2 : round($index * ($available - 1) / double($count - 1))}]
    set position [lindex $positions $slot]
    switch $edge {
      west  { set location [list 0 $position]; set size [list $length $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $position]; set size [list $length $width] }
      south { set location [list $position 0]; set size [list $width $length] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]]; set size [list $width $length] }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set index 0} {$index < $width} {incr index} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

# Extents of the macros that touch an edge, with halos, along that edge
proc macro_spans {edge} {
  global halo die_width die_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  foreach inst [find_macros * *] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    switch $edge {
      west  { if {$x0 <= $halo} { lappend spans [list [expr {$y0 - $halo}] [expr {$y1 + $halo}]] } }
      east  { if {$x1 >= $die_width - $halo} { lappend spans [list [expr {$y0 - $halo}] [expr {$y1 + $halo}]] } }
      south { if {$y0 <= $halo} { lappend spans [list [expr {$x0 - $halo}] [expr {$x1 + $halo}]] } }
      north { if {$y1 >= $die_height - $halo} { lappend spans [list [expr {$x0 - $halo}] [expr {$x1 + $halo}]] } }
    }
  }
  return [lsort -real -index 0 $spans]
}

# Free stretches of an edge between its macros
proc open_spans {edge length} {
  set open {}
  set start 0.0
  foreach span [macro_spans $edge] {
    if {[lindex $span 0] > $start} {
      lappend open [list $start [lindex $span 0]]
    }
    set start [expr {max($start, [lindex $span 1])}]
  }
  if {$start < $length} {
    lappend open [list $start $length]
  }
  return $open
}

proc widest_span {spans} {
  set best {}
  set best_length -1
  foreach span $spans {
    set length [expr {[lindex $span 1] - [lindex $span 0]}]
    if {$length > $best_length} {
      set best $span
      set best_length $length
    }
  }
  return $best
}

# WEST: PATCH BUS ON M6
set patch_pins [concat [bus_bits patch_data 160] patch_valid patch_ready patch_start [bus_bits patch_x 8] [bus_bits patch_y 12] \
  patch_current patch_sof patch_eof patch_feed]
set span [widest_span [open_spans west $die_height]]
spread_pins $patch_pins M6 west [free_tracks M6 west {*}$span]

# EAST: PIXEL BUS AND APB ON M4, IN THE WINDOW BETWEEN THE BANK GROUPS
set pixel_pins [concat [bus_bits pix_data 40] pix_valid pix_ready pix_line_start pix_frame_end pix_feed]
set apb_pins [concat apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 12] pclk presetn [bus_bits apb_pwdata 32] [bus_bits apb_prdata 32] apb_pready apb_pslverr]
set span [widest_span [open_spans east $die_height]]
spread_pins [concat $apb_pins $pixel_pins] M4 east [free_tracks M4 east {*}$span]

# Open stretches of the north or south edge west of the bank groups, whose channels are kept for the banks' pins
proc core_spans {edge} {
  global bank_west halo
  set spans {}
  foreach span [open_spans $edge $::die_width] {
    if {[lindex $span 1] <= $bank_west - $halo + 0.001} {
      lappend spans $span
    }
  }
  return $spans
}

# NORTH: CLOCK AND RESET ON M5
set span [widest_span [core_spans north]]
set middle [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]
spread_pins {clk rst_n} M5 north [free_tracks M5 north [expr {$middle - 1.0}] [expr {$middle + 1.0}]]

# SOUTH: SCAN ON M5
set scan_pins [concat scan_en scan_mode [bus_bits scan_in 16] [bus_bits scan_out 16]]
set positions {}
foreach span [core_spans south] {
  lappend positions {*}[free_tracks M5 south {*}$span]
}
spread_pins $scan_pins M5 south $positions
