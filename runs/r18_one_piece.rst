Run r18: causes of r17's misses, two trials, and make signoff in one piece
=========================================================================

Run r17 (``runs/r17_one_piece.rst``) ended SIGNOFF FAIL with setup at SS 8.4 ps short on 52
patch input registers, 5 pins over the slew limit at SS, and the own check of utilization at
50.52% against 50%. This record holds the probes that found the causes, the two trials that
judged the fixes, and the one-piece run of the fixed flow.

Probes on r17's final database
------------------------------

**Reference registers.** The SDC counts port budgets from the register that
``at_mean_arrival`` picks. In a session with SS, TT and FF loaded (as the ECO stage runs), it
picks ``gen_bank[3].u_bank_controller.gen_entry[2].stored[7]``, whose arrival is 0.19 ps from
the mean at SS, 0.03 ps at TT and -0.17 ps at FF. One corner a session, as sign-off runs, it
picks ``u_pipeline.forward_write_data[117]`` at SS, ``u_band_output.gen_step[1].remainder[57]``
at TT and ``u_band_output.gen_step[2].remainder[56]`` at FF, each 0.00 ps from its corner's
mean. The choice therefore moves the port budgets by less than 0.2 ps. r17's record gave the
reference register as the reason that the flow saw these paths met; that was wrong, and its
text now says so.

**Same routes, same slack.** The path ``patch_data[120]`` to
``u_pipeline.u_patch_input.pin_data[120]`` in a one-corner SS session with the flow's own
final SPEF (``7_eco.spef``) reads -8.38 ps, the figure that sign-off reads from its own
extraction. The flow's +0.04 ps came from the ECO session, before its detailed route: the
route after the ECO moved these paths by 8.4 ps.

**The path.** The port, three hold buffers, the port buffer and three more hold buffers: two
from the tree stage (``hold4983``, ``hold4984``) and four from the ECO (``hold8914`` to
``hold8917``), 28 ps each at SS and 11.3 ps each at FF. The register's clock comes at 436.5 ps
(SS, early), the reference register's at 518.7 ps (SS, late). At FF the same path holds by
+38.1 ps with sign-off's SPEF, so about three of the six buffers were more than hold needed.
The ECO's hold repair runs to a 15 ps margin and then left the path at +0.04 ps of setup.

**Area.** The standard cells of r17's final database by kind (``runs`` probe, odb):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - synthesized logic
     - 116,718
     - 12,264.8
   * - registers, taps and other named cells
     - 44,763
     - 12,422.3
   * - clock tree buffers (``clkbuf_*``)
     - 6,282
     - 1,426.7
   * - hold buffers
     - 9,009
     - 656.8
   * - clock gate copies
     - 1,694
     - 469.3
   * - long-wire buffers (``wire*``)
     - 2,215
     - 396.8
   * - slew buffers (``load_slew*``)
     - 856
     - 227.2
   * - balance buffers
     - 741
     - 75.6

Of the clock tree buffers, 5,082 stand below the clock gate copies, all BUFx12 (0.233 um2
each, 1,186 um2): 2,195 drive two pins or fewer, 1,994 three to eight, 893 more than eight. A
gate copy drives 16 registers at most. Utilization at 50.00% needs 439 um2 less than r17's
42,648 um2 over the 84,418 um2 core.

Trial A: gated subtrees downsized (tree stage)
----------------------------------------------

``cts.tcl`` of commit d3cca7b on r17's placed database (``5_place.odb``), 8 threads. Each
BUFx12 below a clock gate becomes a BUFx4, or a BUFx8 where it drives more than 8 pins, right
after the tree is built and before the balance:

.. code-block:: text

   gated subtrees: 5481 BUFx12 downsized
   clock balance: 725 buffers on clk
   after tree ss: setup WNS -161.9 ps TNS -36921.8 ps, hold WNS -94.2 ps TNS -11815.2 ps
   after tree ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -86.2 ps TNS -17954.4 ps
   [INFO RSZ-0032] Inserted 5464 hold buffers.
   repaired ss: setup WNS 0.0 ps TNS 0.0 ps, hold WNS 0.0 ps TNS 0.0 ps
   repaired ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -6.4 ps TNS -140.8 ps

``clock_targets.tcl`` after the tree, r17 against the trial:

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - Trial A
   * - Insertion, mean, SS / FF (ps)
     - 548.6 / 339.2
     - 553.5 / 341.2
   * - Spread p1-p99, SS / FF (ps)
     - 45.8 / 30.0
     - 47.9 / 32.0
   * - Clock gate lead, SS (ps)
     - 76.7 to 141.1
     - 81.4 to 143.2
   * - SRAM lead, FF (ps)
     - 16.9 to 33.6
     - 16.0 to 34.6
   * - Clock-pin slew at FF (ps)
     - 38.4
     - 39.0
   * - Hold buffers after the tree
     - 5,061
     - 5,464
   * - Balance buffers
     - 741
     - 725

The tree is about 5 ps later below the gates and needs 403 more hold buffers (29 um2), for
about 650 um2 less clock buffer area. Kept.

