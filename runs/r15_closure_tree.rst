r15: the redesigned tree through routing and the ECO repair
===========================================================

Run r15 took the flow of commit a751a9e (with the ECO changes of ca60cf0) through placement,
the clock tree, global and detailed routing, the extraction and the ECO stage's repair session,
in the development build ``build/ct_dev`` (RTL of the freeze commit, synthesized netlist byte for
byte r11's). Against the trials of r14 it adds the scan reorder, keeps the input port registers
on their early leaves, moves each SRAM clock pin up the tree, and makes each core scan chain
start and end at its pins. Its M6 and M7 straps still stood half a strap west of their feed
points (fixed afterwards in commit 2241e1a). The ECO's detailed route was stopped after two
minutes so that the one-piece run r17 could route without two routers in memory at once, so
r15 has no final database and no sign-off run.

Clock tree
----------

.. code-block:: text

   clock balance: 410 buffers on clk
   scan reorder: 16 chains, leaf crossings 21629 before, 4908 after
   sram clock pass 2: u_bank_a0.u_macro leads by 50.8 ps at SS
   ...
   after tree ss: setup WNS -162.4 ps TNS -27151.2 ps, hold WNS -70.0 ps TNS -11654.9 ps
   after tree ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -65.8 ps TNS -14688.2 ps
   [INFO RSZ-0046] Found 3114 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4597 hold buffers.
   repaired ss: setup WNS -0.0 ps TNS -0.0 ps, hold WNS 0.0 ps TNS 0.0 ps
   repaired ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS 0.0 ps TNS 0.0 ps

Against the plan's targets (section Clock tree), from ``clock_targets.tcl`` after the tree
(placement estimates) and after detailed routing (extracted):

.. list-table::
   :header-rows: 1

   * - Figure (``clk``)
     - Target
     - After the tree
     - Routed
     - r11 after the tree
   * - Insertion delay, mean at SS
     - <= 560 ps
     - 534.6 ps
     - 506.4 ps
     - 649.4 ps
   * - Spread, 1st to 99th percentile, SS / FF
     - <= 35 / 22 ps
     - 34.8 / 26.0 ps
     - 50.4 / 33.2 ps
     - 36.0 / 30.6 ps
   * - Clock gate lead at SS
     - <= 100 ps
     - 77 to 138 ps (mean 85)
     - 77 to 137 ps (mean 85)
     - 95 to 324 ps
   * - SRAM lead over its earliest input register at FF
     - >= 25 ps
     - 11.8 to 35.8 ps
     - 15.2 to 37.0 ps
     - -52.7 to +14.7 ps
   * - Clock-pin slew at TT, registers
     - <= 60 ps
     - 48.2 ps
     - 45.8 ps
     - 84.2 ps
   * - Hold buffers after the tree
     - <= 5,000
     - 4,597
     - (120 more in the ECO)
     - 18,546

Met: insertion delay, register clock-pin slew at TT and the hold buffer count. Missed: the
spread at FF (26.0 ps after the tree, 33.2 ps routed), the lead of the slowest gates (138 ps
against 100) and the SRAM lead at FF for six of the ten SRAMs (the SRAM moves were judged at
SS, 45 ps, which gave 12 to 36 ps at FF). The SRAM clock pins hang on trunk nets after the
moves, so their own slew is 96 to 124 ps (the sign-off clock-pin check counts register pins
only; Liberty's 320 ps limit holds). ``report_clock_skew`` gives -210 ps of hold skew at SS
routed: the worst pair is an SRAM clocked early on purpose against a register it feeds.

Routing
-------

Global route: no overflow on any layer, 1,693,610 um of wire; setup -29.6 ps at SS before its
repair and -2.8 ps after, hold 0 at SS and FF (r11: -32.2 ps setup, -57.0 and -63.0 ps hold).
Detailed route: 45,041 markers after the first iteration, 0 after the fifth guides-tiles
iteration, 20.5 minutes at 14 threads, 25.3 GB peak.

Extracted (the flow's own extraction, as the ECO stage reads it):

.. code-block:: text

   routed, extracted ss: setup WNS -13.0 ps TNS -175.9 ps, hold WNS 0.0 ps TNS 0.0 ps
   routed, extracted tt: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -0.8 ps TNS -0.8 ps
   routed, extracted ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -7.3 ps TNS -73.9 ps

ECO repair
----------

The TT session listed two clock drivers over 55 ps at TT (the leaf drivers of two SRAM clock
pins, 100.9 and 68.8 ps), which the ECO upsized from BUFx8 to BUFx12. Electrical repair added
38 buffers on 30 nets, setup repair swapped 18 cells' threshold, and hold repair at SS, TT and FF
with a 15 ps margin added 120 buffers:

.. code-block:: text

   hold repair ss: setup WNS -0.5 ps TNS -0.5 ps, hold WNS 0.0 ps TNS 0.0 ps
   hold repair tt: setup WNS 0.0 ps TNS 0.0 ps, hold WNS 0.0 ps TNS 0.0 ps
   hold repair ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS 0.0 ps TNS 0.0 ps
   legalizing 3895 new or changed cells, 167730 locked

These are estimates on the touched nets; the route that would have measured them was stopped.

Port registers
--------------

``check_floorplan.tcl`` on r15's placed database: every patch register within 2.1 um of its
pin (bound 56 um), every pixel register within 4.6 um (bound 92 um), the core scan chains'
end registers within 39.2 um (bound 88 um), and the pclk chain's 242.0 um (bound 834 um). The
check failed on r11's final database (25 failures in its first version, which gave every scan
port 88 um; ``patch_feed`` 368.6 um from its pin), and fails with ``CHECK_FAULT=port_register``,
which moves the ``patch_feed`` register to the die's centre (119.6 um).

What was not run
----------------

No fill, GDS, views, own checks of the final database or sign-off run on r15.
