source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(DATABASE)
apply_dont_use
set_kit_rc

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(MODE)
set sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]

# CONSTRAINTS
# Every warning or error while reading the SDC counts, so a name that matches nothing fails.
if {[catch {tee -variable sdc_log -quiet [list read_sdc $sdc]} message]} {
  fail "$sdc: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    fail "$sdc: $line"
  }
}

# CONSTRAINED ENDPOINTS
# In shift mode OpenSTA passes no edge through a clock gate whose test enable is held at 1, so only the functional mode is held to this.
if {$mode eq "func"} {
  estimate_parasitics -placement
  tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -loops -multiple_clock -generated_clocks}
  foreach line [split $setup_log "\n"] {
    if {[string trim $line] ne ""} {
      fail "check_setup: $line"
    }
  }
}

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, expected 10"
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "[$inst getName] lies outside the die"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= [$inst getName]} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Cells are not yet legal after global placement, so the grid is checked on its own and each supply pin by its net.
set unconnected 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "[$inst getName]/[[$term getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "$unconnected supply pins are not connected in all"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    fail "check_power_grid $net_name: $message"
  }
}

if {$failures > 0} {
  puts "check_flow: $mode: $failures failures"
  exit 1
}
puts "check_flow: $mode: clean"
