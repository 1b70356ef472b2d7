set work $::env(WORK)
set_thread_count $::env(NUM_THREADS)

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# KIT AND ABSTRACT
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(ABSTRACT)
foreach library [concat $::env(TT_LIBS) $::env(BLOCK_LIBERTY)] {
  read_liberty $library
}
set master [[ord::get_db] findMaster bm3d_ht]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block_width [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]
puts [format "abstract: %s, %.3f x %.3f um, %d pins" [$master getName] $block_width $block_height [llength [$master getMTerms]]]

# TEST TOP
# Every signal pin of the block goes to a port of its own; clk passes a buffer, so that the floorplan also holds a kit cell.
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set name [$mterm getName]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  dict set directions $name [string tolower [$mterm getIoType]]
  if {![dict exists $widths $name] || $index + 1 > [dict get $widths $name]} {
    dict set widths $name [expr {$index + 1}]
  }
}
set declarations {}
set connections {}
dict for {name width} $widths {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections [expr {$name eq "clk" ? ".clk(clock_buffered)" : ".$name\($name\)"}]
}
set verilog $work/abstract_top.v
set handle [open $verilog w]
puts $handle "module abstract_top ([join [dict keys $widths] {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  wire clock_buffered;"
puts $handle "  BUFx4_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(clock_buffered));"
puts $handle "  bm3d_ht u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $verilog
link_design abstract_top

# FLOORPLAN
# The block's origin lies on a common multiple of the row height and of every track pitch (8.64 um), so its pins stay on the
# top's tracks; the ring around it holds the ports and the buffer.
set ring 8.64
set die_width [expr {$block_width + 2 * $ring}]
set die_height [expr {$block_height + 2 * $ring}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0.216 0.27 [expr {$die_width - 0.216}] [expr {$die_height - 0.27}]] -site asap7sc7p5t
set handle [open $::env(PLATFORM)/openRoad/make_tracks.tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && [[ord::get_db_tech] findLayer $layer] eq "NULL"} {
    continue
  }
  eval $line
}
close $handle

place_inst -name u_block -origin [list $ring $ring] -orientation R0 -status FIRM
set clock_pin [[[ord::get_db_block] findInst u_block] findITerm clk]
set clock_box [$clock_pin getBBox]
place_inst -name u_clock_buffer -location [list [expr {double([$clock_box xMin]) / $dbu}] [expr {$ring + $block_height + 2.0}]] -status PLACED
place_pins -hor_layers M4 -ver_layers M5
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

set inst [[ord::get_db_block] findInst u_block]
set box [$inst getBBox]
puts [format "placement: u_block %s at (%.3f, %.3f) to (%.3f, %.3f) um, %s" [$inst getOrient] \
  [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getPlacementStatus]]

# SUPPLIES
# The block's supply pins join the top's nets by name, as the chip's grid would reach them through the feed points.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net_name {VDD VSS} {
  set term [$inst findITerm $net_name]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    fail "u_block/$net_name is not connected"
  } else {
    set shapes 0
    foreach mpin [[$term getMTerm] getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
    puts "supply: u_block/$net_name on [[$term getNet] getName], $shapes pin shapes"
  }
}

# ROUTING
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $work/abstract_route_drc.rpt -droute_end_iter 10
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      fail "net [$net getName] has no wire"
    }
  }
}
set markers 0
if {[file exists $work/abstract_route_drc.rpt]} {
  set handle [open $work/abstract_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "routing: [llength [[ord::get_db_block] getNets]] nets, $unrouted without wire, $markers router markers"
if {$markers > 0} {
  fail "$markers router markers, see $work/abstract_route_drc.rpt"
}
write_def $work/abstract_top.def

if {$failures > 0} {
  puts "place_abstract: $failures failures"
  exit 1
}
puts "place_abstract: clean"