Trial B: ECO margins (routed database)
--------------------------------------

``eco.tcl`` of commit d3cca7b on r17's routed database and extraction (``7_route.odb``,
``7_route.spef``), SS, TT and FF, 4 threads: slew and capacitance repaired with a 20% margin
(was 5%), setup to a 12 ps margin (was 0), hold to a 12 ps margin (was 15) with
``-setup_margin 12``, so that hold repair inserts no buffer that takes a path's setup slack
below 12 ps (OpenROAD's hold repair checks setup slack less the setup margin before each
buffer).

.. list-table::
   :header-rows: 1

   * - ECO stage
     - r17
     - Trial B
   * - Slew violations found, buffers inserted
     - 36, 38
     - 261, 384
   * - Setup endpoints repaired
     - 14
     - 106
   * - Hold endpoints within the margin
     - 4,039
     - 1,827
   * - Hold buffers added (count of ``hold*`` cells)
     - 3,948
     - 1,808
   * - New or changed cells legalized
     - 4,008
     - 2,317
   * - Cell area after the stage (um2, with macros)
     - 42,651.9
     - 42,562.1
   * - Time, peak memory
     - 9.6 min
     - 8 min 42 s, 7.95 GB

After the trial's repairs the session reads setup and hold met at SS, TT and FF. The trial was
not routed in detail; the one-piece run below routes the same stage.

Run r18: make signoff in one piece
----------------------------------

A clean clone of commit d3cca7b at ``/var/cache/bm3d_ht/onepiece3/src`` with ``build/`` linked
to an empty folder, ``/usr/bin/time -v make signoff``, started 23:04 UTC. The pending rows of
``slack`` and ``electrical`` were taken out before the run.

The flow up to the detailed route gave the same figures as trial A at the tree stage. Global
route: setup -74.5 ps at SS before repair and -4.3 ps after it (r17: -70.1 and -10.4), hold
-10.5 ps at FF.

**The ECO stage stopped.** Setup repair to the 12 ps margin found 145 endpoints and stopped at
its first move:

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
   [INFO RSZ-0094] Found 145 endpoints with setup violations.
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 78 GRT-0703

Buffer removal is the first move, and removing a buffer while global routing is incremental
is where this router has failed before. Commit dc8c5b6 gives the ECO's setup repair
``-skip_buffer_removal``. The clone was moved to that commit and ``make signoff`` was started
again in it at 00:20: the content stamps of every stage before the ECO were unchanged, so make
resumed at the ECO stage, and the stages before it are those of the first invocation. r18 is
therefore two invocations of make on one build, not one piece.

**ECO and its route.**

.. code-block:: text

   routed, extracted ss: setup WNS -27.0 ps TNS -676.2 ps, hold WNS -16.7 ps TNS -16.7 ps
   routed, extracted ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -9.2 ps TNS -32.0 ps
   [INFO RSZ-0034] Found 270 slew violations.
   [INFO RSZ-0038] Inserted 388 buffers in 248 nets.
   [INFO RSZ-0094] Found 145 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 10 buffers.
   [INFO RSZ-0051] Resized 195 instances: 14 up, 0 up match, 0 down, 181 VT
   [INFO RSZ-0046] Found 1774 endpoints with hold violations.
   legalizing 2371 new or changed cells, 168719 locked
   [INFO DRT-0199]   Number of violations = 0.
   after ECO, extracted ss: setup WNS -7.1 ps TNS -12.6 ps, hold WNS 0.0 ps TNS 0.0 ps
   after ECO, extracted ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS 0.0 ps TNS 0.0 ps

The patch inputs now hold and meet setup. The route after the ECO took about 19 ps from two
paths that the ECO had repaired to +12 ps: ``stack_threshold.pick[15]`` to
``stack_write_data[173]`` (-7.1 ps) and ``pick[8]`` to ``stack_write_data[199]`` (-5.5 ps), the
paths of finding 4 of the closure issue. The worst hold after the route is +4.3 ps at FF, and
no pin is over a slew, capacitance or fanout limit in the flow's report. Hold buffers: 5,464
after the tree and 7,200 in all (r17: 5,061 and 9,009).

Trial C: setup by threshold voltage on the final routes
-------------------------------------------------------

The two misses are 7 ps on paths whose first stages are BUFx2 cells driving the wide fan-out
of ``pick`` (98 to 130 ps each at SS), with the launching register clocked 87 ps after the
capturing one. A cell swapped for its SLVT twin keeps its footprint and pins, so no wire
changes. ``vt_swap.tcl`` swaps the slowest LVT or RVT stage of each path under a 3 ps margin at
SS, one at a time, and undoes a swap where the endpoint gains nothing, where the worst setup
slack falls, or where the worst hold slack at SS, TT or FF falls. On r18's ``7_eco.odb`` with
its extraction, in a session of SS, TT and FF:

