r17: make signoff in one piece on the redesigned tree
=====================================================

``git clone`` of commit 7149d99 into a fresh folder under ``/var/cache``, ``build`` a link to an
empty folder there, then, with an empty environment apart from ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` and an empty ``HOME``::

   /usr/bin/time -v make signoff

The run started at 18:06 and ended at 21:49: 3 h 43 min by ``/usr/bin/time -v``, exit status 2
(the sign-off verdict was FAIL and one own check failed), 26.4 GB resident in its largest
process. Before its sign-off run began, the clone was moved forward to commit
8f3c25c (``git pull --ff-only``), which changes only ``signoff/pending`` and a run record: the
rows for slack and clocks were taken out, because the flow's extraction after the ECO stage
showed them met, and the row for electrical was rewritten. No file that a stage reads changed.
The CI run of commit 7149d99 (12 minutes, 15 cores) and a scratch timing session ran beside the
detailed route, so the stage times are upper bounds for a quiet machine.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - libraries, synthesis
     - 18:08:27
     - 2.4
   * - floorplan, scan, global placement with the port registers held at their pins
     - 18:11:00
     - 2.5
   * - placement (clock gates split into 1,827, repair)
     - 18:18:47
     - 7.8
   * - clock tree, balance, scan reorder, SRAM clock pins, hold repair (8 threads)
     - 18:31:58
     - 13.2
   * - clock figures at SS, TT and FF
     - 18:32:58
     - 1.0
   * - global route and repair (14 threads)
     - 18:37:19
     - 4.3
   * - detailed route (14 threads, 25.6 GB peak)
     - 19:03:26
     - 26.1
   * - extraction, clock figures of the route
     - 19:05:54
     - 2.5
   * - ECO repair at SS, TT and FF (4 threads)
     - 19:15:28
     - 9.6
   * - ECO detailed route of every net (14 threads, 25.7 GB peak), extraction
     - 19:41:25
     - 26.0
   * - clock figures after the ECO, fill, final database, GDS
     - 19:47:20
     - 5.9
   * - hand-off views and their checks
     - 20:04
     - 17
   * - full sign-off run (14 jobs)
     - 21:40
     - 95
   * - own checks (floorplan check, GDS layers, two-state scan shift simulation)
     - 21:49
     - 9

Flow figures
------------

.. code-block:: text

   port registers held at their pins: 232
   clock gate clones: 133 gates, 1694 copies, at most 16 registers each
   clock balance: 741 buffers on clk
   scan reorder: 16 chains, leaf crossings 21533 before, 4920 after
   [INFO RSZ-0032] Inserted 5061 hold buffers.
   repaired ss: setup WNS -4.6 ps TNS -4.6 ps, hold WNS 0.0 ps TNS 0.0 ps
   repaired ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -7.9 ps TNS -179.9 ps
   repaired on global routes ss: setup WNS -10.4 ps TNS -20.7 ps, hold WNS 0.0 ps TNS 0.0 ps
   repaired on global routes ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -22.3 ps TNS -608.9 ps
   routed, extracted ss: setup WNS -24.1 ps TNS -172.5 ps, hold WNS 0.0 ps TNS 0.0 ps
   routed, extracted tt: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -3.1 ps TNS -11.1 ps
   routed, extracted ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -6.2 ps TNS -57.8 ps
   clock drivers over 55 ps at TT: 4
   legalizing 4008 new or changed cells, 168555 locked
   after ECO, extracted ss: setup WNS 0.0 ps TNS 0.0 ps, hold WNS 0.0 ps TNS 0.0 ps
   after ECO, extracted ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS 0.0 ps TNS 0.0 ps

The ECO's hold repair logged 482 buffers (RSZ-0032), but the instances named ``hold`` rose from
5,061 to 9,009: with its 15 ps margin at three corners, the repair found 4,039 endpoints and
buffered nearly all of them. The log's count is not the number inserted, as on trial r13. The
detailed route after the ECO ended with 0 markers. The worst setup path at SS, in a one-corner
session with the functional SDC on the final database and its SS SPEF, is again
``stack_threshold``'s pick to ``stack_write_data`` (slack +0.04 ps, 0 endpoints missing).

Clock tree figures against the plan (section Clock tree), from ``clock_targets.tcl``:

.. list-table::
   :header-rows: 1

   * - Figure (``clk``)
     - Target
     - After the tree
     - After the ECO (extracted)
   * - Insertion delay, mean at SS
     - <= 560 ps
     - 548.6 ps
     - 519.2 ps
   * - Spread, 1st to 99th percentile, SS / FF
     - <= 35 / 22 ps
     - 45.8 / 30.0 ps
     - 62.9 / 35.8 ps
   * - Clock gate lead at SS
     - <= 100 ps
     - 77 to 141 ps (mean 87)
     - 76 to 138 ps (mean 87)
   * - SRAM lead over its earliest input register at FF
     - >= 25 ps
     - 16.9 to 33.6 ps
     - 26.1 to 45.3 ps
   * - Register clock-pin slew at TT
     - <= 60 ps
     - 47.7 ps
     - 46.8 ps
   * - Hold buffers
     - <= 5,000 after the tree
     - 5,061
     - 9,009 (with the ECO's)
   * - Balance buffers
     -
     - 741
     - 741

Met: insertion delay, SRAM lead at FF after the ECO, register clock-pin slew at TT. Missed: the
spread (its tail is the balance's 741 buffers and the leaves they could not reach), the lead of
the slowest clock gates, and the hold buffer count after the tree by 61. r11 had 18,546 hold
buffers after its tree and 10,463 more in the ECO trial.

Hand-off views
--------------

``check_lef.py`` passes on the new abstract (237.654 x 356.400 um, every VDD feed point at its
strap's centre and every VSS point 0.032 um from it). The functional SDC of the views reads back
with 0 unconstrained endpoints, and it gives -9.6 ps of setup at SS. (This record first compared
that with +0.04 ps from a one-corner session and blamed the reference register; run r18's probes
show that the +0.04 ps came from the ECO session before its route, that the project's SDC reads
-8.38 ps on the final routes in a one-corner session, as sign-off does, and that the register
picked with three corners loaded is within 0.2 ps of each corner's mean:
``runs/r18_one_piece.rst``.)

Own checks
----------

``check_floorplan.tcl`` on the final database (run by hand on the same files while the sign-off
run went on; make's own-checks repeat it): one failure, utilization 50.52% against the 50% bar.
Outline 237.654 x 356.400 um, pins on their sides, macros, 16 chains stitched, feed points inside
their straps, strap share 21.9% (M6) and 16.9% (M7), port registers within their bounds
(patch 1.7 um, pixel 4.6 um, core scan chains 16.6 um, pclk chain 242.4 um against 834 um), SLVT
share 1.11%.``check_gds_layers.py``: no shape on V7, M8, V8 or M9. Scan shift
simulation (Verilator, in the run): ``SCAN SHIFT PASS: 16 chains, 0 mismatches, 0 unknown``.
The four-state Icarus simulation, added to the own checks after commit 7149d99, was run by hand
on the same final netlist: ``SCAN SHIFT PASS: 16 chains, 0 mismatches, 0 unknown`` (17 minutes).

Sign-off
--------

The tool's lines (notes left out, long lines cut):

.. code-block:: text

   PASS  size         2 of 2 items passed, 41 s
   PASS  bench        14 of 14 items passed, 71 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  mutants      2 of 2 items passed, 408 s
   PASS  rtl          6 of 6 items passed, 871 s
   PASS  gatesim      20 of 20 items passed, 1029 s
   PASS  drc          3 of 3 items passed, 1251 s
   PASS  crossings    6 of 6 items passed, 1471 s
   PASS  placement    4 of 4 items passed, 1473 s
   PASS  power        4 of 4 items passed, 2167 s
   OPEN  electrical   11 of 13 items passed, 2773 s
           fail slew/func/SS: 5 pins over; worst _180398_/A 0.3502 ns (at most 0.32), _180391_/A 0.347 ns (at most 0.32)
           fail slew/shift/SS: 5 pins over; worst _180398_/A 0.3502 ns (at most 0.32), _180391_/A 0.347 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 2776 s
   FAIL  slack        35 of 36 items passed, 2781 s
           fail setup/func/SS: -0.008376 ns (at least 0), patch_data[120] to u_pipeline.u_patch_input.pin_data[120]$_DFF_P_/D; 52 of 67987 endpoints miss, by 0.3501 ns in all
   PASS  corners      11 of 11 items passed, 2781 s
   PASS  constrained  19 of 19 items passed, 4226 s
   PASS  clocks       16 of 16 items passed, 4227 s
   PASS  sdc          21 of 21 items passed, 4227 s
   PASS  grid         7 of 7 items passed, 4323 s
   PASS  ir           2 of 2 items passed, 4609 s
   PASS  lvs          7 of 7 items passed, 4849 s
   PASS  macros       11 of 11 items passed, 4913 s
   PASS  routing      6 of 6 items passed, 5489 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL bm3d_ht (not signed off): 25 passed; failed: slack; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures: cell area 27,703.8 um2, die 84,699.9 um2, setup slack -8.4 ps, hold slack +9.9 ps,
power 131.5 mW at TT on the workload, IR drop 2.27% (VDD) and 2.11% (VSS) fed at the feed points,
1,382,875 um of wire, 0 DRC violations; clock-pin slew at TT 46.8 ps; port skew of the patch
registers 45.0 ps before the mean at SS against a bar of 47.2 ps. Lock is N/A in a clone
outside the project folder.

Slack failed, not open, because its pending row had been taken out before the run on the
flow's figures. Hold passes at SS, TT and FF in both modes. The 52 setup misses are all patch
inputs: the path from the pin to its register at SS carries the port buffer and six hold
buffers (about 170 ps), while the register's clock, kept on an early leaf for input hold, comes
45 ps before the mean. This record first said that the flow saw these paths met because its
sessions chose another reference register than sign-off's ``forward_write_data[117]``. Run
r18's probes showed that wrong: the flow's own extraction of the final routes reads the same
-8.38 ps in a one-corner session, and the ECO session saw +0.04 ps only before the route that
followed it (``runs/r18_one_piece.rst``). The row is back in ``signoff/pending`` after the run.
