r04: smaller netlist under the size bar
=======================================

RTL of commit 1f894a5: all four 8-point transforms use the full even-odd split, the transpose
buffers lose their per-flop enables under per-column clock gates, and each bank controller uses
two multipliers for its four lanes. Flow as in r03. Eight threads, build folder ``build/flow``,
28 minutes from synthesis to the placed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - Synthesized cells (without buffers and ties)
     - 171,224 (158,920)
     - 146,425 (136,707)
   * - Flops
     - 32,961
     - 31,396
   * - Die (um)
     - 249.264 x 375.840
     - 238.896 x 358.560
   * - Placed cells
     - 173,936
     - 148,381
   * - Utilization
     - 45.1%
     - 45.4%
   * - SS setup WNS / TNS
     - -131 ps / -131 ns
     - -154.5 ps / -9.9 ns
   * - FF setup, FF hold (ideal clocks)
     - 0, -14.2 ps
     - 0, -14.5 ps

.. code-block:: text

   global placement ss: setup WNS -833.4 ps TNS -720492.3 ps, hold WNS -7.7 ps TNS -991.4 ps
   after repair_design ss: setup WNS -732.7 ps TNS -650839.5 ps, hold WNS -7.7 ps TNS -989.7 ps
   placed ss: setup WNS -154.5 ps TNS -9932.3 ps, hold WNS -7.7 ps TNS -989.7 ps
   placed ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -14.5 ps TNS -6691.5 ps

The size bar now passes with 8.9% to spare, and TNS fell by a factor of 13. Violating endpoints
at SS by unit, from a fresh timing session:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst (ps)
   * - dct_forward
     - 97
     - -75
   * - bank controllers
     - 89
     - -75
   * - dct_inverse
     - 80
     - -80
   * - band_output
     - 50
     - -155
   * - patch_selector
     - 47
     - -45
   * - distance_engine
     - 49
     - -49

The worst path is new: retirement data from bank A2's ``stage3_bypass`` select through the
six-bank mux into ``band_output.capture_word``, across the east half of the die. It needs a
register on each bank's retirement output before the mux (one more cycle of retirement
latency, which the credit loop absorbs). The rest lie within 80 ps and are the next target for
repair with SLVT cells (1.6% used of 28% allowed).

Not run: clock tree, hold repair, routing, IR drop, the full sign-off.
