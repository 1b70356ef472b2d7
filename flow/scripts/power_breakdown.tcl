# INPUTS
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [list $::env(DATABASE) $::env(ACTIVITY) $::env(SDC_FUNC) $spef] {
  if {$file ne "" && ![file isfile $file]} {
    error "missing input file $file"
  }
}

# Only the activity file's settings are taken, and they are applied below by name.
namespace eval ::so {}
set handle [open $::env(ACTIVITY)]
while {[gets $handle line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $handle
if {![array exists ::so::activity]} {
  error "no activity in $::env(ACTIVITY)"
}

# DESIGN
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(DATABASE)
set_kit_rc
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  # Names in the SPEF use its own divider
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
} else {
  estimate_parasitics -placement
}
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set voltage [[[lindex [get_libs *] 0] default_operating_conditions] voltage]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
if {![llength $clock_ports]} {
  error "no clock in $::env(SDC_FUNC)"
}

# ACTIVITY BY NAME
# The file joins hierarchy and pin with dots and drops escapes, so each name here is mapped the same way.
proc activity_name {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

proc density {name} {
  return [lindex [get_property [get_pins $name] activity] 0]
}

proc add {sums values} {
  return [lmap sum $sums value $values {expr {$sum + $value}}]
}

# Power of an instance in mW: internal, switching, leakage and total
proc instance_power {name} {
  return [lmap value [sta::instance_power [sta::find_instance $name] $::scene] {expr {$value * 1e3}}]
}

# set_power_activity takes density per time unit of the commands (ps), the file gives it per second.
set unit [sta::time_ui_sta 1.0]
set pins [get_pins -hierarchical *]
foreach pin $pins {
  set name [activity_name $pin]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) rate duty
    set_power_activity -pins $pin -density [expr {$rate * $unit}] -duty $duty
    set found($name) 1
  }
}
# Clock ports keep their SDC clock's activity, and outputs take their driver's.
foreach port [concat [all_inputs] [all_outputs]] {
  set name [activity_name $port]
  if {![info exists ::so::activity($name)]} continue
  set found($name) 1
  if {[get_property $port direction] eq "input" && [get_full_name $port] ni $clock_ports} {
    lassign $::so::activity($name) rate duty
    set_power_activity -input_ports $port -density [expr {$rate * $unit}] -duty $duty
  }
}
if {![array exists found]} {
  error "no pin of the design is named in $::env(ACTIVITY)"
}

# The activity that power is computed with, by its origin
set origins {}
foreach pin $pins {
  if {[$pin net] eq "NULL" || [$pin is_pwr_gnd]} continue
  set origin [lindex [get_property $pin activity] 2]
  if {$origin ne "user" && [info exists found([activity_name $pin])]} {
    append origin " (named in the file)"
  }
  dict incr origins $origin
}

# CLOCK NETWORK
# From the clock ports through buffers, inverters and the clock pins of clock gates. Each cell keeps the nearest gate
# above it ("" in the trunk), and each gate counts the registers that it clocks through buffers alone.
set queue {}
foreach name $clock_ports {
  lappend queue [list [[$block findBTerm $name] getNet] ""]
}
set gates {}
set sink_nets {}
set registers {"" 0}
for {set index 0} {$index < [llength $queue]} {incr index} {
  lassign [lindex $queue $index] net gate
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* $cell])} {
      dict set sink_nets [$net getName] $net
      if {![$master isBlock]} {
        dict incr registers $gate
      }
    } elseif {[string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
      set clock_cell($name) $gate
      lappend gates $name
      dict set registers $name 0
      set below($name) 0.0
      lappend queue [list [[$inst findITerm GCLK] getNet] $name]
    } elseif {[regexp {^(BUF|INV|CKINV)} $cell]} {
      set clock_cell($name) $gate
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] < 2} {
        set dummy($name) 1
      } else {
        lappend queue [list $output $gate]
      }
    }
  }
}
if {![dict size $sink_nets]} {
  error "no register reached from the clock ports $clock_ports"
}

