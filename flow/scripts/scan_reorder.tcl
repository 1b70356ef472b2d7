# SCAN REORDER
# Once the tree is built, each chain is reordered so that the flops on one clock leaf net follow each other, so that a
# shift step crosses between leaves only once a leaf. Stitched by location alone, the chains crossed leaves at most
# steps, and shift steps whose capture flop sat on a later leaf took most of the 12,600 hold repairs after the tree
# (run r14). Leaves are visited in the order of their first flop in the old chain, and the chain keeps its last flop,
# which the stitch chose so that no chain ends on a synchronizer's first stage.
source [file join [file dirname [info script]] scan_chains.tcl]

namespace eval scan_reorder {}

proc scan_reorder::leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc scan_reorder::run {chain_count} {
  set block [ord::get_db_block]
  set crossings_before 0
  set crossings_after 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [chain_flops $chain] flops reached
    if {!$reached || [llength $flops] < 2} {
      error "scan chain $chain is not stitched from scan_in to scan_out"
    }
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    set last [lindex $flops end]

    # The load on the last flop's output that leads to scan_out: the port itself or its buffer
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set tap [$block findBTerm "scan_out\[$chain\]"]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "scan_out\[$chain\] has no driver"
      }
      if {[$driver getInst] eq $last} break
      if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven through buffers from its last flop"
      }
      set tap [[$driver getInst] findITerm A]
      set net [$tap getNet]
    }

    # Leaves in order of their first flop, the last flop's leaf at the end and the last flop last
    set order {}
    set members {}
    set previous ""
    foreach inst $flops {
      set key [leaf $inst]
      if {$previous ne "" && $key ne $previous} {
        incr crossings_before
      }
      set previous $key
      if {![dict exists $members $key]} {
        lappend order $key
      }
      if {$inst ne $last} {
        dict lappend members $key $inst
      }
    }
    set last_leaf [leaf $last]
    set order [concat [lsearch -all -inline -not -exact $order $last_leaf] [list $last_leaf]]
    dict lappend members $last_leaf $last
    set ordered {}
    foreach key $order {
      lappend ordered {*}[dict get $members $key]
    }
    incr crossings_after [expr {[llength $order] - 1}]

    # Stitch again; buffers left without loads go
    set orphans {}
    set source $head_net
    foreach inst $ordered {
      set term [$inst findITerm SI]
      set old [$term getNet]
      if {$old ne $source} {
        $term disconnect
        $term connect $source
        lappend orphans $old
      }
      set source [[$inst findITerm QN] getNet]
    }
    if {[$tap getNet] ne $source} {
      set old [$tap getNet]
      $tap disconnect
      $tap connect $source
      lappend orphans $old
    }
    while {[llength $orphans]} {
      set net [lindex $orphans 0]
      set orphans [lrange $orphans 1 end]
      if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
      set buffer [$driver getInst]
      set input [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      lappend orphans $input
    }
  }
  puts "scan reorder: $chain_count chains, leaf crossings $crossings_before before, $crossings_after after"
}
