source [file join [file dirname [info script]] libraries.tcl]
load_design $build/5_place.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# CLOCK GATES
# Each gate copy drives its registers (16 at most, placed together) with no buffer below it: the tree builder built a
# root buffer and two sink buffers under every copy, 5,481 buffers that took 10.2 mW of run r21's 123 mW (run r22).
# A copy is sized to its load, estimated from its pins and the half perimeter of their box, so that every copy delays
# its registers about equally (trial r23e: 29 to 68 ps at SS with one size, and 47 copies over 55 ps of slew at TT).
# A copy whose registers spread too far for the largest gate is split again, by halves of their box.
source [file join [file dirname [info script]] clone_clock_gates.tcl]
set gate_pin_ff 0.5
set gate_wire_ff_um 0.2
set gate_ff_per_drive 3.0
set gate_max_drive 5
set dbu [$block getDbUnitsPerMicron]

proc gate_load {net} {
  set box [$net getTermBBox]
  set loads [expr {[llength [$net getITerms]] - 1}]
  return [expr {$::gate_pin_ff * $loads + $::gate_wire_ff_um * double([$box dx] + [$box dy]) / $::dbu}]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend gates $inst
  }
}
set splits 0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set parts [expr {int(ceil([gate_load $net] / ($gate_ff_per_drive * $gate_max_drive)))}]
  if {$parts < 2} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  set limit [expr {int(ceil(double([llength $loads]) / $parts))}]
  set index 0
  foreach cluster [lrange [clone_clock_gates::split $loads $limit] 1 end] {
    lappend gates [clone_clock_gates::copy $gate [$gate getMaster] "[$gate getName]_split_[incr index]" $cluster]
    incr splits
  }
}

set gate_sizes {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set drive [expr {min($gate_max_drive, max(1, int(ceil([gate_load $net] / $gate_ff_per_drive))))}]
  set master ICGx${drive}_ASAP7_75t_R
  $gate swapMaster [[ord::get_db] findMaster $master]
  dict incr gate_sizes $master
  cts::set_skip_clock_nets $net
}
puts "clock gates: $splits split off, sizes $gate_sizes"

# The SRAMs are left out of the tree and get taps of their own after it (section SRAM CLOCK TAPS).
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# CLOCK TREE
# LVT buffers and clusters of at most 20 sinks within 40 um; clock wires are estimated on M5 (libraries.tcl). The
# tree builder's dummy loads (1,596 cells and 2.7 mW on run r21) are left out: with them the registers' arrivals spread
# no less (trials r23h and r23i).
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers -dont_use_dummy_load \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -apply_ndr none
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE AND SCAN ORDER
# Input port registers are balanced to the target from 5 ps early on, not 15: sign-off wants them within 5% of the
# period of the mean (47 ps at SS), and the routes move ungated leaves about 20 ps earlier than the gated ones (run r26:
# patch registers up to 36 ps ahead of the mean at the tree stage and 48 ps in sign-off, 10 ps ahead of the target and
# from 15 ps on). Balanced late instead they missed hold by 67 ps at FF (run r14).
source [file join [file dirname [info script]] port_registers.tcl]
set input_registers {}
foreach pair [port_registers::find {patch_* pix_ready apb_p*}] {
  if {[[$block findBTerm [lindex $pair 0]] getIoType] eq "INPUT"} {
    dict set input_registers [lindex $pair 1] 1
  }
}
source [file join [file dirname [info script]] clock_balance.tcl]
clock_balance::run clk $input_registers
source [file join [file dirname [info script]] scan_reorder.tcl]
scan_reorder::run 16