# POWER BY GROUP
set groups {
  trunk "clock trunk buffers" below "buffers below clock gates" gate "clock gates" balance "balance buffers"
  dummy "dummy loads" register "registers" hold "hold buffers" other "other combinational" sram "SRAMs"
}
dict for {group title} $groups {
  set power($group) {0 0.0 0.0 0.0 0.0}
}
# Array power per macro in mW, which the SRAM models leave out (specification, section Targets)
set macro_power {fakeram_256x128 3.0 fakeram7_64x256 2.0}
set array_power 0.0
set output_power 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[$master isBlock]} {
    set group sram
    set array_power [expr {$array_power + [dict get $macro_power [$master getName]]}]
  } elseif {[string match ICG* [$master getName]]} {
    set group gate
  } elseif {[info exists clock_cell($name)] && [string match clock_balance_* $name]} {
    set group balance
  } elseif {[info exists dummy($name)]} {
    set group dummy
  } elseif {[info exists clock_cell($name)]} {
    set group [expr {$clock_cell($name) eq "" ? "trunk" : "below"}]
  } elseif {[$master isSequential]} {
    set group register
  } elseif {[string match hold* $name]} {
    set group hold
  } else {
    set group other
  }
  set values [instance_power $name]
  set power($group) [add $power($group) [concat 1 $values]]
  # Clock power below a gate: the gate and the buffers under it
  if {[info exists clock_cell($name)]} {
    set owner [expr {$group eq "gate" ? $name : $clock_cell($name)}]
    if {$owner ne ""} {
      set below($owner) [expr {$below($owner) + [lindex $values 3]}]
    }
  }

  # The SRAM models time their outputs from the clock edge, and OpenSTA's activity search never crosses such an arc,
  # so it leaves the outputs and their loads without activity. The switching power of those nets is added here from
  # the file's density and the net's capacitance.
  if {$group eq "sram"} {
    foreach pin [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"] {
      set key [activity_name $pin]
      if {[$pin net] eq "NULL" || ![info exists ::so::activity($key)]} continue
      if {[lindex [get_property $pin activity] 2] eq "user"} continue
      set energy [expr {0.5e3 * $voltage ** 2 * [lindex $::so::activity($key) 0]}]
      set output_power [expr {$output_power + $energy * [[$pin net] capacitance $scene max]}]
    }
  }
}
set power(sram) [add $power(sram) [list 0 0 $output_power 0 $output_power]]

# REGISTER AND SRAM CLOCK NETS
# Switching power of each net from its capacitance and its driver's activity (P = C V^2 density / 2), against the
# driver's own figure
set wire_power 0.0
set pin_power 0.0
set driver_power 0.0
dict for {name net} $sink_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set energy [expr {0.5e3 * $voltage ** 2 * [density [[$driver getInst] getName]/[[$driver getMTerm] getName]]}]
  set wire_power [expr {$wire_power + $energy * [[sta::find_net $name] wire_capacitance $scene max]}]
  set pin_power [expr {$pin_power + $energy * [[sta::find_net $name] pin_capacitance $scene max]}]
  set driver_power [expr {$driver_power + [lindex [instance_power [[$driver getInst] getName]] 1]}]
}

# REPORT
set report [open $::env(OUTPUT) w]
proc out {line} {
  puts $::report $line
  puts $line
}

set names [array size ::so::activity]
out "Power at TT: [file tail $::env(DATABASE)], parasitics [expr {$spef eq "" ? "from placement" : [file tail $spef]}]"
out "Activity file: $names names, [array size found] found in the design, [expr {$names - [array size found]}] not found"
out "Connected pins by activity origin: [join [lmap {origin count} $origins {string cat "$origin $count"}] {, }]"
out "Clock network from [join $clock_ports {, }]: [array size clock_cell] buffers, inverters and gates,\
  [dict size $sink_nets] register and SRAM clock nets, [array size dummy] dummy loads\
  ([llength [array names dummy clkload*]] named clkload)"
