Run r24: make signoff in one piece with the tree for power
=========================================================

``make signoff`` from a clean clone of commit fc9159d (in ``/var/cache/bm3d_ht/onepiece7``),
started at 17:51:03 UTC, one invocation under ``/usr/bin/time -v``. The tree is that of trial
r23k (``runs/r23_clock_tree_trials.rst``) with the SRAM lead at 65 ps: gate copies with no tree
below them, sized by load and split where their registers spread, no dummy loads, SRAM taps,
balance ahead of the gates. The hold swaps (run r25) and the taps' fix (trial r23l) came after
this commit. Low-priority tree trials r23l to r23n and the sign-off check of run r25 ran beside
it up to its sign-off; nothing else ran during its sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
   * - synthesis
     - 17:53:03
     - 2.0
   * - floorplan, scan, global placement
     - 17:55:29
     - 2.4
   * - placement
     - 18:03:19
     - 7.8
   * - clock tree, balance, scan order, SRAM taps, repair
     - 18:14:10
     - 10.9
   * - clock figures and global route
     - 18:19:56
     - 5.8
   * - detailed route
     - 18:45:08
     - 25.2
   * - ECO stage with its detailed route of every net
     - 19:24:07
     - 39.0
   * - fill with the SLVT swaps (none needed), final database, GDS
     - 19:32:46
     - 8.7
   * - views and their checks
     - 19:54:29
     - 21.7
   * - full sign-off run, 14 jobs
     - 21:23:54
     - 89.4
   * - power breakdown and own checks
     - 21:54:40 (stopped)
     - 30.8

Routing
-------

Global route had no overflow (M2 36.9%, M3 43.4%, M6 3.5%, M7 5.4% of capacity used) and the
detailed route ended with 0 violations. The ECO's extraction read setup at SS -15.4 ps (r21:
-27.0) and hold -23.2 ps at FF before repair. It upsized one clock gate over 55 ps at TT
(``u_buffer_b1.u_write_gate`` copy 10, split 1, ICGx5 to ICGx8DC, 69.9 ps), inserted 392
buffers for slew and capacitance and 44 hold buffers (r21: 1,736), and its route left setup and
hold met in the flow's extraction, so the fill stage swapped no cell.

Sign-off
--------

The full sign-off run (89 minutes at 14 jobs, alone on the machine) gave:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2205 s
           fail slew/func/SS: 5 pins over; worst _180391_/A 0.3452 ns (at most 0.32), _159600_/A2 0.3346 ns (at most 0.32)
   FAIL  clocks       15 of 16 items passed, 4069 s
           fail port_skew/func/SS/clk: 0.053995 ns (at most 0.04715), u_pipeline.u_patch_input.pin_data[72]$_DFF_P_/CLK at 0.3907, mean 0.4447; 65 of 272 port registers over
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... cell_area_um2=25913 wire_length_um=1.3701e+06 power_mw=112.32 period_ns=0.943 setup_slack_ns=0.001107 hold_slack_ns=0.00543 ...
   SIGNOFF FAIL bm3d_ht (not signed off): 25 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them slack (36 of 36), power (112.32 mW, against the goal of
115 mW), ir, drc, lvs, routing, equivalence and gate-level simulation. The lock is not applicable
in a clone outside the project folder. ``runs/signoff.csv`` now holds r24's figures; r21's are
in it at commit 3f77fad.

