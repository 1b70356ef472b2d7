# PARASITIC EXTRACTION of the routed database in memory
# extract_parasitics drops the router's patches, so a session writes its database before it calls this, or never.
proc extract_routed {spef} {
  # The technology LEF has no cut resistance; the kit's values are in its setRC.tcl, in kilo-ohms.
  set tech [ord::get_db_tech]
  set handle [open $::env(PLATFORM)/setRC.tcl]
  set cuts 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_layer_rc -via (V[0-9]) -resistance (\S+)} $line -> via kilo_ohms]} {
      set layer [$tech findLayer $via]
      if {$layer ne "NULL"} {
        $layer setResistance [expr {$kilo_ohms * 1000.0}]
        incr cuts
      }
    }
  }
  close $handle
  if {$cuts != 6} {
    error "expected the resistance of V1 to V6 in the kit's setRC.tcl, found $cuts"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
  write_spef $spef
}
