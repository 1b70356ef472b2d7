r09: corrected technology and floorplan, taken into detailed routing
====================================================================

RTL of commit be67180 (as r08). Flow of commit 26e51b3: the set-up script drops V9 and Pad with
M9, and each SRAM stands where its M4 pins lie on M4 tracks. Build folder ``build/r09``, eight
threads to global route, fourteen for detailed routing.

Stage times (end of each stage): floorplan 02:27, scan 02:27, global placement 02:29,
placement 02:38, clock tree 02:50, global route 02:56; detailed routing started at 03:02.

.. code-block:: text

   placed ss: setup WNS -21.5 ps, TNS -0.4 ns (reports/place.txt)
   after tree ss: setup WNS -191.4 ps TNS -40557.2 ps, hold WNS -148.9 ps TNS -137260.6 ps
   repaired ss: setup WNS -47.6 ps TNS -184.4 ps, hold WNS -126.8 ps TNS -35038.2 ps
   repaired ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -85.2 ps TNS -51524.2 ps
   repaired on global routes ss: setup WNS -38.8 ps TNS -114.5 ps, hold WNS -126.9 ps TNS -38341.5 ps
   repaired on global routes ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -101.7 ps TNS -59340.8 ps

Every SRAM now has its pins on M4 tracks (clock pins on tracks 977 to 7,550 of the 0.048 um
grid), and the floorplan check passes. Hold repair after the tree inserted 15,408 buffers.
Clock tree at SS: ``clk`` 413 to 680 ps (267 ps of skew), ``pclk`` 119 to 149 ps.

Global route: no overflow; usage M2 36.7%, M3 40.9%, M4 16.7%, M5 22.9%, M6 3.1%, M7 5.3%;
1,683,282 um of wire.

Areas (standard cells without taps, fill and macros): 24,030 um2 after scan replacement,
24,446 um2 placed, 26,346 um2 after the tree and hold repair, 26,357 um2 at global route, a
growth of 9.7% over the scan netlist. Utilization by sign-off's definition (cells, taps and
macros over the core of 87,188 um2): 47.4% at global route.

Detailed routing: pin access passed for every SRAM pin this time. The first iteration ended
with 43,873 violations, most of them end-of-line keep-out and spacing on M2 and M3; the router
then works them down over its later iterations.
