source [file join [file dirname [info script]] libraries.tcl]
load_design $build/5_place.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# CLOCK TREES
# LVT buffers and clusters of at most 20 sinks within 40 um. The clock gates were split into copies beside their
# registers at placement, so each gate is a sink of the tree. Clock wires are estimated on M5 (libraries.tcl).
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -apply_ndr none
repair_clock_nets
set_propagated_clock [all_clocks]

# GATED SUBTREES
# Under each clock gate copy (16 registers at most) the tree builder builds its levels from the root buffer: on run
# r17, 5,082 BUFx12 stood under the gates (1,186 um2, 1.4% of the core), most of them driving two buffers or a few
# registers. Each becomes a BUFx4, or a BUFx8 where it drives more than 8 pins. The balance below then evens out the
# delays that this moves, and the ECO stage upsizes any clock driver over the slew bar at TT.
proc downsize_gated_subtrees {} {
  set db [ord::get_db]
  set small [$db findMaster BUFx4_ASAP7_75t_L]
  set medium [$db findMaster BUFx8_ASAP7_75t_L]
  set swapped 0
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_L"} continue
        set out [[$inst findITerm Y] getNet]
        set fanout [expr {[llength [$out getITerms]] - 1}]
        $inst swapMaster [expr {$fanout > 8 ? $medium : $small}]
        incr swapped
        lappend nets $out
      }
    }
  }
  puts "gated subtrees: $swapped BUFx12 downsized"
}
downsize_gated_subtrees
estimate_parasitics -placement

# BALANCE AND SCAN ORDER
# Input port registers keep their early leaves: their hold counts from the mean arrival with the early derate, and
# balanced late they missed it by 67 ps at FF (run r14).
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

# SRAM CLOCK PINS
# The tree builder clocks the SRAMs with the clock gates, about when their input registers are clocked (-7.6 to
# +12.2 ps at FF on run r14), while the SRAM inputs hold for 50 ps at every corner. Each SRAM clock pin moves up the
# tree, one buffer at a time, until the SRAM leads its earliest input register by sram_lead at SS (about 25 ps at FF).
set sram_lead 45.0
source [file join [file dirname [info script]] sram_inputs.tcl]
proc sram_lead {inst} {
  set sram [clock_balance::arrival [$inst findITerm clk]]
  set earliest ""
  foreach pin [sram_input_clock_pins $inst] {
    set time [clock_balance::arrival $pin]
    if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
      set earliest $time
    }
  }
  return [expr {$earliest - $sram}]
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set moved 0
  foreach inst $srams {
    set lead [sram_lead $inst]
    puts [format "sram clock pass %d: %s leads by %.1f ps at SS" $pass [$inst getName] $lead]
    if {$lead >= $sram_lead} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set upper [[$driver findITerm A] getNet]
    $pin disconnect
    $pin connect $upper
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    incr moved
  }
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