out ""
set row "%-46s %7s %9.3f %9.3f %9.3f %9.3f"
set note "  %-44s %17s %9.3f"
out [format "%-46s %7s %9s %9s %9s %9s" group count internal switching leakage "total mW"]
set totals {0 0.0 0.0 0.0 0.0}
dict for {group title} $groups {
  out [format $row $title {*}$power($group)]
  set totals [add $totals $power($group)]
  if {$group eq "dummy"} {
    set clock_totals $totals
    out [format $note "of which register and SRAM clock nets, wire" "" $wire_power]
    out [format $note "of which register and SRAM clock nets, pins" "" $pin_power]
  }
}
out [format $note "of which SRAM output nets" "" $output_power]
set total [expr {[lindex $totals 4] + $array_power}]
out [format "%-46s %47.3f" "SRAM array power (specification figure)" $array_power]
out [format "%-46s %37.3f" "leakage total" [lindex $totals 3]]
out [format $row total {*}[lrange $totals 0 3] $total]
out [format $row "clock network (first five groups)" {*}$clock_totals]
out ""
set split [expr {$wire_power + $pin_power}]
out [format "Register and SRAM clock nets: %.3f mW from capacitance, %.3f mW from their drivers (%+.2f%%)" $split \
  $driver_power [expr {100.0 * ($split - $driver_power) / $driver_power}]]
if {[info exists ::env(SIGNOFF_POWER)] && $::env(SIGNOFF_POWER) ne ""} {
  set signoff $::env(SIGNOFF_POWER)
  out [format "Sign-off total %.2f mW, difference %+.2f mW (%+.2f%%)" $signoff [expr {$total - $signoff}] \
    [expr {100.0 * ($total - $signoff) / $signoff}]]
}

# CLOCK GATE ENABLE RATES
# Toggle density at a gate's output against its clock pin, gate by gate and summed by the gate that each copy was
# made from
set table [open [file rootname $::env(OUTPUT)]_gates.tsv w]
puts $table "gate\tregisters\tenable_rate"
set bins {0 0.01 0.05 0.20 0.50 0.80}
set bin_gates {0 0 0 0 0 0}
set bin_registers {0 0 0 0 0 0}
set originals {}
foreach name $gates {
  set rate [expr {[density $name/GCLK] / [density $name/CLK]}]
  set count [dict get $registers $name]
  set plain [string map {\\ {}} $name]
  puts $table [format "%s\t%d\t%.4f" $plain $count $rate]
  set bin [lsearch -bisect -real $bins $rate]
  lset bin_gates $bin [expr {[lindex $bin_gates $bin] + 1}]
  lset bin_registers $bin [expr {[lindex $bin_registers $bin] + $count}]
  set original [regsub {_copy_[0-9]+$} $plain {}]
  if {![dict exists $originals $original]} {
    dict set originals $original {0 0 0.0 0.0}
  }
  dict set originals $original [add [dict get $originals $original] [list 1 $count $rate $below($name)]]
}
close $table

out ""
out [format "%-10s %7s %10s" "enable" gates registers]
foreach low $bins high {1 5 20 50 80 100} gate_count $bin_gates register_count $bin_registers {
  out [format "%-10s %7d %10d" "[expr {round($low * 100)}]-$high%" $gate_count $register_count]
}
out [format "%-10s %7s %10d" "no gate" "" [dict get $registers ""]]
out ""
out "[llength $gates] clock gates from [dict size $originals] original gates, the 15 with the most registers:"
out [format "%-56s %6s %9s %7s %9s" "original gate" copies registers enable "clock mW"]
set ranked [lsort -integer -decreasing -index {1 1} [lmap {name values} $originals {list $name $values}]]
foreach entry [lrange $ranked 0 14] {
  lassign $entry name values
  lassign $values copies count rates clock_power
  out [format "%-56s %6d %9d %6.1f%% %9.3f" $name $copies $count [expr {100.0 * $rates / $copies}] $clock_power]
}
close $report
