# SCAN CHAIN WALK
# The next stage of a chain from a net: the first scan input or the chain's port reached through buffers only,
# since hold repair puts buffers between stages and the same net may feed functional buffers too.
proc next_stage {net port} {
  set frontier [list $net]
  for {set depth 0} {$depth < 40 && [llength $frontier] > 0} {incr depth} {
    set following {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $port} {
          return [list port $bterm]
        }
      }
      foreach term [$current getITerms] {
        if {[[$term getMTerm] getName] eq "SI"} {
          return [list flop [$term getInst]]
        }
      }
      foreach term [$current getITerms] {
        set master_name [[[$term getInst] getMaster] getName]
        if {[$term isInputSignal] && [regexp {^(BUF|HB)} $master_name]} {
          set output [[[$term getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend following $output
          }
        }
      }
    }
    set frontier $following
  }
  return [list none ""]
}

# The flops of one chain in shift order, and whether the walk reached its scan_out port
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set port "scan_out\[$chain\]"
  set flops {}
  set seen {}
  while {$net ne "NULL"} {
    lassign [next_stage $net $port] kind object
    if {$kind eq "port"} {
      return [list $flops 1]
    }
    if {$kind ne "flop" || [dict exists $seen [$object getName]]} break
    dict set seen [$object getName] 1
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  return [list $flops 0]
}
