set mode $::env(MODE)
set sdc $::env(SDC)
set_thread_count $::env(NUM_THREADS)

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# NETLIST AND LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
  foreach library [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(NETLIST)
link_design bm3d_ht

# CONSTRAINTS
# The session never sources /opt/signoff/sdc.tcl, and the SDC may source no file, so it must carry every number itself.
# Every warning or error while reading counts, so a name that matches nothing fails.
rename source tcl_source
proc source {args} {
  error "the SDC sources [lindex $args end]"
}
set sdc_log ""
if {[catch {tee -variable sdc_log -quiet [list read_sdc $sdc]} message]} {
  fail "$sdc: $message"
}
rename source {}
rename tcl_source source
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    fail "$sdc: $line"
  }
}
if {$failures > 0} {
  puts "check_sdc: $mode: $failures failures"
  exit 1
}
puts "check_sdc: $mode: [llength [all_clocks]] clocks, read without errors or warnings"

# CLOCK GATES IN SHIFT MODE
# OpenSTA passes no clock edge through a clock gate whose test enable (SE) is held at 1, so with scan_en held at its
# port every register behind a gate is untimed (39,929 endpoints in run r17's read-back); sign-off times them. Here the
# hold moves from the port to the SE pins of the scan flops: the gates' SE pins are then free, so the gates pass the
# clock, and every scan flop still selects its scan input. Logic that scan_en reaches besides them is timed at both
# values, which can only add paths.
if {$mode eq "shift"} {
  set flop_enables {}
  foreach cell [get_cells -filter "ref_name =~ SDF*"] {
    lappend flop_enables [get_pins [get_full_name $cell]/SE]
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $flop_enables
  puts "check_sdc: shift: scan_en held at 1 on [llength $flop_enables] scan flop SE pins instead of its port"
}

# PARASITICS
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/bm3d_ht_$corner.spef
}

# CONSTRAINED ENDPOINTS
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -multiple_clock -generated_clocks}
set unconstrained 0
foreach line [split $setup_log "\n"] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> count]} {
    set unconstrained $count
  }
}
puts "check_sdc: $mode: $unconstrained unconstrained endpoints"
puts [join [lrange [split [string trim $setup_log] "\n"] 0 10] "\n"]

# TIMING
foreach corner $corners {
  puts [format "check_sdc: %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $mode $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
# The worst paths of a corner where setup or hold is missed, so that a miss in the read-back can be traced
foreach corner $corners {
  foreach {delay check} {max setup min hold} {
    if {[sta::worst_slack -corner $corner -$delay] < 0} {
      puts "check_sdc: $mode $corner: worst $check paths"
      report_checks -path_delay $delay -corner $corner -group_path_count 3 -endpoint_path_count 1 -digits 1
    }
  }
}

# check_setup must report nothing, except in shift mode the two things that the move above frees: the clock gates' SE
# pins, unconstrained, and scan_en, without an input delay. Every other line fails, and so does a heading this does not
# know.
set allowed 0
set other 0
set heading ""
foreach line [split [string trim $setup_log] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> item]} {
    if {$mode eq "shift" && [string match "*unconstrained endpoint*" $heading] && [regexp {^(.*)/SE$} $item -> cell]
        && [string match ICG* [get_property [get_cells $cell] ref_name]]} {
      incr allowed
    } elseif {$mode eq "shift" && [string match "*missing set_input_delay*" $heading] && $item eq "scan_en"} {
      incr allowed
    } else {
      incr other
      if {$other <= 10} {
        puts "check_sdc: $mode: not allowed: $item ($heading)"
      }
    }
  } else {
    set heading $line
    if {![regexp {unconstrained endpoint|missing set_input_delay} $line] || $mode ne "shift"} {
      incr other
      puts "check_sdc: $mode: not allowed: $line"
    }
  }
}
puts "check_sdc: $mode: check_setup lines: $allowed allowed (clock gate SE pins and scan_en in shift mode), $other others"
if {$other > 0} {
  fail "check_setup reports $other items that are not allowed ($unconstrained unconstrained endpoints in all)"
}
if {$failures > 0} {
  puts "check_sdc: $mode: $failures failures"
  exit 1
}
puts "check_sdc: $mode: clean"
