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

Detailed routing (fourteen threads) finished in 25 minutes at a peak of 25 GB: router markers
after each iteration 43,873, 7,150, 5,205, 221, 10 and 0. 1,372,233 um of wire and 1,773,787
vias. Fill and the final database followed at 03:34; the GDS streamed from it has no shape on
V7, M8, V8 or M9 (``check_gds_layers.py``).

Own checks on the final database: ``check_floorplan.tcl`` clean (utilization 47.38%, outline
241.056 x 362.880 um, 1.505:1, 16 chains of 32,213 scan flops, strap share 21.9% of the M6 and
16.9% of the M7 tracks, SLVT 1.25% of 170,883 cells); scan shift simulation on the final netlist
``SCAN SHIFT PASS: 16 chains, 0 mismatches, 0 unknown`` (chains of 2,133 or 2,134 flops on
``clk`` and 216 on ``pclk``; Verilator compile 210 s).

The first version of the floorplan check's chain trace followed at most one buffer between
stages and reported 14, then 11 chains; hold repair strings up to tens of buffers between two
stages, and the trace now follows buffers up to 40 deep to the next scan input.

Sign-off was run in groups with ``--only``, each with its own folder under ``build/so``, not as
one full run; their results stand in ``signoff/pending`` and the README.

First sign-off figures on the routed database (groups run with ``--only`` under ``build/so``):
placement, antenna (the kit has no antenna rules), equiv (compared with scan held off), lvs
(SRAMs as black boxes), size and power pass. Timing, func mode with extracted parasitics: hold
-70.1 ps at FF and -84.9 ps at TT; max slew 2.04 ns at the inputs of the scan enable trunk
buffers against 0.32 ns. The SS corner, drc, routing, grid, ir, rtl and gatesim had not
reported when this record was written.
