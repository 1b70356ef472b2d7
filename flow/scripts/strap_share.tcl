read_db $::env(DATABASE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set share_limit 30.0

# A track is taken when a signal wire of the layer's minimum width, centred on it, would come closer to a strap than
# the spacing that the strap's width needs (0.072 um for a 0.544 um strap on M6 and M7, against 0.032 um between signals).
set failures 0
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set half_wire [expr {[$layer getWidth] / 2}]

  set taken {}
  set summary {}
  foreach net_name {VDD VSS} {
    set straps 0
    set length 0
    set net_tracks {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        if {$horizontal} {
          set low [$wire yMin]
          set high [$wire yMax]
          set run [expr {[$wire xMax] - [$wire xMin]}]
        } else {
          set low [$wire xMin]
          set high [$wire xMax]
          set run [expr {[$wire yMax] - [$wire yMin]}]
        }
        incr straps
        incr length $run
        set reach [expr {[$layer getSpacing [expr {$high - $low}] $run] + $half_wire}]
        foreach track $tracks {
          if {$track > $low - $reach && $track < $high + $reach} {
            dict set net_tracks $track 1
            dict set taken $track 1
          }
        }
      }
    }
    set span [expr {$horizontal ? [$die dx] : [$die dy]}]
    lappend summary [format "%s %d straps (%.1f die lengths) on %d tracks, %.1f%%" $net_name $straps \
      [expr {double($length) / $span}] [dict size $net_tracks] [expr {100.0 * [dict size $net_tracks] / [llength $tracks]}]]
  }

  set share [expr {100.0 * [dict size $taken] / [llength $tracks]}]
  puts [format "strap share %s: %.1f%% of %d tracks (pitch %.3f um), %s" $layer_name $share [llength $tracks] \
    [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}] [join $summary {; }]]
  if {$share > $share_limit} {
    puts [format "FAIL: straps take %.1f%% of the %s tracks, more than %.0f%%" $share $layer_name $share_limit]
    incr failures
  }
}

if {$failures > 0} {
  exit 1
}
