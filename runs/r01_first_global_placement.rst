r01: first global placement of the full-size netlist
====================================================

Commit 9b55f50 RTL, flow as first written (timing-driven global placement, ripple-carry
adders from Yosys), build folder ``build/flow_real``.

What happened
-------------

Synthesis gave 156,102 cells with 26,166 flops and 89 clock gates, in 2 minutes. The die came
out at 238.464 x 358.560 um for 50% with a 20% growth allowance. Timing-driven global
placement took 40 minutes, 25 of them in the two ``repair_design`` rounds that it runs inside.

.. code-block:: text

   [INFO GPL-1014] Final placement area: 31001.09 (+2.46%)
   scan: 26166 flops in 16 chains, 216 on pclk
   global placement ss: setup WNS -567.1 ps TNS -270379.4 ps, hold WNS -7.7 ps TNS -624.5 ps
   global placement ff: setup WNS -204.2 ps TNS -204.2 ps, hold WNS -14.0 ps TNS -5431.6 ps

``repair_timing`` in the place stage had not finished its first pass after 30 minutes, and the
run was stopped.

Diagnosis
---------

The worst path runs from the inverse transform's buffer select through the transpose mux and a
constant multiply-add into ``row_odd_first`` (1,454 ps against 943). The adders in it are
ripple chains of MAJx2 cells, about 38 ps a bit. Worst slack by unit at placement:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack (ps)
   * - dct_inverse
     - -567
   * - dct_forward
     - -404
   * - estimate output
     - -314
   * - stack_threshold
     - -205
   * - band_output divider
     - -203
   * - distance_engine
     - -139

The FF setup miss was ``scan_out[14]`` in functional mode, a long wire from the chain's last
flop to the south edge.

Fixes that followed
-------------------

- Yosys maps adders to Han-Carlson prefix trees (``-extra-map +/choices/han-carlson.v``). On the
  unplaced netlist this took WNS from -490 to -431 ps at the same area.
- The transform, threshold, divider and distance stages get more pipeline registers (r02).
- Global placement runs without timing-driven mode, and repair moves to the place stage. The
  stage then takes 2 minutes.

Not checked in this run: clock tree, routing, hold repair, IR drop.
