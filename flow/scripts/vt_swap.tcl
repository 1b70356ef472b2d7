# SETUP BY THRESHOLD VOLTAGE ON THE ROUTED DATABASE
# A cell swapped for its SLVT twin keeps its footprint and pins, so no wire changes. On each endpoint under the margin
# at the slow corner, the slowest LVT or RVT stage of its worst path is swapped, one stage a step. A swap is undone
# when the endpoint gains nothing, when the worst setup slack falls, or when the worst hold slack at any corner falls
# below the lower of its value before and the hold margin.
proc vt_swap_faster {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base vt]} {
    return ""
  }
  set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$faster eq "NULL"} {
    return ""
  }
  return $faster
}

proc vt_swap_worst_hold {} {
  set worst ""
  foreach corner $::corners {
    set slack [sta::worst_slack -corner $corner -min]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Text of a report_checks command; OpenSTA's path objects crash this build when their properties are read.
proc vt_swap_report {args} {
  tee -variable text -quiet [list report_checks {*}$args -digits 3]
  return $text
}

# {endpoint slack} of every endpoint under the margin, for setup (max) or hold (min)
proc vt_swap_endpoints {corner margin {path_delay max}} {
  set ends {}
  set text [vt_swap_report -path_delay $path_delay -corner $corner -slack_max $margin -group_path_count 1000 \
    -endpoint_path_count 1 -format end]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)} $line -> endpoint slack]} {
      lappend ends [list $endpoint $slack]
    }
  }
  return $ends
}

# {slack {{instance delay} ...}} of the worst path to an endpoint, for setup (max) or hold (min)
proc vt_swap_path {corner endpoint {path_delay max}} {
  set text [vt_swap_report -path_delay $path_delay -corner $corner -to [sta::find_pin $endpoint] -format full]
  set stages {}
  set slack ""
  set started 0
  foreach line [split $text "\n"] {
    if {[regexp {data arrival time} $line]} {
      set started -1
    } elseif {$started >= 0 && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)$} $line -> delay time pin cell]} {
      set started 1
      if {$cell ni {in out} && [sta::pin_direction [sta::find_pin $pin]] eq "output"} {
        # The database's name, which escapes brackets in register names
        lappend stages [list [[[sta::sta_to_db_pin [sta::find_pin $pin]] getInst] getName] $delay]
      }
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> value]} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    error "vt swap: no slack in the report of $endpoint"
  }
  return [list $slack $stages]
}

# HOLD BY THRESHOLD VOLTAGE ON THE ROUTED DATABASE
# The mirror of the setup swaps: on each endpoint under the hold margin at the fast corner, the slowest SLVT or LVT
# data stage of its worst hold path moves one step slower (SLVT to LVT, LVT to RVT), which again changes no wire. A swap is
# undone when the endpoint gains nothing, when the worst hold slack at any corner falls, or when the worst setup slack
# at the slow corner falls below the lower of its value before and the setup margin.
proc vt_swap_slower {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base vt]} {
    return ""
  }
  set slower [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]]
  if {$slower eq "NULL"} {
    return ""
  }
  return $slower
}

