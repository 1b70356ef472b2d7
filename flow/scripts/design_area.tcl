# Fillers are left out, as in sign-off's utilization.
proc design_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt_cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master isFiller] || [string match FILLER* [$master getName]]} {
      continue
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
      }
    }
  }
  return [dict create cells $cells slvt_cells $slvt_cells cell_area $cell_area tap_area $tap_area macro_area $macro_area]
}