.. list-table:: Release 1.1's targets on r24 against release 1.0 (r21)
   :header-rows: 1

   * - Target
     - r21 (1.0)
     - r24
   * - SIGNOFF PASS
     - pass
     - SIGNOFF FAIL: clocks, electrical
   * - power at TT on the workload, at most 115 mW
     - 123.04 mW
     - 112.32 mW
   * - hold at FF, both modes, at least 5 ps
     - +2.1 ps
     - +5.4 ps (``reference[1][117]`` to ``reference[1][154]`` in the patch input)
   * - setup at SS
     - +5.5 ps
     - +1.1 ps
   * - clock-pin slew at TT, registers / SRAMs, at most 60 ps
     - 46.9 / 69.0 ps
     - 55.2 / 27.3 ps
   * - insertion delay, mean at SS, at most 560 ps
     - 515.2 ps
     - 474.6 ps
   * - register arrival spread SS / FF, at most 35 / 22 ps
     - 61.6 / 36.0 ps
     - 72.3 / 45.4 ps (missed)
   * - slowest gate lead at SS, at most 100 ps
     - 140.7 ps
     - 65.3 ps
   * - least SRAM lead at FF, at least 25 ps
     - 17.2 ps
     - 8.3 ps, SRAM A3 (missed)
   * - hold buffers after the tree, at most 5,000
     - 5,464
     - 3,146 (4,860 in all after the ECO, against 7,200)

The tree figures are the flow's (``clock_targets.tcl`` after the ECO), which
``check_clock_targets.py`` reads in the own checks.

Power breakdown and own checks
------------------------------

The power breakdown that follows sign-off (``build/flow/reports/power_breakdown.txt``) gives
112.325 mW, equal to sign-off's: clock network 15.50 mW (r21: 26.25), of which trunk buffers
8.17, clock gates 6.09, balance buffers 1.24, no buffer below a gate and no dummy load;
registers 25.78; hold buffers 0.43; other combinational cells 13.97; SRAMs 30.64 plus the
specification's 26.

Own checks: ``check_floorplan.tcl`` on the final database is clean (utilization 48.40%, SLVT
share 1.17%), ``check_gds_layers.py`` passes, the two-state scan shift simulation passes
(16 chains, 0 mismatches, 0 unknown), and ``check_clock_targets.py`` fails with 3 of 9 targets
missed (spread at SS and FF, SRAM lead at FF). The four-state scan shift simulation was running
when a stray ``kill`` from another shell of this session stopped the make at 21:54:40, so it
gave no result; ``make`` exited with status 2 after 4 h 3 min, 25.9 GB resident at most. The
four-state run was not repeated.

What failed and what follows
----------------------------

- ``electrical``: five pins at SS over the kit's 320 ps, up to 345 ps, all on two register
  outputs, ``u_buffer_b1.write_data_register[127]`` (SDFHx2, RVT, to an SRAM input) and
  ``candidate_read_data[394]`` (SDFHx1, LVT), which the ECO's repair had left with its 20% in hand
  before the route. Commit 49f60c7 swaps such drivers to SLVT in the fill stage
  (``vt_swap_slew``). On r24's ECO database it swapped exactly these two and took the worst pin
  from 345.2 to 275.8 ps (trial ``fin24``, with the setup and hold swaps of commit 89f5cd8: no setup
  swap, 25 hold swaps).
- ``clocks``: the patch input registers, left on their early leaves by the balance, led the
  mean arrival by 54.0 ps at SS, against sign-off's 5% of the period (47.2 ps); on r21 they led by
  45.9 ps. At the tree stage they led by 36 ps, so the routes added 18 ps. Commit 49f60c7
  balances those leaves to 10 ps ahead of the balance target instead of skipping them; at 25 ps
  (trial r23o) it moved none of them. It has not run past the tree stage, and it costs the patch
  inputs some hold at FF, which the hold swaps of the fill stage are there to restore.
- The SRAM lead at FF: the last pass of the taps moved A3's feed to a later net without
  measuring it again (r23l fixes that at the tree stage), and the routes took up to 15 ps more.
- The spread of register arrivals is wider than release 1.0's and the plan's target; see the
  trial record.
- Setup at SS passed by 1.1 ps in sign-off, where the flow's own extraction after the ECO read it
  met by 3 ps or more, so the fill stage's setup swaps (margin 3 ps) did nothing. The margin of
  those swaps may need to rise for the next run.