# SRAM CLOCK TAPS
# The SRAM inputs hold for 50 ps at every corner, so each SRAM is clocked ahead of the registers that drive its
# inputs, by sram_lead at SS (about 25 ps at FF). Each SRAM gets a buffer of its own beside its clock pin (the pin
# takes 25 fF), fed from the latest tree net that ends early enough for the tap's delay among those whose driver lies
# within tap_radius of the pin, else from the nearest one that ends early enough. The tap's delay is first taken as 60
# ps (trial r23g), then as measured. Moving the SRAM pins up the tree instead (runs r14 to r21) hung them on trunk
# nets, with up to 88 ps of slew at SS, and a tap fed from a distant trunk net took up to 250 ps of wire (trial r23e).
set sram_lead 65.0
set tap_radius 100.0
source [file join [file dirname [info script]] sram_inputs.tcl]
proc earliest_input {inst} {
  set earliest ""
  foreach pin [sram_input_clock_pins $inst] {
    set time [clock_balance::arrival $pin]
    if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
      set earliest $time
    }
  }
  if {$earliest eq ""} {
    error "no clocked input register for [$inst getName]"
  }
  return $earliest
}

# Nets of the clk tree driven by a buffer, each with its driver's output arrival and location in microns
proc tree_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[string match sram_clock_tap* [[$driver getInst] getName]]} continue
    if {[clock_balance::root_port $net] ne "clk"} continue
    set time [clock_balance::arrival $driver]
    if {$time eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    lappend nets [list $net $time [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return $nets
}

proc choose_feed {nets inst delay} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$inst findITerm clk] getBBox]
  set x [expr {double([$box xCenter]) / $dbu}]
  set y [expr {double([$box yCenter]) / $dbu}]
  set target [expr {[earliest_input $inst] - $::sram_lead - $delay}]
  set local ""
  set nearest ""
  foreach entry $nets {
    lassign $entry net time net_x net_y
    if {$time > $target} continue
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance <= $::tap_radius && ($local eq "" || $time > [lindex $local 1])} {
      set local [list $net $time]
    }
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $net $distance]
    }
  }
  if {$local ne ""} {
    return [lindex $local 0]
  }
  if {$nearest eq ""} {
    error "no clock net ends by [format %.1f $target] ps for [$inst getName]"
  }
  return [lindex $nearest 0]
}

set tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set taps {}
estimate_parasitics -placement
sta::worst_slack -max
set nets [tree_nets]
foreach inst $srams {
  set feed [choose_feed $nets $inst 60.0]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set name "sram_clock_tap_[llength $taps]"
  set buffer [odb::dbInst_create $block $tap_master $name]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend taps [list $inst $buffer 60.0]
}
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set nets [tree_nets]
  set moved 0
  set next {}
  foreach tap $taps {
    lassign $tap inst buffer delay
    set input [$buffer findITerm A]
    set sram [clock_balance::arrival [$inst findITerm clk]]
    set lead [expr {[earliest_input $inst] - $sram}]
    set measured [expr {$sram - [clock_balance::arrival [[$input getNet] getFirstOutput]]}]
    puts [format "sram clock pass %d: %s leads by %.1f ps at SS, tap %.1f ps from %s" $pass [$inst getName] $lead $measured \
      [[$input getNet] getName]]
    # The largest delay seen so far, so that a tap only moves to earlier nets: on run r24 a tap that followed each
    # measurement went back and forth between two nets and ended 44 ps ahead at SS.
    set delay [expr {max($delay, $measured)}]
    if {$lead < $sram_lead} {
      set feed [choose_feed $nets $inst $delay]
      if {$feed ne [$input getNet]} {
        $input disconnect
        $input connect $feed
        incr moved
      }
    }
    lappend next [list $inst $buffer $delay]
  }
  set taps $next
  if {!$moved} break
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, which the SDC measures once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
free_scan_enable
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_corners "after tree"
write_db $build/6_cts_tree.odb

# TIMING REPAIR
repair_timing -setup -repair_tns 30 -max_passes 5
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "repaired"

# REPORTS
report_checks -path_delay max -corner ss -group_path_count 5 -digits 1 > $build/reports/cts_paths_ss.txt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $build/reports/cts_hold_ff.txt

global_connect
write_db $build/6_cts.odb
