Run r29: make signoff in release mode from a clean clone, release 1.2
=====================================================================

``make signoff SIGNOFF_MODE=--release`` from a clean clone beside the project folder
(``/work/r29``, so that sign-off's ``lock`` is judged, with ``build`` a link to
``/var/cache/bm3d_ht/onepiece10/build``), under ``/usr/bin/time -v``, with nothing else running
but text edits and short checks of a few seconds (``eco_frozen.py`` on the stopped build, digest
comparisons). It ran in two invocations in the same clone and build folder, so it is not the
one-piece run that the release asks for (section Not run):

- The first, of commit 6b04a95, started at 14:16:08 UTC on 2026-12-27. It built release 1.1's
  base, compared it with r27's digests and built the ECO to its final database, and then stopped
  after 2 h 8 min (26.0 GB resident at most) in ``make eco-frozen``. ``eco_frozen.py`` read
  ``eco_added_cells.txt``, which no committed stage writes. Run r28's folder held the file from an
  earlier trial of ``eco_patch.tcl``, so r28 did not show the fault.
- Commit c10a434 changes only ``eco_frozen.py`` and its make rule: the new flops are found by
  comparing the two final DEFs. On r29's build the list it writes equals the committed
  ``signoff/bm3d_ht_eco_frozen.toml`` byte for byte. The clone was moved to c10a434 (``git pull``)
  and the second invocation started at 16:37:22. Every stage stamp of the base and the ECO
  matched, so it rebuilt no database. It wrote the frozen list, the ECO's clock figures, the GDS
  and the views, ran sign-off in release mode and the own checks. It ended at 18:05:28 with status 0 after 1 h 28
  min, 24.5 GB resident at most.

Commit 6b04a95 runs sign-off in the background, with the views and the own checks of layout and
netlist beside it, and the power breakdown and the read-back comparison after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
   * - synthesis
     - 14:18:33
     - 2.4
   * - floorplan, scan, global placement
     - 14:21:18
     - 2.8
   * - placement
     - 14:30:34
     - 9.3
   * - clock tree, balance, scan order, SRAM taps, repair, clock figures
     - 14:42:45
     - 12.2
   * - global route
     - 14:48:21
     - 5.6
   * - detailed route
     - 15:11:51
     - 23.5
   * - base ECO stage with its detailed route of every net, clock figures
     - 15:52:29
     - 40.6
   * - fill with the threshold-voltage swaps, final database, GDS
     - 15:57:55
     - 5.4
   * - digests, patched sources, reference netlists, patched synthesis
     - 16:02:01
     - 4.1
   * - patch and placement, spare cells
     - 16:03:58
     - 2.0
   * - incremental detailed route of the touched nets (first round)
     - 16:20:13
     - 16.3
   * - finish of the ECO (fill, final database)
     - 16:23:30
     - 3.3
   * - frozen list (stopped), first invocation ends
     - 16:24:07
     - 0.6
   * - second invocation: frozen list, clock figures, GDS
     - 16:39:37
     - 2.3
   * - full sign-off run in release mode, 14 jobs, with views and own checks beside it
     - 18:02:41
     - 83.0
   * - power breakdown, read-backs against sign-off, verdict
     - 18:05:28
     - 2.8

Base and ECO
------------

``make base-digest``: the base's ``7_final.gds`` and ``7_final.def`` equal r27's by their SHA-256
digests (``runs/r27_digests.txt``), so the base is r27's. The ECO stage gave r28's figures (226
cells added, 131 removed, 87 spare clusters of 957 cells, farthest register 23.98 um from a
cluster, 328 nets touched). Its incremental route, started from the five seeded pins
(``flow/eco_access_pins.txt``), ended with 0 violations in its first round, and the finish made
no threshold-voltage swap. The ECO's ``7_final.def``, ``7_final.v`` and ``1_synth.v`` equal r28's
by their SHA-256 digests, so ``runs/r28_final.png`` draws r29's final database too. The clock
figures on the ECO's routes equal r28's (spread at SS 64.7 ps, mean insertion 471.1 ps, 4,286
hold buffers).

Sign-off in release mode
------------------------

``signoff run signoff/bm3d_ht_eco.toml -j 14 --release``, started at 16:39:40 UTC, with the views
and the own checks of layout and netlist beside it (notes left out):

