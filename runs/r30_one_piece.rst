Run r30: make signoff in release mode in one piece from a clean clone, release 1.2
=================================================================================

``make signoff SIGNOFF_MODE=--release`` in one invocation, from a clean clone of commit c10a434
beside the project folder (``/work/r30``, so that sign-off's ``lock`` is judged, with ``build`` a
link to the empty folder ``/var/cache/bm3d_ht/onepiece11/build``), under ``/usr/bin/time -v``, with
nothing else running but text edits and checks of a few seconds (file times, digest comparisons).
It started at 18:44:12 UTC on 2026-12-27 and ended at 21:57:00 with status 0, after 3 h 12 min 48 s
(25.9 GB resident at most, 580% of one core on average). This is the one-piece run that run
r29, which took two invocations, left open. The base took 1 h 25 min to its GDS here against
1 h 42 min on r29, and the ECO 25 min against 26, for databases equal by digest; r29's estimate
for the whole run was 3 h 40 min.

The stage end times are the times of the stages' last logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
   * - synthesis
     - 18:45:50
     - 1.6
   * - floorplan, scan, global placement
     - 18:47:53
     - 2.0
   * - placement
     - 18:54:23
     - 6.5
   * - clock tree, balance, scan order, SRAM taps, repair, clock figures
     - 19:03:03
     - 8.7
   * - global route
     - 19:07:41
     - 4.6
   * - detailed route
     - 19:29:28
     - 21.8
   * - base ECO stage with its detailed route of every net, clock figures
     - 20:04:53
     - 35.4
   * - fill with the threshold-voltage swaps, final database, GDS
     - 20:09:49
     - 4.9
   * - digests, patched sources, reference netlists, patched synthesis
     - 20:13:07
     - 3.3
   * - patch and placement, spare cells
     - 20:14:47
     - 1.7
   * - incremental detailed route of the touched nets (first round)
     - 20:29:38
     - 14.8
   * - finish of the ECO (fill, final database)
     - 20:32:34
     - 2.9
   * - frozen list, clock figures, GDS
     - 20:34:45
     - 2.2
   * - full sign-off run in release mode, 14 jobs, with views and own checks beside it
     - 21:54:11
     - 79.4
   * - power breakdown, read-backs against sign-off, verdict
     - 21:57:00
     - 2.8

Base and ECO
------------

``make base-digest``: the base's ``7_final.gds`` and ``7_final.def`` equal r27's by their SHA-256
digests (``runs/r27_digests.txt``), so the base is r27's. The ECO's incremental route, started
from the five seeded pins (``flow/eco_access_pins.txt``), ended with 0 violations in its first
round. ``eco_frozen.py`` wrote the list for ``[frozen]`` by comparing the two final DEFs, and it
equals ``signoff/bm3d_ht_eco_frozen.toml``. The ECO's ``7_final.def``, ``7_final.v`` and
``1_synth.v`` equal r29's by their SHA-256 digests (and so r28's, which r29 matched), so ``runs/r28_final.png`` draws
r30's final database too.

Sign-off in release mode
------------------------

``signoff run signoff/bm3d_ht_eco.toml -j 14 --release``, started at 20:34:46 UTC, with the views
and the own checks of layout and netlist beside it (notes left out):

