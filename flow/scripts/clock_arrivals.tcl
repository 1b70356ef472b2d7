source [file join [file dirname [info script]] libraries.tcl]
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
set scene [sta::cmd_scene]

# Latest arrival of the rising edge in ps, or - where no clock arrives
proc arrival {name} {
  set pin [sta::find_pin $name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return -
  }
  return [format %.2f [expr {[$path arrival] * 1e12}]]
}

# One line per clock driver and one per register (kind gated, balanced or free), at the one corner in CORNERS
set out [open $::env(OUTPUT) w]

# DRIVERS
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set counts [dict create gates 0 registers 0 buffers 0 others 0]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      dict incr counts gates
    } elseif {[$master isSequential]} {
      dict incr counts registers
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
      dict incr counts buffers
    } else {
      dict incr counts others
    }
  }
  set input -
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set input [arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
      break
    }
  }
  set load [expr {[[sta::find_net [$net getName]] capacitance $scene max] * 1e15}]
  puts $out [format "driver %s %s %s %s %.2f %s" [$inst getName] [[$inst getMaster] getName] $input \
    [arrival "[$inst getName]/[[$driver getMTerm] getName]"] $load [dict values $counts]]
}

# REGISTERS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  set kind free
  set driver_arrival -
  if {$driver ne "NULL"} {
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set kind gated
    } elseif {[string match clock_balance* [[$driver getInst] getName]]} {
      set kind balanced
    }
    set driver_arrival [arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  }
  puts $out "register $kind [arrival [$inst getName]/CLK] $driver_arrival [$net getName] [$inst getName]"
}
close $out
