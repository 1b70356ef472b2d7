Run r33: make signoff in release mode in one piece from a clean clone, release 1.3
=================================================================================

``make signoff SIGNOFF_MODE=--release`` in one invocation, from a clean clone of commit e90db7b
beside the project folder (``/work/r33``, so that sign-off's ``lock`` is judged, with ``build`` a
link to the empty folder ``/var/cache/bm3d_ht/onepiece13/build``), under ``/usr/bin/time -v``.
It started at 15:54:47 UTC on 2026-12-28 and ended at 20:40:35 with status 0, after 4 h 45 min 48 s (26.4 GB resident at most, 586% of one core on average). This is the one-piece release run that run
r32, which built release 1.3 in steps, left open. Unlike r30 it did not run alone: for its first
hour the throughput measurement of run r34 (four cores, 8.5 min) and a CI run in a clean clone
(about 25 min, at lower priority) ran beside it, and one ad hoc OpenSTA session of a minute
later. The stage times below are therefore longer than r30's and are not a measure of the flow.

The stage end times are the times of the stages' last logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
   * - synthesis, floorplan, scan, global placement
     - 16:00:46
     - 6.0
   * - placement
     - 16:09:04
     - 8.3
   * - clock tree, balance, scan order, SRAM taps, repair, clock figures
     - 16:20:32
     - 11.5
   * - global route
     - 16:27:24
     - 6.9
   * - detailed route, extraction, clock figures
     - 17:00:49
     - 33.4
   * - base ECO stage with its detailed route of every net, clock figures
     - 17:49:41
     - 48.9
   * - fill with the threshold-voltage swaps, final database, GDS
     - 17:56:39
     - 7.0
   * - 1.2: digests, patched sources, reference netlists, patched synthesis, patch
     - 18:03:55
     - 7.3
   * - 1.2: incremental detailed route of the touched nets (first round), finish
     - 18:30:27
     - 26.5
   * - 1.3: reference netlists, patched synthesis, patch
     - 18:37:31
     - 7.1
   * - 1.3: incremental detailed route of the touched nets (first round), finish, clock figures, GDS
     - 19:02:45
     - 25.2
   * - full sign-off run in release mode, 14 jobs, with views and own checks beside it
     - 20:37:12
     - 94.4
   * - power breakdown, read-backs against sign-off, verdict
     - 20:40:35
     - 3.4

Base, 1.2 and 1.3
-----------------

``make base-digest``: the base's ``7_final.gds`` and ``7_final.def`` equal r27's by their SHA-256
digests (``runs/r27_digests.txt``). Release 1.2's ``7_final.def`` and ``7_final.v``, and release
1.3's ``1_synth.v``, ``7_final.def`` and ``7_final.v``, equal r32's by their SHA-256 digests, so
``runs/r32_final.png`` draws r33's final database too. Both incremental routes ended with 0
violations in their first round.

Sign-off in release mode
------------------------

``signoff run signoff/bm3d_ht_eco13.toml -j 14 --release``, with the views and the own checks of
layout and netlist beside it (notes left out):

.. code-block:: text

   signoff 1.6d: bm3d_ht_eco13 (block, asap7); logs in /var/cache/bm3d_ht/onepiece13/build/signoff/bm3d_ht_eco13
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  bench        16 of 16 items passed, 94 s
   PASS  structure    7 of 7 items passed, 96 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 224 s
   PASS  coverage     3 of 3 items passed, 291 s
   PASS  equiv        6 of 6 items passed, 325 s
   PASS  mutants      2 of 2 items passed, 429 s
   PASS  frozen       7 of 7 items passed, 540 s
   PASS  rtl          6 of 6 items passed, 691 s
   PASS  gatesim      24 of 24 items passed, 901 s
   PASS  grid         7 of 7 items passed, 1184 s
   PASS  placement    4 of 4 items passed, 1447 s
   PASS  power        4 of 4 items passed, 2024 s
   PASS  drc          3 of 3 items passed, 2180 s
   PASS  electrical   13 of 13 items passed, 2734 s
   PASS  parasitics   3 of 3 items passed, 2738 s
   PASS  slack        36 of 36 items passed, 2744 s
   PASS  corners      11 of 11 items passed, 2744 s
   PASS  lvs          7 of 7 items passed, 2843 s
   PASS  crossings    6 of 6 items passed, 3575 s
   PASS  exceptions   3 of 3 items passed, 4542 s
   PASS  constrained  19 of 19 items passed, 4543 s
   PASS  clocks       16 of 16 items passed, 4543 s
   PASS  sdc          21 of 21 items passed, 4543 s
   PASS  macros       11 of 11 items passed, 4547 s
   PASS  ir           2 of 2 items passed, 4869 s
   PASS  routing      6 of 6 items passed, 5663 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bm3d_ht_eco13: 30 passed; not applicable: antenna, rebuilt, levels, faults

``report.json`` has ``release`` true and nothing not run. Its figures equal r32's but for the
bench's RTL simulation time (9.3 s against 15.6 s):

- setup at SS +3.8 ps, hold at FF +6.3 ps in both modes (+20.0 ps at SS, +12.2 ps at TT);
- frozen: 0 start cells moved, 569 removed, 622 added, 0 resized, 1,584 nets routed again;
- power at TT on the workload 112.40 mW (goal at most 115 mW), clock 15.53 mW, leakage 1.52 mW;
- IR drop 2.23%; utilization 48.47%; cell area 25,968 um2, 161,607 placed cells;
- port register skew 29.8 ps;
- mutants 28 of 30 and 18 of 20, lines and branches 99.87% and 99.82%.

``record`` compared 18 figures with ``runs/signoff.csv`` (r32's eco13 rows) and found all within
their bounds; release mode does not write the file.

Power breakdown and own checks
------------------------------

The power breakdown by group (``build/eco13/flow/reports/power_breakdown.txt``) totals 112.398 mW,
as sign-off. Own checks (``build/eco13/flow/reports/own_checks.txt``):

.. code-block:: text

   check_floorplan: clean (spare cells: 87 clusters, farthest register 23.98 um, bar 25.0 um; SLVT 1.50%)
   check_lef: build/eco13/flow/views/bm3d_ht.lef clean
   SCAN SHIFT PASS: 16 chains, 0 mismatches, 0 unknown          (two-state, Verilator, compile 546 s, run 60 s)
   SCAN SHIFT PASS: 16 chains, 0 mismatches, 0 unknown          (four-state, Icarus, run 1,172 s)
   SDC READBACK PASS: 2 modes
   OPEN  clock_targets_spread_ff: clk register arrival spread, FF: 41.9 (target <= 22)
   OPEN  clock_targets_spread_ss: clk register arrival spread, SS: 64.8 (target <= 35)
   OPEN  clock_targets_sram_lead_ff: SRAM lead over its earliest input register, FF: 21.8 (target >= 25)
   OWN CHECKS OPEN: clock_targets_spread_ff, clock_targets_spread_ss, clock_targets_sram_lead_ff

The scan chains are those of the integration notes' section Test (chain 14 of 2,137 flops). The
six other clock targets pass with r32's figures. The three misses stand in ``signoff/pending``.

Not run
-------

- The views were not compared with r32's by digest; the netlist and DEF they are written from
  are equal.
- The base's own sign-off (``make signoff-base``) and 1.2's (``make signoff-1.2``) were not run:
  theirs stay r27's and r30's.
