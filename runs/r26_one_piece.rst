Run r26: make signoff in one piece for release 1.1
=================================================

``make signoff`` from a clean clone of commit d9aafb7 (in ``/var/cache/bm3d_ht/onepiece8``),
started at 22:09:19 UTC on 2026-12-26, one invocation under ``/usr/bin/time -v``. Against run r24
(commit fc9159d) it adds the SRAM taps that move only to earlier nets (trial r23l), the hold
swaps of the fill stage (run r25), the SLVT swaps of drivers of pins near the slew limit, and
the input port registers balanced to 10 ps ahead of the balance target (commit 49f60c7). Beside it
ran short analysis sessions on r24's databases up to 23:45 (section Why the routes widen the
spread), nothing during its views and the first hour of its sign-off, and from 01:28 the trials
of the fixes below (a fill stage at 14 threads, a tree stage at 4, sign-off's timing checks at 6
jobs), during the last half hour of its sign-off and its own checks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
   * - synthesis
     - 22:11:15
     - 1.9
   * - floorplan, scan, global placement
     - 22:13:31
     - 2.3
   * - placement
     - 22:21:14
     - 7.7
   * - clock tree, balance, scan order, SRAM taps, repair
     - 22:32:15
     - 11.0
   * - clock figures and global route
     - 22:37:41
     - 5.4
   * - detailed route
     - 23:03:30
     - 25.8
   * - ECO stage with its detailed route of every net
     - 23:49:38
     - 46.1
   * - fill with the threshold-voltage swaps, final database, GDS
     - 00:01:03
     - 11.4
   * - views and their checks
     - 00:24:49
     - 23.8
   * - full sign-off run, 14 jobs
     - 01:59:41
     - 94.9
   * - power breakdown and own checks
     - 02:32:38
     - 33.0

Tree stage
----------

At the tree stage (placement parasitics) the tree equals trial r23l's: 1,867 gate copies,
166 balance buffers, 2,925 hold buffers after the tree, spread of register arrivals 52.4 / 38.8 ps
at SS / FF, the slowest gate leading by 75.1 ps at SS, and every SRAM leading its earliest input
register by 34.0 ps or more at FF (``u_coeff_c0`` the least).

Routing and ECO
---------------