.. code-block:: text

   signoff 1.6d: bm3d_ht_eco (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  bench        15 of 15 items passed, 80 s
   PASS  structure    7 of 7 items passed, 93 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 225 s
   PASS  coverage     3 of 3 items passed, 287 s
   PASS  equiv        6 of 6 items passed, 317 s
   PASS  mutants      2 of 2 items passed, 408 s
   PASS  frozen       7 of 7 items passed, 556 s
   PASS  rtl          6 of 6 items passed, 1031 s
   PASS  gatesim      22 of 22 items passed, 1085 s
   PASS  grid         7 of 7 items passed, 1205 s
   PASS  drc          3 of 3 items passed, 1339 s
   PASS  lvs          7 of 7 items passed, 1560 s
   PASS  crossings    6 of 6 items passed, 1609 s
   PASS  placement    4 of 4 items passed, 2016 s
   PASS  electrical   13 of 13 items passed, 2494 s
   PASS  parasitics   3 of 3 items passed, 2496 s
   PASS  slack        36 of 36 items passed, 2501 s
   PASS  corners      11 of 11 items passed, 2501 s
   PASS  power        4 of 4 items passed, 3520 s
   PASS  exceptions   3 of 3 items passed, 4098 s
   PASS  constrained  19 of 19 items passed, 4098 s
   PASS  clocks       16 of 16 items passed, 4098 s
   PASS  sdc          21 of 21 items passed, 4099 s
   PASS  macros       11 of 11 items passed, 4163 s
   PASS  ir           2 of 2 items passed, 4648 s
   PASS  routing      6 of 6 items passed, 4980 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bm3d_ht_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``report.json`` has ``release`` true and nothing not run. Its figures equal r28's, but for the
bench's simulation time (10.1 s against 11.2 s):

- setup at SS +3.8 ps, hold at FF +6.2 ps in both modes (+20.0 ps at SS, +12.2 ps at TT);
- frozen: 0 start cells moved, 131 removed, 1,096 added, 0 resized, 700 nets routed again;
- power at TT on the workload 112.38 mW (goal at most 115 mW), clock 15.53 mW, leakage 1.52 mW;
- IR drop 2.23% on VDD; utilization 48.46%; cell area 25,965 um2, 161,554 placed cells;
- 1,370,572 um of wire, 1,753,127 vias, 0 router violations;
- mutants 28 of 30 and 18 of 20, lines and branches 99.87% and 99.82%.

``record`` compared 18 figures with ``runs/signoff.csv`` (r28's eco rows) and found all within
their bounds; release mode does not write the file. Sign-off took 83 minutes here, against 2 h 18
min on r28, where the views, the four-state scan shift and a CI
run shared the machine.

Power breakdown and own checks
------------------------------

The ECO's views equal r28's by their SHA-256 digests (GDS, LEF, netlist, Liberty at SS, TT and
FF, both SDCs, strap share); the three SPEF files differ only in their ``*DATE`` line.

The power breakdown by group (``build/eco/flow/reports/power_breakdown.txt``), 1.2's first, equals
sign-off's 112.38 mW: clock trunk buffers 8.06 mW (822), clock gates 6.09 mW (1,867 copies),
balance buffers 1.38 mW (182), clock network 15.53 mW, registers 25.79 mW (32,214), hold buffers
0.42 mW (4,286), other combinational 14.00 mW (122,183 cells),
SRAMs with the specification's array power 56.65 mW.

.. code-block:: text

   check_floorplan: clean (spare cells: farthest register 23.98 um, bar 25.0 um; SLVT 1.50%)
   check_lef: build/eco/flow/views/bm3d_ht.lef clean
   check_gds_layers: no shape on V7 (75), M8 (80), V8 (85), M9 (90)
   SCAN SHIFT PASS: 16 chains, 0 mismatches, 0 unknown          (two-state, Verilator)
   SCAN SHIFT PASS: 16 chains, 0 mismatches, 0 unknown          (four-state, Icarus, 1,004 s)
   SDC READBACK PASS: 2 modes   (largest difference: hold at FF in shift, read-back 6.4 ps, sign-off 6.2 ps)
   OPEN  clock_targets_spread_ff: clk register arrival spread, FF: 41.9 (target <= 22)
   OPEN  clock_targets_spread_ss: clk register arrival spread, SS: 64.7 (target <= 35)
   OPEN  clock_targets_sram_lead_ff: SRAM lead over its earliest input register, FF: 21.8 (target >= 25)
   OWN CHECKS OPEN: clock_targets_spread_ff, clock_targets_spread_ss, clock_targets_sram_lead_ff

The six other clock targets pass (insertion at SS 471.1 ps, slowest gate lead 64.8 ps, 2,898 hold
buffers after the tree, clock-pin slew at TT 49.3 / 24.1 / 27.3 ps for ``clk``, ``pclk`` and the
SRAMs). The three misses stand in ``signoff/pending`` with r28's figures, which r29 repeats.

Not run
-------

- ``make signoff`` in one piece: this run needed a second invocation after the fix of
  ``eco_frozen.py``. By r29's stage times the whole run of commit c10a434 takes about 3 h 40 min
  (2 h 8 min to the ECO's final database, 1 h 28 min after it) on a machine of its own.

Run r30 (``runs/r30_one_piece.rst``) is that one-piece run.
