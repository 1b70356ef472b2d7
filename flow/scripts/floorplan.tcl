source [file join [file dirname [info script]] libraries.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design bm3d_ht

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# OUTLINE
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match DFFHQN* [$master getName]]} {
      incr flops
    }
  }
}
set scan_area [expr {$flops * ([master_area [$db findMaster SDFHx1_ASAP7_75t_L]] - [master_area [$db findMaster DFFHQNx1_ASAP7_75t_L]])}]

# The growth covers taps, the clock tree, hold buffers at the SRAM inputs and timing repair.
set growth $::env(GROWTH)
set utilization 0.50
set aspect 1.5
set core_area [expr {(($cell_area + $scan_area) * (1 + $growth) + $macro_area) / $utilization}]

# Width on the site and M5 grids, height on the row and M4 grids
set width_step 0.432
set height_step 2.16
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
  set die_width $::env(DIE_WIDTH)
  set die_height $::env(DIE_HEIGHT)
} else {
  set die_width [expr {ceil(sqrt($core_area / $aspect) / $width_step) * $width_step}]
  set die_height [expr {ceil($die_width * $aspect / $height_step) * $height_step}]
}

# The core keeps four sites and one row from the die edge, so that the outer rails and their vias lie inside the die.
set margin_x 0.216
set margin_y 0.27
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_width - $margin_x}]
set core_y1 [expr {$die_height - $margin_y}]
puts [format "floorplan: cells %.0f um2, scan %.0f um2 (%d flops), macros %.0f um2, growth %.2f" $cell_area $scan_area $flops $macro_area $growth]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "$core_x0 $core_y0 $core_x1 $core_y1" -site asap7sc7p5t

# The kit's tracks, on the layers that the seven-layer technology keeps
set handle [open $::env(PLATFORM)/openRoad/make_tracks.tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && [[ord::get_db_tech] findLayer $layer] eq "NULL"} {
    continue
  }
  eval $line
}
close $handle

# MACROS
proc find_macros {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_by_name {master_pattern name_pattern} {
  set found [find_macros $master_pattern $name_pattern]
  if {[llength $found] != 1} {
    error "expected one $master_pattern instance named $name_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# The SRAM pins are M4 stubs, reachable only along their M4 track: each macro moves to the nearest height inside
# the core at which its clock pin, and with it every pin, lies on an M4 track. Off the tracks, the detailed router
# found no path to the pins of C0 (run r08).
proc on_pin_track {inst y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [lindex [[lindex [[[$inst getMaster] findMTerm clk] getMPins] 0] getGeometry] 0]
  set offset [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] origin count step
  set core [$block getCoreArea]
  set height [[$inst getMaster] getHeight]
  set wanted [expr {round($y * $dbu)}]
  set below [expr {$origin - $offset + $step * int(floor(double($wanted + $offset - $origin) / $step))}]
  set above [expr {$below + $step}]
  if {$wanted - $below <= $above - $wanted && $below >= [$core yMin] || $above + $height > [$core yMax]} {
    return [expr {$below / double($dbu)}]
  }
  return [expr {$above / double($dbu)}]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x [on_pin_track $inst $y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set halo 2.0
set channel 12.0
set buffer_master [$db findMaster fakeram7_64x256]
set bank_master [$db findMaster fakeram_256x128]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Candidate buffers in the west corners, pins facing east
place_at [macro_by_name fakeram7_64x256 *u_buffer_b0*] $core_x0 [expr {$core_y1 - $buffer_height}] MY
place_at [macro_by_name fakeram7_64x256 *u_buffer_b1*] $core_x0 $core_y0 MY

# Accumulator banks in the east corners, pins facing west, A0 and A3 nearest the core
set bank_pitch [expr {$bank_width + $channel}]
foreach index {0 1 2} {
  set x [expr {$core_x1 - $bank_width - (2 - $index) * $bank_pitch}]
  place_at [macro_by_name fakeram_256x128 *u_bank_a$index*] $x [expr {$core_y1 - $bank_height}] R0
  place_at [macro_by_name fakeram_256x128 *u_bank_a[expr {$index + 3}]*] $x $core_y0 R0
}

# Coefficient buffers mid-way between the west and east groups: C0 pins face dct_forward, C1 pins face dct_inverse
set bank_west [expr {$core_x1 - 3 * $bank_width - 2 * $channel}]
set coeff_x [expr {round((($core_x0 + $buffer_width + $bank_west) / 2.0 - $buffer_width / 2.0) / 0.054) * 0.054}]
place_at [macro_by_name fakeram7_64x256 *u_coeff_c0*] $coeff_x [expr {$core_y1 - $buffer_height}] R0
place_at [macro_by_name fakeram7_64x256 *u_coeff_c1*] $coeff_x $core_y0 MY

set macros [find_macros * *]
if {[llength $macros] != 10} {
  error "expected 10 macros, found [llength $macros]"
}

# ROWS AND TAPS
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# CHANNEL BLOCKAGES
# A channel between two macros whose facing edges carry no pins gets a soft blockage, so that global placement leaves it to buffers.
proc pin_edges {inst} {
  set box [$inst getBBox]
  set edges {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$term getBBox]
    if {[$pin_box xMin] <= [$box xMin]} {
      dict set edges west 1
    }
    if {[$pin_box xMax] >= [$box xMax]} {
      dict set edges east 1
    }
  }
  return [dict keys $edges]
}

set soft_blockages 0
foreach left $macros {
  foreach right $macros {
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set gap [expr {([$right_box xMin] - [$left_box xMax]) / double($dbu)}]
    if {$gap <= 0 || $gap > 2 * $channel} continue
    set bottom [expr {max([$left_box yMin], [$right_box yMin])}]
    set top [expr {min([$left_box yMax], [$right_box yMax])}]
    if {$top <= $bottom} continue
    if {"east" in [pin_edges $left] || "west" in [pin_edges $right]} continue
    set blockage [odb::dbBlockage_create $block [$left_box xMax] $bottom [$right_box xMin] $top]
    $blockage setSoft
    incr soft_blockages
  }
}
puts "floorplan: $soft_blockages soft blockages in channels without pins"

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# PINS
source [file join [file dirname [info script]] pins.tcl]

# REPORT
set core_um2 [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set report [open $build/reports/floorplan.txt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "synth_cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_area_um2 %.1f" $scan_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "growth %.2f" $growth]
puts $report [format "utilization_at_synthesis_pct %.1f" [expr {100 * ($cell_area + $scan_area + $macro_area) / $core_um2}]]
close $report

write_db $build/2_floorplan.odb
