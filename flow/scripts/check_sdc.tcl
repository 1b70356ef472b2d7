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

# In shift mode OpenSTA passes no edge through a clock gate whose test enable is held at 1, so the registers behind the
# gates are untimed here and only the functional mode is held to check_setup. Sign-off times both modes.
if {$mode eq "func" && [string trim $setup_log] ne ""} {
  fail "check_setup reports $unconstrained unconstrained endpoints and [llength [split [string trim $setup_log] "\n"]] lines in all"
}
if {$failures > 0} {
  puts "check_sdc: $mode: $failures failures"
  exit 1
}
puts "check_sdc: $mode: clean"
