# Clock tree figures at one corner (CORNERS holds one name), against the tree's targets in the plan (section Clock
# tree): insertion delay, skew, clock gates against their registers, SRAMs against their input registers, clock-pin
# slew, and the count of hold buffers. Parasitics come from SPEF where it is given, else from placement.
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] sram_inputs.tcl]
set corner [lindex $corners 0]
read_db $::env(DATABASE)
set_kit_rc
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
sta::worst_slack -max
set block [ord::get_db_block]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Latest arrival of the rising edge in ps, or "" where no clock arrives
proc arrival {name} {
  set pin [sta::find_pin $name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc clock_of {name} {
  set clocks [get_property [get_pins $name] clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_property [lindex $clocks 0] name]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

# REGISTER AND SRAM CLOCK PINS
set arrivals {}
set slews {}
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_pins [$inst findITerm clk]
    continue
  }
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} continue
  set name [pin_name $iterm]
  set clock [clock_of $name]
  set time [arrival $name]
  if {$clock eq "" || $time eq ""} continue
  dict lappend arrivals $clock $time
  dict lappend slews $clock [get_property [get_pins $name] slew_max]
}
foreach iterm $sram_pins {
  set name [pin_name $iterm]
  dict lappend slews sram [get_property [get_pins $name] slew_max]
}

# Drivers of clock pins over the bar (CLOCK_SLEW_BAR, ps), for the ECO stage to upsize
if {[info exists ::env(CLOCK_SLEW_LIST)] && $::env(CLOCK_SLEW_LIST) ne ""} {
  set drivers {}
  set names {}
  foreach iterm $sram_pins {
    lappend names [pin_name $iterm]
  }
  foreach pin [get_pins -hierarchical */CLK] {
    lappend names [get_full_name $pin]
  }
  foreach name $names {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew eq "" || $slew <= $::env(CLOCK_SLEW_BAR)} continue
    set driver [[[sta::sta_to_db_pin [sta::find_pin $name]] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set key [[$driver getInst] getName]
    if {![dict exists $drivers $key] || [dict get $drivers $key] < $slew} {
      dict set drivers $key $slew
    }
  }
  set handle [open $::env(CLOCK_SLEW_LIST) w]
  dict for {name slew} $drivers {
    puts $handle [list $name [format %.1f $slew]]
  }
  close $handle
}

set report [open $::env(OUTPUT) w]
puts $report "corner $corner"
foreach clock [lsort [dict keys $arrivals]] {
  set times [dict get $arrivals $clock]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $report [format "%s registers %d insertion_min_ps %.1f insertion_mean_ps %.1f insertion_max_ps %.1f spread_ps %.1f spread_p1_p99_ps %.1f" \
    $clock [llength $times] $low [mean $times] $high [expr {$high - $low}] \
    [expr {[percentile $times 0.99] - [percentile $times 0.01]}]]
  set values [dict get $slews $clock]
  set over 0
  foreach value $values {
    if {$value > 60.0} {
      incr over
    }
  }
  puts $report [format "%s clock_pin_slew_max_ps %.1f pins_over_60_ps %d" $clock [tcl::mathfunc::max {*}$values] $over]
}

# SKEW BETWEEN REGISTERS THAT SHARE PATHS
foreach check {setup hold} {
  set file [file join [file dirname $::env(OUTPUT)] skew_${corner}_$check.txt]
  report_clock_skew -$check -digits 1 > $file
  set handle [open $file]
  set clock ""
  set found {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Clock (\S+)} $line -> name]} {
      set clock $name
    } elseif {[regexp {(-?[0-9.]+)\s+(setup|hold) skew} $line -> skew] && $clock ne ""} {
      dict set found $clock $skew
    }
  }
  close $handle
  file delete $file
  foreach clock [lsort [dict keys $arrivals]] {
    if {![dict exists $found $clock]} {
      error "no $check skew for $clock"
    }
    puts $report [format "%s %s_skew_ps %.1f" $clock $check [dict get $found $clock]]
  }
}

# CLOCK GATES AGAINST THEIR REGISTERS
# How much earlier each gate's clock pin sees the edge than the mean of its registers
set leads {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gate [arrival [pin_name [$inst findITerm CLK]]]
  if {$gate eq ""} continue
  # Registers below the gate, through the tree's buffers
  set times {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        set output [[$load findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set time [arrival [pin_name $iterm]]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
  }
  if {[llength $times]} {
    lappend leads [expr {[mean $times] - $gate}]
  }
}
if {[llength $leads]} {
  puts $report [format "clock_gates %d lead_min_ps %.1f lead_mean_ps %.1f lead_max_ps %.1f" [llength $leads] \
    [tcl::mathfunc::min {*}$leads] [mean $leads] [tcl::mathfunc::max {*}$leads]]
}

# SRAMS AGAINST THEIR INPUT REGISTERS
# The SRAM's clock against the earliest register that drives its inputs through buffers or inverters alone
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  set sram [arrival [pin_name $iterm]]
  set earliest ""
  foreach pin [sram_input_clock_pins $inst] {
    set time [arrival [pin_name $pin]]
    if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
      set earliest $time
    }
  }
  if {$sram eq "" || $earliest eq ""} {
    error "no clock arrival at [$inst getName] or its input registers"
  }
  puts $report [format "sram %s clock_ps %.1f earliest_input_register_ps %.1f lead_ps %.1f" [$inst getName] $sram $earliest \
    [expr {$earliest - $sram}]]
}
set values [dict get $slews sram]
puts $report [format "sram clock_pin_slew_max_ps %.1f" [tcl::mathfunc::max {*}$values]]

# BUFFERS
set hold 0
set balance 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold
  } elseif {[string match clock_balance* [$inst getName]]} {
    incr balance
  }
}
puts $report "hold_buffers $hold"
puts $report "balance_buffers $balance"
close $report
