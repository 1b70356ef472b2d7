# FUNCTIONAL ECO ON THE RELEASED DATABASE
# Brings the patched RTL's changed cones (eco_cones.py) into the base's final database, removes the logic that they
# leave without loads, places the new cells near their pins with every start cell locked, adds the spare cell
# clusters, and gives the touched nets new global routes. eco_patch_route.tcl routes them in detail.
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
load_design $::env(BASE_DATABASE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
global_route -start_incremental

proc master_kind {master} {
  set name [$master getName]
  foreach {pattern kind} {FILLER* fill TAPCELL* tap TIE* tie SDFH* register DFF* register ICG* gate fakeram* macro} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return logic
}

# The database keeps the brackets of a netlist name escaped.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  $::block findInst [db_name $name]
}

proc inst_kind {inst} {
  master_kind [$inst getMaster]
}

# NETS OF THE PATCH
set new_nets [dict create]
set touched_nets [dict create]
set added_cells {}
set tie_count 0

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

proc new_cell {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name for $name"
  }
  if {[find_inst $name] ne "NULL"} {
    error "instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $master [db_name $name]]
  lappend ::added_cells $inst
  return $inst
}

# A reference of the patch as a net of the database: a new net, a cell's output, a port (behind its input buffer), or
# a constant from a tie cell of its own.
proc resolve {reference} {
  lassign $reference kind first second
  switch $kind {
    new {
      if {![dict exists $::new_nets $first]} {
        dict set ::new_nets $first [new_net $first]
      }
      return [dict get $::new_nets $first]
    }
    inst {
      set inst [find_inst $first]
      if {$inst eq "NULL"} {
        error "no instance $first in the database"
      }
      set iterm [$inst findITerm $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net "eco_[incr ::tie_count]_[string map {. _ [ _ ] _ $ _} $first]_$second"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm $first]
      if {$bterm eq "NULL"} {
        set bterm [$::block findBTerm [db_name $first]]
      }
      if {$bterm eq "NULL"} {
        error "no port $first in the database"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        foreach iterm [$buffer getITerms] {
          if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
          }
        }
      }
      return $net
    }
    const {
      set index [incr ::tie_count]
      set tie [new_cell [expr {$first eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}] eco_tie_$index]
      set net [new_net eco_tie_net_$index]
      [$tie findITerm [expr {$first eq "1" ? "H" : "L"}]] connect $net
      return $net
    }
  }
  error "unknown reference $reference"
}

# READ THE PATCH
set handle [open $::env(PATCH)]
set lines {}
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  lappend lines $line
}
close $handle

# New flip-flops are scan flops of ECO_FLOP_MASTER; cells come as synthesized. Run r28 took SDFHx3, of which the
# base has no instance, while the router's DRT-1231 stops looked tied to new SDFHx1 cells; its later trials stopped at
# the same pins with SDFHx3, so the size does not matter there, and SDFHx3 stays so that the build repeats r28's.
set registers {}
foreach line $lines {
  if {[lindex $line 0] eq "register"} {
    lassign $line - name master pins siblings
    if {$master ne "DFFHQNx1_ASAP7_75t_L"} {
      error "no scan flop for $master ($name)"
    }
    new_cell $::env(ECO_FLOP_MASTER) $name
    lappend registers [list $name $pins $siblings]
  } elseif {[lindex $line 0] eq "cell"} {
    lassign $line - name master
    new_cell $master $name
  }
}

# CONNECTIONS
set sinks_changed 0
set old_nets {}
foreach line $lines {
  switch [lindex $line 0] {
    cell {
      lassign $line - name master pins
      set inst [find_inst $name]
      foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [resolve $reference]
      }
    }
    register {
      lassign $line - name master pins
      set inst [find_inst $name]
      foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [resolve $reference]
      }
    }
    connect {
      lassign $line - name pin reference
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "no instance $name in the database"
      }
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        lappend old_nets $old
        touch $old
        $iterm disconnect
      }
      $iterm connect [resolve $reference]
      incr sinks_changed
    }
    remove {
      error "the patch removes register [lindex $line 1]: not supported"
    }
  }
}
puts "eco: [llength $added_cells] cells added, $sinks_changed sinks connected to new cones"