# A register that launches data and drives no clock net (not a clock gate)
proc vt_swap_launch_stage {inst} {
  if {![[$inst getMaster] isSequential]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# A data stage: neither a register nor a cell of the clock network, whose delay moves other paths too
proc vt_swap_data_stage {inst} {
  if {[[$inst getMaster] isSequential]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# One swap a step on the worst path of the first endpoint under the margin that still has a stage to try; check is
# setup (faster cells at the slow corner) or hold (slower data cells at the fast corner). Each swap is kept only where the
# endpoint gains and the other check keeps its margin.
proc vt_swap_run {check corner margin setup_corner setup_margin hold_margin} {
  set block [ord::get_db_block]
  set path_delay [expr {$check eq "setup" ? "max" : "min"}]
  set swapped 0
  set tried {}
  for {set step 0} {$step < 400} {incr step} {
    set done 1
    foreach pair [vt_swap_endpoints $corner $margin $path_delay] {
      set endpoint [lindex $pair 0]
      lassign [vt_swap_path $corner $endpoint $path_delay] before stages

      # Slowest stage with a twin whose swap was not undone on this endpoint. A kept hold swap may go one step further.
      # Hold takes the launching register only once no data stage is left (run r26: pin_data[7] to beat_data[7] ended
      # at +3.7 ps at FF with every data stage at RVT).
      set best ""
      set best_delay 0
      foreach pass {data launch} {
        foreach stage $stages {
          lassign $stage name delay
          set inst [$block findInst $name]
          if {$inst eq "NULL" || [dict exists $tried "$endpoint $name"]} continue
          if {$check eq "setup" && [vt_swap_faster [$inst getMaster]] eq ""} continue
          if {$check eq "hold" && [vt_swap_slower [$inst getMaster]] eq ""} continue
          if {$check eq "hold" && $pass eq "data" && ![vt_swap_data_stage $inst]} continue
          if {$check eq "hold" && $pass eq "launch" && ![vt_swap_launch_stage $inst]} continue
          if {$delay > $best_delay} {
            set best $inst
            set best_delay $delay
          }
        }
        if {$best ne "" || $check eq "setup"} break
      }
      if {$best eq ""} continue
      set done 0

      set setup_before [sta::worst_slack -corner $setup_corner -max]
      set hold_before [vt_swap_worst_hold]
      set master [$best getMaster]
      $best swapMaster [expr {$check eq "setup" ? [vt_swap_faster $master] : [vt_swap_slower $master]}]
      set after [lindex [vt_swap_path $corner $endpoint $path_delay] 0]
      set setup_after [sta::worst_slack -corner $setup_corner -max]
      set hold_after [vt_swap_worst_hold]
      if {$after <= $before || $setup_after < min($setup_before, $setup_margin) || $hold_after < min($hold_before, $hold_margin)} {
        $best swapMaster $master
        dict set tried "$endpoint [$best getName]" 1
        puts [format "vt swap %s: %s undone (%s: %.1f -> %.1f ps, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps)" $check \
          [$best getName] $endpoint $before $after $setup_before $setup_after $hold_before $hold_after]
      } else {
        incr swapped
        puts [format "vt swap %s: %s %s -> %s (%s: %.1f -> %.1f ps)" $check [$best getName] [$master getName] \
          [[$best getMaster] getName] $endpoint $before $after]
      }
      break
    }
    if {$done} break
  }
  puts "vt swap $check: $swapped cells swapped"
  return $swapped
}

proc vt_swap_setup {corner margin hold_margin} {
  return [vt_swap_run setup $corner $margin $corner $margin $hold_margin]
}

# Hold swaps never lower the worst hold slack, whatever its value.
proc vt_swap_hold {corner margin setup_corner setup_margin} {
  return [vt_swap_run hold $corner $margin $setup_corner $setup_margin -1e9]
}

# SLEW BY THRESHOLD VOLTAGE ON THE ROUTED DATABASE
# A pin over the slew limit less the margin at the slow corner gets its driver swapped for the SLVT twin, whose output
# edges are faster on the same wire. A swap is undone where the pin's slew does not fall or the worst hold slack at any
# corner falls below the lower of its value before and the hold margin. The limit is tightened in this session only,
# which writes no SDC.
proc vt_swap_slew {corner margin_percent limit_ps hold_margin} {
  set block [ord::get_db_block]
  set_max_transition [expr {$limit_ps * (1.0 - $margin_percent / 100.0)}] [current_design]
  set pins {}
  foreach line [split [vt_swap_report_slew $corner] "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin slew]} {
      lappend pins [list $pin $slew]
    }
  }
  set swapped 0
  foreach entry $pins {
    lassign $entry pin before
    set net [[sta::sta_to_db_pin [sta::find_pin $pin]] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    set driver [[$net getFirstOutput] getInst]
    set faster [vt_swap_faster [$driver getMaster]]
    if {$faster eq ""} {
      puts "vt swap slew: $pin ($before ps) driven by [$driver getName], [[$driver getMaster] getName], no faster twin"
      continue
    }
    set hold_before [vt_swap_worst_hold]
    set master [$driver getMaster]
    $driver swapMaster $faster
    sta::worst_slack -corner $corner -max
    set after [get_property [get_pins $pin] slew_max]
    set hold_after [vt_swap_worst_hold]
    if {$after >= $before || $hold_after < min($hold_before, $hold_margin)} {
      $driver swapMaster $master
      puts [format "vt swap slew: %s undone (%s: %.1f -> %.1f ps, hold %.1f -> %.1f ps)" [$driver getName] $pin $before $after \
        $hold_before $hold_after]
    } else {
      incr swapped
      puts [format "vt swap slew: %s %s -> %s (%s: %.1f -> %.1f ps)" [$driver getName] [$master getName] [$faster getName] \
        $pin $before $after]
    }
  }
  puts "vt swap slew: $swapped cells swapped, [llength $pins] pins over [expr {$limit_ps * (1.0 - $margin_percent / 100.0)}] ps"
  return $swapped
}

proc vt_swap_report_slew {corner} {
  tee -variable text -quiet [list report_check_types -max_slew -violators -scenes $corner -digits 1]
  return $text
}
