source [file join [file dirname [info script]] libraries.tcl]
read_db $build/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and Vt. SE is held by scan_en, and SI by scan_en too until the chains are stitched, so that no flop's own output reaches its scan input.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} continue
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $name"
  }
  set connections {}
  foreach term {D CLK QN} {
    dict set connections $term [[$inst findITerm $term] getNet]
  }
  set location [$inst getLocation]
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {term net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $scan_enable
  incr swapped
}
set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan: $swapped flops replaced, $left plain flops left"
if {$left > 0} {
  error "plain flops left without a scan twin"
}
global_connect

write_db $build/3_scan.odb
