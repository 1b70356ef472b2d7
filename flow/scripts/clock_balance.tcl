# CLOCK BALANCE
# The tree builder puts the clock gates on one tree and the free registers on another, and aligns the gates' clock
# pins with the free registers, so that gated registers end a gate's delay later. Each register leaf net of clk that
# ends early gets a chain of buffers: between its driver and its registers for a free leaf, and ahead of the gate for
# a gated one, where a buffer drives one clock pin. The target is the leaf at target_share of the leaves' latest
# arrivals at the first pass (the median: the 80th percentile gave no narrower spread at SS in trial r23i), and a leaf
# gets buffers only where it ends threshold ps or more before it. The first pass adds one buffer to each such leaf and
# measures the delay that a buffer added; each later pass reads the timer again and adds as many buffers as that delay
# fits into each leaf's deficit, one at least. The buffers sit at the centre of their loads; detailed placement
# legalizes them afterwards.
namespace eval clock_balance {
  variable cell BUFx4_ASAP7_75t_L
  variable passes 10
  variable threshold 15.0
  variable target_share 0.5
  variable port_lead 0.0
  variable port_threshold 5.0
}

# The clock port that a net descends from, through buffers, inverters and clock gates; "" for none
proc clock_balance::root_port {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set input [$inst findITerm A]
    } else {
      return ""
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Nets of the given clock that reach register clock pins, each with those pins. Other loads on the same net (clock
# gates, the tree's buffers and the dummy loads that the tree builder adds for balance) stay on the net.
proc clock_balance::leaf_nets {port} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
      lappend loads $iterm
    }
    if {![llength $loads] || [$net getFirstOutput] eq "NULL"} continue
    if {[root_port $net] ne $port} continue
    lappend leaves [list $net $loads]
  }
  return $leaves
}

# The latest arrival of a rising clock edge at a pin, in ps, or "" where none arrives
proc clock_balance::arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL"} {
    error "no pin for [[$iterm getInst] getName]"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Leaves that hold a register named in skip are balanced to port_lead ahead of the target, from port_threshold on.
proc clock_balance::run {port {skip {}}} {
  variable cell
  variable port_lead
  variable port_threshold
  variable passes
  variable threshold
  variable target_share
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set target ""
  set step ""
  set before {}
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack -max
    set leaves {}
    foreach leaf [leaf_nets $port] {
      lassign $leaf net loads
      set latest ""
      foreach iterm $loads {
        set time [arrival $iterm]
        if {$time ne "" && ($latest eq "" || $time > $latest)} {
          set latest $time
        }
      }
      if {$latest ne ""} {
        lappend leaves [list $net $loads $latest]
      }
    }
    if {![llength $leaves]} {
      error "clock_balance: no register leaf net of $port"
    }
    set sorted [lsort -real -index 2 $leaves]
    set earliest [lindex $sorted 0 2]
    set last [lindex $sorted end 2]
    if {$target eq ""} {
      set target [lindex $sorted [expr {int($target_share * ([llength $sorted] - 1))}] 2]
    }
    # The delay that one buffer added, measured on the leaves that got buffers in the last pass
    set steps {}
    foreach leaf $leaves {
      lassign $leaf net loads latest
      set key [[[lindex $loads 0] getInst] getName]
      if {[dict exists $before $key]} {
        lassign [dict get $before $key] old count
        lappend steps [expr {($latest - $old) / $count}]
      }
    }
    if {[llength $steps]} {
      set step [expr {max(10.0, [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]])}]
    }
    set before {}
    set inserted 0
    foreach leaf $leaves {
      lassign $leaf net loads latest
      set deficit [expr {$target - $latest}]
      set limit $threshold
      foreach iterm $loads {
        if {[dict exists $skip [[$iterm getInst] getName]]} {
          set deficit [expr {$target - $port_lead - $latest}]
          set limit $port_threshold
          break
        }
      }
      if {$deficit < $limit} continue
      # One buffer at the first pass; then as many as the measured step fits into the deficit, one at least.
      set count 1
      if {$step ne ""} {
        set count [expr {max(1, int($deficit / $step))}]
      }
      dict set before [[[lindex $loads 0] getInst] getName] [list $latest $count]
      # A gated leaf is delayed ahead of its gate, where a buffer drives one clock pin instead of the registers.
      set driver [[$net getFirstOutput] getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set targets [list [$driver findITerm CLK]]
        set net [[$driver findITerm CLK] getNet]
      } else {
        set targets $loads
      }
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $targets {
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $targets] / $dbu}]
      set y [expr {$sum_y / [llength $targets] / $dbu}]
      for {set index 0} {$index < $count} {incr index} {
        set name clock_balance_${pass}_$inserted
        insert_buffer -buffer_cell $cell -net [sta::find_net [$net getName]] -load_pins $pins -location [list $x $y] \
          -buffer_name $name -net_name ${name}_net
        # insert_buffer may append a number to the names that it is given: the new net is read from a load.
        set new_net [[lindex $targets 0] getNet]
        if {$new_net eq "NULL" || [$new_net getName] eq [$net getName]} {
          error "clock_balance: no buffer was inserted on [$net getName]"
        }
        $new_net setSigType CLOCK
        set net $new_net
        incr inserted
      }
    }
    incr total $inserted
    puts [format "clock balance pass %d: %d leaves of %s from %.1f to %.1f ps, target %.1f ps, step %s ps, %d buffers added" \
      $pass [llength $leaves] $port $earliest $last $target $step $inserted]
    if {!$inserted} break
  }
  puts "clock balance: $total buffers on $port"
  return $total
}