# DEAD LOGIC
# Logic and buffers whose outputs drive nothing any more, from the sinks' old nets back, and the nets left empty.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      return 1
    }
  }
  return 0
}

set removed_cells {}
set removed_nets 0
# Nets go by name, since a handle of a destroyed net must not be used again.
set candidates {}
foreach net $old_nets {
  lappend candidates [$net getName]
}
while {[llength $candidates] > 0} {
  set net [$block findNet [lindex $candidates end]]
  set candidates [lrange $candidates 0 end-1]
  if {$net eq "NULL" || [has_loads $net]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[inst_kind $inst] ni {logic tie} || [$inst isDoNotTouch]} continue
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
        set dead 0
      }
    }
    if {!$dead} continue
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
      $iterm disconnect
      touch $other
      lappend candidates [$other getName]
    }
    lappend removed_cells "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "eco: [llength $removed_cells] cells without loads removed, $removed_nets nets removed"
set handle [open $reports/eco_removed_cells.txt w]
puts $handle [join $removed_cells "\n"]
close $handle

# PLACEMENT TARGETS
# Each new cell goes to the mean of the cells that it connects to, the new ones taken at their own targets after
# the first pass.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set target [dict create]
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $target [$neighbour getName]]} {
          lassign [dict get $target [$neighbour getName]] x y
        } elseif {[$neighbour getPlacementStatus] ne "NONE" && [lsearch -exact $added_cells $neighbour] < 0} {
          lassign [center $neighbour] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set target [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added_cells {
  if {![dict exists $target [$inst getName]]} {
    error "no placement target for [$inst getName]"
  }
}

# FILL
# Fill is taken out here and placed again by the finish. The placer names a filler by its site, so the fillers of rows
# that the ECO leaves alone come back with the same names, masters and places.
remove_fillers
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# LEGALIZATION
# Every cell of the base is locked, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added_cells {
  lassign [dict get $target [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - $row_height / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# NEW FLIP-FLOPS ON THE TREE AND THE CHAINS
# A new flop takes the clock leaf and scan enable of the nearest register of its clock, and enters that register's
# chain just ahead of it.
foreach register $registers {
  lassign $register name pins siblings
  set inst [find_inst $name]
  lassign [center $inst] x y
  set nearest ""
  set best 0
  foreach sibling $siblings {
    set other [find_inst $sibling]
    if {$other eq "NULL"} continue
    lassign [center $other] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $other
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no register of the clock of $name in the database"
  }
  set clock [[$nearest findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  touch $clock
  set enable [[$nearest findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  touch $enable
  set chain_input [$nearest findITerm SI]
  set chain_net [$chain_input getNet]
  $chain_input disconnect
  [$inst findITerm SI] connect $chain_net
  touch $chain_net
  set output [[$inst findITerm QN] getNet]
  $chain_input connect $output
  touch $output
  puts [format "eco: %s on the clock leaf %s and the chain ahead of %s, %.1f um away" $name [$clock getName] \
    [$nearest getName] [expr {double($best) / $dbu}]]
}

# SPARE CELLS
# An ECO on a database that has the clusters already keeps them and adds none.
source [file join [file dirname [info script]] spare_cells.tcl]
set spare_clusters [dict size [spare_cells::clusters]]
if {$spare_clusters == 0} {
  set spare_result [spare_cells::place_clusters [split $::env(SPARE_MASTERS)] $::env(SPARE_PITCH) $::env(SPARE_LIMIT)]
  puts "eco: spare cells $spare_result"
} else {
  puts "eco: spare cells kept, $spare_clusters clusters"
}

check_placement -verbose
global_connect

# GLOBAL ROUTES
# The touched nets get new global routes, and their detailed wires are destroyed so that the detailed router routes
# them from those routes; other nets keep their wires.
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
set destroyed 0
set handle [open $reports/eco_touched_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  puts $handle "$name [$net getSigType]"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
close $handle
puts "eco: [dict size $touched_nets] nets touched, $destroyed of them had wires"

write_db $::env(OUTPUT)
