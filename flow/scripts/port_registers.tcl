# PORT REGISTERS
# The first register behind each input port and the last in front of each output port, found through at most
# three levels of logic. A port that reaches no register within them (a clock, a reset) is left out.
namespace eval port_registers {
  variable depth 3
}

proc port_registers::is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc port_registers::forward {net level} {
  variable depth
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] in {D SI}} {
        dict set found [$inst getName] 1
      }
      continue
    }
    if {$level >= $depth} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach name [forward [$output getNet] [expr {$level + 1}]] {
          dict set found $name 1
        }
      }
    }
  }
  return [dict keys $found]
}

proc port_registers::backward {net level} {
  variable depth
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} {
    return {}
  }
  if {[is_register $inst]} {
    return [list [$inst getName]]
  }
  if {$level >= $depth} {
    return {}
  }
  set found {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      foreach name [backward [$input getNet] [expr {$level + 1}]] {
        dict set found $name 1
      }
    }
  }
  return [dict keys $found]
}

# A list of {port register} pairs for the ports whose names match one of the patterns
proc port_registers::find {patterns} {
  set pairs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set wanted 1
      }
    }
    if {!$wanted || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set registers [forward [$bterm getNet] 0]
    } else {
      set registers [backward [$bterm getNet] 0]
    }
    foreach register $registers {
      lappend pairs [list $port $register]
    }
  }
  return $pairs
}
