r16: hand-off views from r11's final database
=============================================

We wrote the hand-off views of ``bm3d_ht`` from run r11's final database (RTL be67180), with the
views stage that now writes Liberty at SS, TT and FF, SPEF per corner, an SDC per mode that
stands alone, the LEF abstract and the strap share, and checks them. r11's ``7_final.odb``,
``7_final.def``, ``7_final.v``, ``7_final.gds``, ``tech.lef`` and unpacked libraries were copied
into a build folder of their own (``build/views_dev``), and from the repository's root::

   make BUILD=build/views_dev ROUTE_THREADS=6 NUM_THREADS=6 \
     -o build/views_dev/7_final.odb -o build/views_dev/7_final.gds views check-abstract

``-o`` keeps make from rebuilding the final database, since the chain now holds the ECO stage,
whose database r11 does not have. The sessions ran at 6 threads beside another flow at 8.

Times
-----

From a clean ``views`` folder, by the outputs' times: ``views`` took 19.2 minutes (``/usr/bin/time
-v``), ``check-abstract`` 0.4 after it. The views were written twice, before and after the
Liberty and SDC sessions were changed to load their corners through ``libraries.tcl``, and the
Liberty, SDC, LEF, netlist and strap share files came out byte for byte the same.

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - GDS check and copy, LEF abstract
     - 0.5
   * - extraction, one SPEF written for SS, TT and FF
     - 1.1
   * - Liberty at SS, TT and FF, one session each
     - 1.7, 1.6, 1.8
   * - netlist
     - 0.1
   * - SDC of ``func`` and of ``shift``, three corners each
     - 4.2, 3.2
   * - strap share, LEF check
     - 0.2
   * - SDC read back, ``func`` and ``shift``
     - 2.5, 2.3
   * - abstract placed and routed to in a test floorplan
     - 0.4

The largest session (an SDC view, three corners with their SPEF) held 6.9 GB resident.

Read back
---------

``check_sdc.tcl`` reads each hand-off SDC with the hand-off netlist and SPEF and the kit's
libraries at SS, TT and FF, in a session that never sources ``/opt/signoff/sdc.tcl`` and refuses
any ``source`` in the SDC. In ``func`` it gives sign-off's slack on r11:

.. code-block:: text

   check_sdc: func: 2 clocks, read without errors or warnings
   check_sdc: func: 0 unconstrained endpoints
   check_sdc: func ss: setup WNS -75.6 ps TNS -400.6 ps, hold WNS -59.6 ps TNS -6440.1 ps
   check_sdc: func tt: setup WNS 57.0 ps TNS 0.0 ps, hold WNS -57.7 ps TNS -15481.8 ps
   check_sdc: func ff: setup WNS 77.7 ps TNS 0.0 ps, hold WNS -54.2 ps TNS -32464.2 ps
   check_sdc: func: clean

.. list-table::
   :header-rows: 1

   * - ``func``
     - Sign-off on r11
     - Hand-off SDC, r16
   * - setup SS
     - -75.6 ps, -0.401 ns in all
     - -75.6 ps, -0.401 ns
   * - setup TT, FF
     - 56.4, 77.1 ps
     - 57.0, 77.7 ps
   * - hold SS, TT, FF
     - -59.6, -57.7, -54.2 ps
     - -59.6, -57.7, -54.2 ps
   * - hold in all, SS, TT, FF
     - -6.50, -15.56, -32.57 ns
     - -6.44, -15.48, -32.46 ns

Sign-off chooses the reference register in each corner's session, and the hand-off SDC holds one
register for all three corners, which accounts for the small differences.

In ``shift`` the first run of the views stage failed here:

.. code-block:: text

   check_sdc: shift: 39929 unconstrained endpoints
   check_sdc: shift ss: setup WNS 649.8 ps TNS 0.0 ps, hold WNS -15.7 ps TNS -377.0 ps
   FAIL: 39929 unconstrained endpoints

These are the registers behind clock gates. With ``scan_en`` held at 1, OpenSTA passes no edge
through a gate whose test enable is held, so they are untimed in any OpenSTA session, as the
flow's own CI check already notes. We now hold only ``func`` to ``check_setup`` and report the
count in ``shift``. Setup in ``shift`` equals sign-off's (649.8, 738.3 and 787.3 ps), hold does
not, because sign-off times those registers (-59.6 ps at SS). For the same reason the ``shift``
SDC's mean arrival of ``clk`` at SS is 570.8 ps, taken over the ungated registers, against
578.1 ps in ``func``.

The mean arrivals that the SDC comments give (``clk`` 578.1, 437.7 and 357.8 ps, ``pclk`` 110.0,
80.0 and 63.9 ps at SS, TT and FF) equal sign-off's ``clock_arrival`` figures on r11.

Abstract
--------

``check_lef.py`` on the abstract:

