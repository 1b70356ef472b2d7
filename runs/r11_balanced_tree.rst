r11: balanced clock leaves, SRAM clock buffers and port buffers, routed and signed off in full
=============================================================================================

RTL of commit be67180 (unchanged since r08). Flow of commit 96fe5ee. Build folder
``build/r11``; eight threads to the clock tree, fourteen from global route on (the stage was
restarted for the thread count; no input changed). Changes against r09: see
``r10_clock_balance.rst`` and the flow commits c5aebd3 and 96fe5ee. Synthesis gives the same
cells and area as r10 (36,006.7 um2 with the macros in ``reports/synth_stat.txt``) with the
array registers renamed after mapping; a first attempt that renamed them before ABC changed
the mapping and placed at -202.1 ps, and was discarded.

Stage figures (``logs/5_place.log`` to ``logs/7_groute.log``):

.. code-block:: text

   placed ss: setup WNS -19.7 ps TNS -327.5 ps, hold WNS 0.0 ps TNS 0.0 ps
   clock balance: 4103 buffers on clk (leaves from 525.3 to 653.3 ps at the first pass, 635.7 to 672.8 at the last)
   after tree ss: setup WNS -175.2 ps TNS -50332.0 ps, hold WNS -85.2 ps TNS -94183.0 ps
   after tree ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -86.7 ps TNS -133363.2 ps
   [INFO RSZ-0032] Inserted 18546 hold buffers.
   repaired ss: setup WNS -201.7 ps TNS -358.3 ps, hold WNS -40.8 ps TNS -8938.6 ps
   repaired ff: setup WNS -118.0 ps TNS -118.0 ps, hold WNS -66.5 ps TNS -42990.4 ps
   global route ss: setup WNS -49.2 ps TNS -3380.3 ps, hold WNS -57.0 ps TNS -9390.8 ps
   repaired on global routes ss: setup WNS -32.2 ps TNS -40.2 ps, hold WNS -57.0 ps TNS -9523.2 ps
   repaired on global routes ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -63.0 ps TNS -41166.5 ps

Registers of ``clk`` after the tree (the tree database, SS): 31,881 of 32,140 clock pins between
625 and 700 ps, mean 649 ps, against 525 to 680 ps on r09. Global route: no overflow, 1,696,652
um of wire.

What is left after the tree, from its path reports:

- The SRAM clock pins: each now has its own BUFx12, but the net that drives it was chosen from
  the leaves near the SRAM, which after balancing all arrive late; the pin of ``u_bank_a1``
  comes at 696 ps at SS and 438 ps at FF, after the registers that write it, and its inputs
  miss their 50 ps hold by up to 66.5 ps at FF. The choice should take an earlier trunk net and
  count the wire to the pin as delay.
- The clock gates keep their early clock (508 to 531 ps at SS) while the registers that drive
  their enables were delayed to about 650 ps, so enable paths lose that difference.
- ``pin_feed`` of ``patch_input`` stands on the east side, 215 um from its west port, and its
  input path carries 288 ps of wire (setup -201.7 ps after the tree, -32.2 ps after repair on
  the global routes).
- Hold repair on the global routes reroutes after every buffer and was taken out (commit
  96fe5ee); hold is repaired only after the tree.

Detailed routing (fourteen threads, 07:33 to 07:56): router markers after each iteration
43,469, 7,239, 5,310, 240, 9 and 0; 1,823,197 vias; 19 minutes 38 seconds at a peak of
25.5 GB. Fill and the final database followed at 07:57, the GDS at 07:58, the hand-off views
(GDS, LEF, Liberty at SS and FF each in its own session, netlist, SPEF, SDC of both modes) by
08:08.

Own checks on the final database (``make own-checks BUILD=build/r11``):
``check_floorplan.tcl`` clean (utilization 48.41%, outline 241.056 x 362.880 um, 1.505:1,
16 chains of 32,213 scan flops, strap share 21.9% of the M6 and 16.9% of the M7 tracks, SLVT
1.12% of 179,107 cells); ``check_gds_layers.py``: no shape on V7, M8, V8 or M9. The scan shift
simulation first stopped with a Verilator internal error (V3Gate.cpp:968) on the SRAM model;
compiled with ``-fno-gate`` it passes: ``SCAN SHIFT PASS: 16 chains, 0 mismatches, 0 unknown``
(chains of 2,133 or 2,134 flops on ``clk`` and 216 on ``pclk``; compile 716 s, run 58 s).

RTL freeze figures (``freeze_outline.tcl``): scan netlist 24,029.7 um2 of standard cells,
routed 27,251.1 um2 without fill (13.4% growth), 50% outline 237.654 x 356.400 um.

The full sign-off run on this database is ``r11_signoff.rst``.
