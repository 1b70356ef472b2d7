# CLOCK GATE CLONES
# Each clock gate is split into copies that drive at most clone_loads registers within one placed cluster, so that the
# gates sit at the bottom of the tree, each beside its registers. One gate for a whole stage (up to 4,096 registers)
# became the root of a deep subtree, arrived 120 ps before its registers and forced balance buffers on every free
# branch (runs r10 and r11). Copies share the enable and test enable nets, which repair_design then buffers.
namespace eval clone_clock_gates {
  variable clone_loads 16
  variable master ICGx2_ASAP7_75t_R
}

# Recursive bisection on the longer side of the loads' bounding box
proc clone_clock_gates::split {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  # Halves of whole clusters, so that no cluster ends up much smaller than the limit
  set clusters [expr {int(ceil(double([llength $loads]) / $limit))}]
  set cut [expr {int(round(double($clusters / 2) / $clusters * [llength $loads]))}]
  return [concat [split [lrange $sorted 0 [expr {$cut - 1}]] $limit] [split [lrange $sorted $cut end] $limit]]
}

# The centre of a cluster of loads, in database units
proc clone_clock_gates::centre {cluster} {
  set sum_x 0
  set sum_y 0
  foreach load $cluster {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  return [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
}

# A copy of the gate at the centre of the cluster, on the gate's inputs, that takes over the cluster's loads
proc clone_clock_gates::copy {gate master name cluster} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block $master $name]
  $copy setLocation {*}[centre $cluster]
  $copy setPlacementStatus PLACED
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "${name}_gclk"]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  foreach load $cluster {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  return $copy
}

proc clone_clock_gates::run {} {
  variable clone_loads
  variable master
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster $master]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
    $gate swapMaster $gate_master
    set clusters [split $loads $clone_loads]
    set index 0
    foreach cluster $clusters {
      if {$index == 0} {
        $gate setLocation {*}[centre $cluster]
        incr index
        continue
      }
      copy $gate $gate_master "[$gate getName]_copy_$index" $cluster
      incr index
      incr copies
    }
  }
  puts "clock gate clones: [llength $gates] gates, $copies copies, at most $clone_loads registers each"
  return $copies
}