Global route had no overflow (M2 37.0%, M3 43.5%, M4 16.8%, M5 23.5%, M6 3.4%, M7 5.3% of
capacity used) and the detailed route ended with 0 violations. The ECO's extraction read setup at
SS -18.5 ps and hold at FF -14.2 ps before repair (r24: -15.4 and -23.2 ps). It upsized one clock
gate over 55 ps at TT (``u_buffer_b1.u_write_gate`` copy 10, split 1, ICGx5 to ICGx8DC, 63.4 ps),
inserted 383 buffers for slew and capacitance, 4 for setup and 125 hold buffers (RSZ-0032's count),
and its detailed route of every net ended with 0 violations.

``runs/r26_final.png`` draws the final database (``make layout-picture BUILD=<r26's build/flow>
PICTURE_RUN=r26``): macros, cell density and the M6 and M7 straps as on release 1.0's picture.

The fill stage (``flow/scripts/finish.tcl``) then swapped, in the flow's three-corner extraction:

- one buffer to SLVT for setup (``load_slew1129``, the enable of a clock gate copy in
  ``u_stack_threshold``, -1.3 to +27.0 ps);
- 39 cells for hold at FF, to a higher threshold voltage, nearly all hold buffers on the patch
  input registers with the 9 ps port allowance, and one AOI21x1 on ``pin_data[7]`` to
  ``beat_data[7]``, which took that path from 0.6 to 3.7 ps and left it there with no slower
  data cell;
- four register outputs to SLVT for slew at SS, the drivers of the only pins over 304 ps (the
  kit's 320 ps less 5%), worst ``_180428_/A`` from 326.9 to 260.7 ps; without them sign-off's
  ``electrical`` check would have failed again, as on r24.

Clock figures after the ECO (``clock_targets.tcl``, routed parasitics), held to the plan's
targets by ``check_clock_targets.py`` in the own checks:

.. list-table::
   :header-rows: 1

   * - Figure (target)
     - SS
     - TT
     - FF
   * - insertion delay of ``clk``, mean (at most 560 ps at SS)
     - 469.4 ps
     - 355.4 ps
     - 291.4 ps
   * - spread of register arrivals, 1st to 99th percentile (35 ps at SS, 22 ps at FF)
     - 67.8 ps (missed)
     - 51.2 ps
     - 40.0 ps (missed)
   * - slowest gate lead (100 ps at SS)
     - 64.6 ps
     - 44.2 ps
     - 32.8 ps
   * - least SRAM lead over its earliest input register (25 ps at FF)
     - 39.3 ps
     -
     - 23.7 ps at ``u_coeff_c0`` (missed); the nine others 29.7 ps or more
   * - register clock-pin slew, most (60 ps at TT)
     - 70.5 ps
     - 49.3 ps
     - 42.7 ps
   * - SRAM clock-pin slew, most (60 ps at TT)
     - 38.4 ps
     - 27.3 ps
     - 21.5 ps

Hold buffers: 2,925 after the tree (target at most 5,000), 4,172 instances in all after the ECO
(r24: 3,146 and 4,860; release 1.0: 5,464 and 7,200).

Why the routes widen the spread
-------------------------------

The spread of register arrivals is met by no tree so far after routing, and on r24 it grew from
52.4 to 72.3 ps at SS between the tree stage and the ECO. ``flow/scripts/clock_arrivals.tcl``
writes every clock driver's and register's arrival at one corner, and
``flow/scripts/compare_clock_arrivals.py`` compares two such files. Run on r24's tree-stage
database (placement estimates, clock wires at M5's resistance and capacitance) and on its
routed database before the ECO (``7_route.spef``), both at SS, 2 threads, with the scripts of
commit 12d8ec5:

.. code-block:: text

   registers (arrival at CLK, ps)
     gated      28290  before p1/p50/p99  478.2  506.5  538.4  after  456.5  483.5  506.3  moved p1/p50/p99  -38.0  -24.1  -10.6
     balanced    2338  before p1/p50/p99  495.3  502.5  516.8  after  441.7  453.0  470.6  moved p1/p50/p99  -57.6  -50.2  -42.0
     free        1369  before p1/p50/p99  466.7  487.3  560.5  after  414.3  439.7  489.8  moved p1/p50/p99  -71.5  -47.7  -44.1
   clock drivers in both (moves in ps: input arrival, own stage delay; load after/before)
     balance buffer, drives buffers         3  input moved p50  -44.3  stage moved p50  -0.2  load ratio p50 0.95
     balance buffer, drives gates          38  input moved p50  -16.0  stage moved p50  -0.2  load ratio p50 0.98
     balance buffer, drives registers     125  input moved p50  -47.5  stage moved p50  -1.0  load ratio p50 0.97
     drives buffers                       267  input moved p50  -42.0  stage moved p50  -1.8  load ratio p50 0.90
     drives gates                         460  input moved p50  -22.2  stage moved p50  -0.9  load ratio p50 0.97
     drives registers                    1829  input moved p50  -23.7  stage moved p50  -1.0  load ratio p50 0.98

("drives registers" holds the 1,867 gate copies and the tree builder's buffers of free leaves.)
Every cell's own delay and every load moved by 2 ps or less, and the gate copies' delays by 1 ps
(a separate run of the same sessions on the copies: 49.7 ps estimated, 48.7 routed, at the median).
The wires of the tree moved: after routing, the registers behind gates arrive 24 ps earlier than
estimated, while the free registers and the balanced ones arrive 48 to 50 ps earlier. The
balance, which aligned them at the tree stage, so leaves the ungated registers about 25 ps
early after routing, and the spread grows by that much. Not measured: which wires (layer,
length) carry the difference, and whether a global route of the clock nets predicts it. On r26
the least SRAM lead at FF fell from 34.0 ps at the tree stage to 23.7 ps after the ECO
(``u_coeff_c0``); whether the same move of the wires causes it was not measured register by
register.

``make clock-arrivals`` on r26's own databases (the same sessions, from commit 12d8ec5) gave the
same picture: the gated registers moved 31.6 ps earlier at the median, the balanced ones 50.5 ps
and the free ones 46.5 ps, and the patch registers, which led the mean by 36.0 ps at most at the
tree stage, led it by 54.8 ps at most after routing in this extraction (sign-off: 48.0 ps).

What would answer it, not tried: balancing on the routed clock (a balance pass in the ECO stage
on extracted parasitics, delaying the early free leaves), or an estimate of the clock wires
taken from routed parasitics in place of M5's values.

Sign-off
--------

The full sign-off run gave:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 2426 s
           fail setup/func/SS: -0.004873 ns (at least 0), patch_data[155] to u_pipeline.u_patch_input.pin_data[155]$_DFF_P_/D; 28 of 68027 endpoints miss, by 0.04996 ns in all
   FAIL  clocks       15 of 16 items passed, 4163 s
           fail port_skew/func/SS/clk: 0.048041 ns (at most 0.04715), u_pipeline.u_patch_input.pin_data[72]$_DFF_P_/CLK at 0.3918, mean 0.4398; 11 of 272 port registers over
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... cell_area_um2=25861 wire_length_um=1.3695e+06 power_mw=112.3 period_ns=0.943 setup_slack_ns=-0.004873 hold_slack_ns=0.003676 ...
   SIGNOFF FAIL bm3d_ht (not signed off): 25 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them electrical (the slew swaps held every pin under 320 ps),
power (112.3 mW against the goal of 115 mW), ir, drc, lvs, routing, equivalence and gate-level
simulation. Hold passed at every corner, but at FF only by +3.7 ps (``pin_data[7]`` to
``beat_data[7]`` in ``func``), under release 1.1's 5 ps. ``runs/signoff.csv`` now holds r26's
figures (``--record``); r24's are in it at commit d9aafb7.

.. list-table:: Release 1.1's targets on r26 against r24 and release 1.0 (r21)
   :header-rows: 1

   * - Target
     - r21 (1.0)
     - r24
     - r26
   * - SIGNOFF PASS
     - pass
     - FAIL: clocks, electrical
     - FAIL: slack, clocks
   * - power at TT on the workload, at most 115 mW
     - 123.04 mW
     - 112.32 mW
     - 112.30 mW
   * - hold at FF, both modes, at least 5 ps
     - +2.1 ps
     - +5.4 ps
     - +3.7 ps
   * - setup at SS
     - +5.5 ps
     - +1.1 ps
     - -4.9 ps
   * - clock targets met (``check_clock_targets.py``)
     - 3 of 9
     - 6 of 9
     - 6 of 9 (spread at SS and FF, SRAM lead at FF missed)
   * - cell area (sign-off)
     - 26,997 um2
     - 25,913 um2
     - 25,861 um2

Power breakdown and own checks
------------------------------

The power breakdown after sign-off (``build/flow/reports/power_breakdown.txt``) equals sign-off's
112.30 mW:

.. list-table::
   :header-rows: 1

   * - Group (mW at TT)
     - r21 (1.0, run r22)
     - r26
   * - clock trunk buffers
     - 9.07 (918 cells)
     - 8.16 (822)
   * - buffers below clock gates
     - 10.22 (5,481)
     - 0
   * - clock gates
     - 1.89 (1,827 copies)
     - 6.09 (1,867 copies)
   * - balance buffers
     - 2.35 (725)
     - 1.24 (166)
   * - dummy loads
     - 2.73 (1,596)
     - 0
   * - clock network, all of the above
     - 26.25
     - 15.49
   * - registers
     - 25.64
     - 25.78
   * - hold buffers
     - 0.53 (7,200)
     - 0.38 (4,172)
   * - other combinational
     - 14.00
     - 14.01
   * - SRAMs with the specification's array power
     - 56.63
     - 56.65
   * - total
     - 123.04
     - 112.31

Own checks: ``check_floorplan.tcl`` on the final database is clean (utilization 48.34%, SLVT
share 1.56%), ``check_gds_layers.py`` passes, and ``check_clock_targets.py`` fails with 3 of 9
targets missed. The two-state (Verilator) and four-state (Icarus, 19.5 minutes)
scan shift simulations pass, 16 chains, 0 mismatches, 0 unknown. ``make`` exited with status 2
(sign-off and the clock target check failed) after 4 h 23 min, 25.9 GB resident at most
(``/usr/bin/time -v``).

Trials of the fixes
-------------------

- Trial fin26: the fill stage of commit c915e47 (``finish.tcl`` at 14 threads, 6 minutes) on
  r26's ECO database. With 15 ps of setup uncertainty at the input port registers, the setup
  swaps first took 12 patch input buffers (``input578`` and others, -3.6 to -0.9 ps in that
  reading) and ``load_slew1129`` to SLVT, and the hold swaps then moved 10 of them back to LVT and
  undid every step that would have taken setup under 3 ps. The launch swap took
  ``pin_data[7]`` from LVT to RVT, and ``beat_data[7]`` from +3.7 to +13.5 ps at FF. 40 hold swaps
  and the same 4 slew swaps in all. Sign-off's timing checks (``signoff run --only timing``, 6 jobs)
  on its final database (27 minutes to the slack check) gave ``slack`` 36 of 36 passed, with
  setup at SS +3.6 ps (an internal path of the
  ``gen_bank[1]`` bank controller, where r26 read -4.9 ps on ``patch_data[155]``), hold at FF
  +8.1 ps in both modes (r26: +3.7 ps) and at SS +18.1 ps, and ``electrical`` and ``corners`` passed.
  Its ``clocks`` check failed exactly as r26's (port skew 48.041 ps at ``pin_data[72]``, 11 of
  272 port registers over), since the tree is r26's, and every other check of the timing group
  passed (52 minutes in all):

  .. code-block:: text

     figures: period_ns=0.943 setup_slack_ns=0.003581 hold_slack_ns=0.008116 ...
     SIGNOFF FAIL bm3d_ht (not signed off): 7 passed; failed: clocks; not run: lock, design, ...
- Trial t26p: the tree stage of commit c915e47 from r21's placement (4 threads, 12 minutes), with
  ``clock_arrivals.tcl`` at SS: the patch registers lead the mean arrival by 2.5 ps or less for 90%
  of them (r26's tree stage: 32.4 ps), by 29.4 ps at most (three registers of one unbalanced leaf;
  r26: 36.0 ps), with 182 balance buffers (166) and 2,898 hold buffers after the tree (2,925).
  The spread at SS fell from 52.4 to 50.4 ps, and the other tree figures at SS did not move. No route was run, so the port skew after routing is a
  prediction from the move measured on r26.
