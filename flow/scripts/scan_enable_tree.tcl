# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, some 32,000 pins. Buffered as one net by repair_design, it takes
# most of an hour, and every delay update redoes its port's load. Here it gets two levels of buffers by tile first:
# one buffer for the loads in each 12 um tile, and one for the first-level buffers in each 60 um tile.
proc buffer_by_tile {net_name tile cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set key [list [expr {int($x / ($tile * $dbu))}] [expr {int($y / ($tile * $dbu))}]]
    dict lappend groups $key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set index 0
  dict for {key names} $groups {
    lassign $key column row
    set pins {}
    foreach name $names {
      lappend pins [sta::find_pin $name]
    }
    set x [expr {($column + 0.5) * $tile}]
    set y [expr {($row + 0.5) * $tile}]
    insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $pins -location [list $x $y] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    incr index
  }
  return $index
}
set first [buffer_by_tile scan_en 12.0 BUFx4_ASAP7_75t_R scan_enable_leaf]
set second [buffer_by_tile scan_en 60.0 BUFx8_ASAP7_75t_R scan_enable_trunk]
puts "scan enable tree: $first leaf buffers, $second trunk buffers"