.. code-block:: text

   size: 241.056 x 362.880 um, equal to the die
   pins: 187 west, 128 east, 34 south, 2 north
   VDD: 87 shapes on M7, 54 of 54 feed points on them, 114 strap ends on the edges
   VDD: feed points +0.272 to +0.272 um east of their strap's centre
   VSS: 87 shapes on M7, 54 of 54 feed points on them, 112 strap ends on the edges
   VSS: feed points +0.240 to +0.240 um east of their strap's centre
   obstructions: LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, M6, M7
   check_lef: build/views_dev/views/bm3d_ht.lef clean

The plan's pin table gives 129 pins on the east edge. The interface document's ports count 128
there (pixel bus 45, APB with ``pclk`` and ``presetn`` 83), as the layout has, so the check
expects 128.

Every M7 strap lies half its width west of where ``pdn.tcl`` means it to be: the script sets
each strap's offset to its centre less half the width, and pdngen places the strap's centre at
the offset, so VDD straps run from ``x = 9.456 + 8k`` to ``10.000 + 8k`` um and each VDD feed
point lies on a strap's east edge. The M6 straps are shifted the same way. The points still lie
on their straps, so the check passes, but the strap centres are off the M7 tracks that the
script aims at. This is for the closure run's grid to settle.

``place_abstract.tcl`` (``make check-abstract``) read the tech LEF, the kit's cells, the abstract
and the TT Liberty view in a fresh session, built a top with the block, one port for each
signal pin and a ``BUFx4`` on ``clk``, placed the block at (8.64, 8.64) um in a 258.336 x
380.160 um die, and routed:

.. code-block:: text

   abstract: bm3d_ht, 241.056 x 362.880 um, 353 pins
   placement: u_block R0 at (8.640, 8.640) to (249.696, 371.520) um, FIRM
   supply: u_block/VDD on VDD, 201 pin shapes
   supply: u_block/VSS on VSS, 199 pin shapes
   routing: 354 nets, 0 without wire, 0 router markers
   place_abstract: clean

The router found access points on all 351 signal pins (``macroNoAp = 0``) through the
obstructions, and its markers went from 80 (cut spacing on V3 and V4) to 0 in four iterations.

Strap share
-----------

.. code-block:: text

   strap share M6: 21.9% of 5670 tracks (pitch 0.064 um), VDD 57 straps (57.0 die lengths) on 627 tracks, 11.1%; VSS 56 straps (56.0 die lengths) on 616 tracks, 10.9%
   strap share M7: 16.9% of 3767 tracks (pitch 0.064 um), VDD 29 straps (29.0 die lengths) on 319 tracks, 8.5%; VSS 29 straps (29.0 die lengths) on 319 tracks, 8.5%

These equal ``check_floorplan.tcl``'s figures on r11, which use the same rule.

Port drivers in the Liberty views
---------------------------------

We wrote the SS view once more with the SDC's ``set_driving_cell`` kept (a scratch copy of
``views.tcl``), and compared it with the hand-off view:

.. list-table::
   :header-rows: 1

   * - Arcs at SS
     - Drivers kept minus hand-off view
   * - clock-to-output, 87 outputs
     - +10.1 to +21.0 ps (+21.0 on ``clk``, +10.1 on ``pclk``)
   * - hold, 228 inputs
     - +2.5 to +16.2 ps
   * - setup, 230 inputs
     - -15.0 to +0.3 ps

Checks seen failing
-------------------

``check_lef.py`` on a copy of the abstract with the size cut to 240.192 um, ``patch_data[0]``
moved 1 um into the block and an obstruction added on M8:

.. code-block:: text

   FAIL: size 240.192 x 362.880 um, the die is 241.056 x 362.880 um
   FAIL: pin patch_data[0] at (1.0, 49.728, 1.4, 49.76) does not touch the west edge
   FAIL: layer M8 is above M7 or not in the technology
   check_lef: 3 failures
   exit 1

``check_sdc.tcl`` on the project's own functional SDC, which sources the sign-off installation,
and on a copy of the hand-off SDC with one reference pin renamed:

.. code-block:: text

   FAIL: constraints/bm3d_ht_func.sdc: Error: bm3d_ht_func.sdc, 24 the SDC sources /opt/signoff/sdc.tcl
   check_sdc: func: 1 failures

   FAIL: build/views_dev/scratch/bad_pin.sdc: [WARNING STA-0363] pin 'saturated_copy[99]$_SDFFE_PN0P_/CLK' not found.
   FAIL: build/views_dev/scratch/bad_pin.sdc: [ERROR STA-0130] pin  not found.
   check_sdc: func: 3 failures

Not checked
-----------

- The Liberty views against flat timing of the block in a chip, and the views of ``shift``
  (none are written).
- Registers behind clock gates in ``shift`` (left to sign-off, see above).
- The test floorplan's supplies were joined by name only, with no chip grid down to the feed
  points, and it ran at TT only.
- The GDS view is r11's GDS, checked for layers above M7 only.
