Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - SS WNS (ps)
     - SS TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Cell area (um2)
   * - r01
     - 9b55f50
     - global placement
     - -567
     - -270
     - -14.0 (FF, ideal clocks)
     - not routed
     - not run
     - 21,404 (synthesis)
   * - r02
     - d542f0b
     - placement
     - -144
     - -123
     - -13.7 (FF, ideal clocks)
     - not routed
     - not run
     - 27,175 (placed, without taps and macros)
   * - r03
     - d542f0b
     - placement (scan chains as columns)
     - -131
     - -131
     - -14.2 (FF, ideal clocks)
     - not routed
     - not run
     - 27,160 (placed, without taps and macros)
   * - r04
     - 1f894a5
     - placement
     - -154.5
     - -9.9
     - -14.5 (FF, ideal clocks)
     - not routed
     - not run
     - 23,828 (placed, without taps and macros)

Records: ``r01_first_global_placement.rst``, ``r02_placement.rst``, ``r03_scan_columns.rst``, ``r04_smaller_netlist.rst``. The placed picture of r04 is
``r04_placed.png``.