.. code-block:: text

   signoff 1.6d: bm3d_ht_eco (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  bench        15 of 15 items passed, 80 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 204 s
   PASS  placement    4 of 4 items passed, 253 s
   PASS  equiv        6 of 6 items passed, 273 s
   PASS  coverage     3 of 3 items passed, 279 s
   PASS  mutants      2 of 2 items passed, 389 s
   PASS  frozen       7 of 7 items passed, 493 s
   PASS  rtl          6 of 6 items passed, 912 s
   PASS  gatesim      22 of 22 items passed, 1039 s
   PASS  crossings    6 of 6 items passed, 1215 s
   PASS  drc          3 of 3 items passed, 1238 s
   PASS  power        4 of 4 items passed, 1971 s
   PASS  grid         7 of 7 items passed, 2353 s
   PASS  lvs          7 of 7 items passed, 2436 s
   PASS  electrical   13 of 13 items passed, 2664 s
   PASS  parasitics   3 of 3 items passed, 2667 s
   PASS  slack        36 of 36 items passed, 2671 s
   PASS  corners      11 of 11 items passed, 2671 s
   PASS  constrained  19 of 19 items passed, 3860 s
   PASS  exceptions   3 of 3 items passed, 3870 s
   PASS  clocks       16 of 16 items passed, 3870 s
   PASS  sdc          21 of 21 items passed, 3870 s
   PASS  macros       11 of 11 items passed, 4102 s
   PASS  ir           2 of 2 items passed, 4340 s
   PASS  routing      6 of 6 items passed, 4762 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bm3d_ht_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``report.json`` has ``release`` true and nothing not run. Its figures equal r29's (and r28's),
but for the bench's RTL simulation time (6.4 s):

- setup at SS +3.8 ps, hold at FF +6.2 ps in both modes (+20.0 ps at SS, +12.2 ps at TT);
- frozen: 0 start cells moved, 131 removed, 1,096 added, 0 resized, 700 nets routed again;
- power at TT on the workload 112.38 mW (goal at most 115 mW), clock 15.53 mW, leakage 1.52 mW;
- IR drop 2.23% on VDD; utilization 48.46%; cell area 25,965 um2, 161,554 placed cells;
- 1,370,572 um of wire, 1,753,127 vias, 0 router violations;
- mutants 28 of 30 and 18 of 20, lines and branches 99.87% and 99.82%.

``record`` compared 18 figures with ``runs/signoff.csv`` (r28's eco rows, which r29 and r30
repeat) and found all within their bounds; release mode does not write the file. Sign-off took
79.4 minutes here, against 83.0 on r29.

Power breakdown and own checks
------------------------------

The ECO's views equal r29's by their SHA-256 digests (GDS, LEF, netlist, Liberty at SS, TT and
FF, both SDCs, strap share); the three SPEF files differ only in their ``*DATE`` line. The power
breakdown by group (``build/eco/flow/reports/power_breakdown.txt``) equals r29's file and
sign-off's 112.38 mW (clock network 15.53 mW).

.. code-block:: text

   check_floorplan: clean (spare cells: 87 clusters, 957 cells, farthest register 23.98 um, bar 25.0 um; SLVT 1.50%)
   check_lef: build/eco/flow/views/bm3d_ht.lef clean
   check_gds_layers: no shape on V7 (75), M8 (80), V8 (85), M9 (90)
   SCAN SHIFT PASS: 16 chains, 0 mismatches, 0 unknown          (two-state, Verilator, compile 417 s, run 40 s)
   SCAN SHIFT PASS: 16 chains, 0 mismatches, 0 unknown          (four-state, Icarus, run 843 s)
   SDC READBACK PASS: 2 modes   (largest difference: hold at FF in both modes, read-back 6.4 ps, sign-off 6.2 ps)
   OPEN  clock_targets_spread_ff: clk register arrival spread, FF: 41.9 (target <= 22)
   OPEN  clock_targets_spread_ss: clk register arrival spread, SS: 64.7 (target <= 35)
   OPEN  clock_targets_sram_lead_ff: SRAM lead over its earliest input register, FF: 21.8 (target >= 25)
   OWN CHECKS OPEN: clock_targets_spread_ff, clock_targets_spread_ss, clock_targets_sram_lead_ff

The six other clock targets pass (insertion at SS 471.1 ps, slowest gate lead 64.8 ps, 2,898 hold
buffers after the tree, clock-pin slew at TT 49.3 / 24.1 / 27.3 ps for ``clk``, ``pclk`` and the
SRAMs). The three misses stand in ``signoff/pending``.

Not run
-------

- Nothing of ``make signoff`` was left out. The base's own sign-off (``make signoff-base``) was
  not run: release 1.1's stays r27's.