.. code-block:: text

   vt swap: _176886_ BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL (u_pipeline.stack_write_data[173]$_DFF_P_/D: -7.1 -> 5.5 ps)
   vt swap: _176952_ BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL (u_pipeline.stack_write_data[199]$_DFF_P_/D: -5.5 -> 12.8 ps)
   vt swap: _177376_ BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL (u_pipeline.stack_write_data[143]$_DFF_P_/D: 1.5 -> 8.3 ps)
   vt swap: 3 cells swapped
   WORST setup ss 5.55 hold ss 20.57 tt 12.68 ff 4.34

The first version of the script read the slack properties of OpenSTA's path objects, which
crashed the session (signal 11 in ``Properties::getProperty``); it now parses
``report_checks`` text. A second version converted slacks that OpenSTA already gives in ps, so
its hold guard compared values 10^12 too large and never acted; the figures above are from the
corrected script. Commit 3b0835f runs the swaps in ``finish.tcl``, before fill, on every build.

Sign-off of r18
---------------

Views and their checks from 01:04 to 01:22 UTC, then the full sign-off run (94 minutes at 14
jobs), on r18's final database without trial C's swaps:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 3400 s
           fail setup/func/SS: -0.007149 ns (at least 0), u_pipeline.u_stack_threshold.pick[15]$_SDFF_PN0_/QN to u_pipeline.stack_write_data[173]$_DFF_P_/D; 2 of 67987 endpoints miss, by 0.01263 ns in all
   PASS  electrical   13 of 13 items passed, 3391 s
   PASS  clocks       16 of 16 items passed, 4817 s
   PASS  routing      6 of 6 items passed, 5258 s
   SIGNOFF FAIL bm3d_ht (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Slack failed, not open, because its pending row had been taken out before the run; it is back
in ``signoff/pending``. Lock is N/A in a clone outside the project folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r18
   * - Setup at SS (sign-off)
     - -8.4 ps, 52 endpoints (patch inputs)
     - -7.1 ps, 2 endpoints (``stack_write_data``)
   * - Hold, worst corner (sign-off)
     - +9.9 ps
     - +2.1 ps (FF, ``patch_x[4]`` to its register)
   * - Pins over the slew limit at SS
     - 5 (worst 0.350 ns)
     - 0 (worst 0.305 ns)
   * - Hold buffers after the tree, in all
     - 5,061, 9,009
     - 5,464, 7,200
   * - Cell area (sign-off's cell_area_um2)
     - 27,703.8 um2
     - 26,996.7 um2
   * - Utilization (sign-off's figure, own check)
     - 50.52%, own check fails
     - 49.69%, own check passes
   * - Power at TT on the workload
     - 131.5 mW
     - 123.0 mW (clock 26.2 mW)
   * - IR drop VDD / VSS at the feed points
     - 2.27% / 2.11%
     - 2.25% / 2.06%
   * - Wire, vias
     - 1,382,875 um, 1,820,401
     - 1,379,950 um, 1,816,520
   * - Clock-pin slew at TT, patch port skew at SS
     - 46.8 ps, 45.0 ps
     - 46.9 ps, 45.9 ps (bar 47.2)

Sign-off's timing group on trial C's database
---------------------------------------------

``finish.tcl`` of commit 3b0835f on r18's ``7_eco.odb`` (in ``/var/cache/bm3d_ht/vtfinal``,
with r18's other files linked), then ``signoff run signoff/bm3d_ht.toml --only timing -j 6``
from a clone of that commit:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1589 s
   PASS  parasitics   3 of 3 items passed, 1591 s
   PASS  slack        36 of 36 items passed, 1595 s
   PASS  corners      11 of 11 items passed, 1595 s
   PASS  constrained  19 of 19 items passed, 2925 s
   PASS  exceptions   3 of 3 items passed, 2925 s
   PASS  clocks       16 of 16 items passed, 2926 s
   PASS  sdc          21 of 21 items passed, 2926 s
   SIGNOFF PARTIAL bm3d_ht (not signed off): 8 passed; not run: lock, design, bench, ...

Setup +5.5 ps at SS, hold +2.1 ps at FF. The layout checks (drc, lvs, routing) were not run on
this database, and its GDS was not written again; a swap changes a cell's implant layers only.
``check_floorplan.tcl`` on it: utilization 49.69%, SLVT share 1.26%, clean.

Own checks of r18
-----------------

``check_floorplan.tcl``: clean (utilization 49.69%, port registers within their bounds, patch
1.8 um, SLVT share 1.26%). ``check_gds_layers.py``: no shape on V7, M8, V8 or M9. Scan shift:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 0 mismatches, 0 unknown                 (Verilator)
   SCAN SHIFT PASS: 16 chains, 0 mismatches, 0 unknown                 (Icarus)
   icarus: compile 23 s, run 1268 s, pattern 2198 bits

The first invocation of make ran 1 h 1 min 36 s to the ECO stop, the second 3 h 5 min 38 s
(``/usr/bin/time -v``), 26.3 GB resident at most. Its exit status is 2 because sign-off failed;
no own check failed.

Not done
--------

r18 is two invocations of make on one build, not ``make signoff`` in one piece. Run r19,
``make signoff`` from a clean checkout of commit d6143a2 (with the swaps), was started at 02:17
UTC while this record was written.
