r12: make signoff in one piece from a clean checkout
====================================================

``git clone`` of commit 0c4f079 (RTL be67180, the freeze; flow as run r11 with the thread counts
pinned per stage) into a fresh folder under ``/var/cache``, ``build`` a link to an empty folder
there, then, with an empty environment apart from ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` and an empty ``HOME``::

   /usr/bin/time -v make signoff

Started 10:47:52, ended 14:40:54: 3 h 53 min (233 minutes) by ``/usr/bin/time -v``, 392% of
a CPU on average. Exit status 0: every part of the target ran, and the sign-off run returns 0
when every failing item is under a pending row (verdict SIGNOFF OPEN).

Peak memory: 25.9 GB resident in the largest single process (``/usr/bin/time -v``, which
reports the largest of the waited-for processes). The machine's used memory, sampled every 15 s,
peaked at 45.8 GB, but that figure includes other work that ran beside the run (the ECO trials
of r13, at four to fourteen threads, up to 28 GB); it is not the run's own.

Stage times (from the outputs' times; the r13 trials ran beside every stage from the clock tree
on, so those times are upper bounds for a quiet machine):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - libraries, synthesis
     - 10:50:19
     - 2.5
   * - floorplan, scan, global placement
     - 10:53:10
     - 2.9
   * - placement
     - 11:01:48
     - 8.6
   * - clock tree, balancing, hold repair (8 threads)
     - 11:32:33
     - 30.7
   * - global route and repair (14 threads)
     - 11:42:12
     - 9.6
   * - detailed route (14 threads; the ECO trials of r13 ran beside it)
     - 12:18:47
     - 36.6
   * - fill, final database
     - 12:20:15
     - 1.5
   * - GDS
     - 12:20:50
     - 0.6
   * - views (GDS, LEF, SPEF, Liberty SS and FF, netlist, SDC of both modes)
     - 12:31:26
     - 10.6
   * - full sign-off run, 14 jobs
     - 14:28:58
     - 117.5
   * - own checks (floorplan check, GDS layers, scan shift simulation)
     - 14:40:54
     - 12.0

The result repeats r11 exactly: ``7_final.def``, ``7_final.v``, ``7_final.gds`` and
``1_synth.v`` have the same MD5 sums as r11's (b9169b64..., 401603df..., e5d18546...,
504c49ee...), so every figure of r11 (``r11_balanced_tree.rst``) stands for r12. The stage
logs give the same figures line for line (placed -19.7 ps, TNS -327.5 ps; after the tree and
repair -201.7 ps SS, hold -40.8 ps SS and -66.5 ps FF; 0 router markers after the sixth
iteration).

The sign-off run's lines (notes and ``[open: ...]`` remarks left out, each cut at 260
characters; in the lock line, ``[locked copy]`` stands for the path the tool named, a folder
outside the repository):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no [locked copy], so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 54 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  bench        14 of 14 items passed, 90 s
   PASS  structure    7 of 7 items passed, 101 s
   PASS  coverage     3 of 3 items passed, 129 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  crossings    6 of 6 items passed, 421 s
   PASS  mutants      2 of 2 items passed, 627 s
   PASS  rtl          6 of 6 items passed, 748 s
   PASS  gatesim      20 of 20 items passed, 859 s
   PASS  grid         7 of 7 items passed, 1554 s
   PASS  drc          3 of 3 items passed, 1970 s
   PASS  power        4 of 4 items passed, 2770 s
   OPEN  electrical   7 of 13 items passed, 3443 s
           fail slew/func/SS: 281 pins over; worst _254279_/B 1.451 ns (at most 0.32), _256966_/B 1.442 ns (at most 0.32)
           fail slew/func/TT: 16 pins over; worst _254279_/B 1.316 ns (at most 0.32), _256966_/B 1.307 ns (at most 0.32)
           fail slew/func/FF: 11 pins over; worst _254279_/B 1.252 ns (at most 0.32), _256966_/B 1.241 ns (at most 0.32)
           fail slew/shift/SS: 281 pins over; worst _254279_/B 1.451 ns (at most 0.32), _256966_/B 1.442 ns (at most 0.32)
           fail slew/shift/TT: 16 pins over; worst _254279_/B 1.316 ns (at most 0.32), _256966_/B 1.307 ns (at most 0.32)
           fail slew/shift/FF: 11 pins over; worst _254279_/B 1.252 ns (at most 0.32), _256966_/B 1.241 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 3448 s
   PASS  macros       11 of 11 items passed, 3454 s
   OPEN  slack        29 of 36 items passed, 3455 s
           fail setup/func/SS: -0.075619 ns (at least 0), u_pipeline.u_stack_threshold.pick[15]$_SDFF_PN0_/QN to u_pipeline.stack_write_data[229]$_DFF_P_/D; 21 of 66293 endpoints miss, by 0.4006 ns in all
           fail hold/func/SS: -0.059628 ns (at least 0), gen_core_reset[3].u_reset_register.u_cell/QN to u_pipeline.u_stack_threshold.block[1][109]$_DFFE_PP_/SI; 635 of 66286 endpoints miss, by 6.495 ns in all
           fail hold/func/TT: -0.057749 ns (at least 0), gen_core_reset[3].u_reset_register.u_cell/QN to u_pipeline.u_stack_threshold.block[1][109]$_DFFE_PP_/SI; 1580 of 66286 endpoints miss, by 15.56 ns in all
           fail hold/func/FF: -0.054179 ns (at least 0), gen_core_reset[3].u_reset_register.u_cell/QN to u_pipeline.u_stack_threshold.block[1][109]$_DFFE_PP_/SI; 3092 of 66286 endpoints miss, by 32.57 ns in all
           fail hold/shift/SS: -0.059628 ns (at least 0), gen_core_reset[3].u_reset_register.u_cell/QN to u_pipeline.u_stack_threshold.block[1][109]$_DFFE_PP_/SI; 635 of 66276 endpoints miss, by 6.495 ns in all
           fail hold/shift/TT: -0.057749 ns (at least 0), gen_core_reset[3].u_reset_register.u_cell/QN to u_pipeline.u_stack_threshold.block[1][109]$_DFFE_PP_/SI; 1580 of 66276 endpoints miss, by 15.56 ns in all
           fail hold/shift/FF: -0.054179 ns (at least 0), gen_core_reset[3].u_reset_register.u_cell/QN to u_pipeline.u_stack_threshold.block[1][109]$_DFFE_PP_/SI; 3092 of 66276 endpoints miss, by 32.57 ns in all
   PASS  corners      11 of 11 items passed, 3455 s
   PASS  lvs          7 of 7 items passed, 3803 s
   PASS  placement    4 of 4 items passed, 4785 s
   PASS  exceptions   3 of 3 items passed, 5878 s
   PASS  constrained  19 of 19 items passed, 5879 s
   OPEN  clocks       14 of 16 items passed, 5879 s
           fail slew/func/TT: 84.911 ps (at most 60), u_pipeline.u_coeff_c1.write_data_register[43]$_DFF_P_/CLK; 43 of 32213 pins over
           fail slew/shift/TT: 84.911 ps (at most 60), u_pipeline.u_coeff_c1.write_data_register[43]$_DFF_P_/CLK; 43 of 32213 pins over
   PASS  sdc          21 of 21 items passed, 5879 s
   PASS  ir           2 of 2 items passed, 6423 s
   PASS  routing      6 of 6 items passed, 7033 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN bm3d_ht (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is N/A here: it compares the limits file with a locked copy beside the checkout, and the
fresh clone had none (in the project's own working copy it passes, as on r11). The verdict and
the open checks are those of r11, with the same figures; ``rtl`` and ``record`` now pass, since
the stale pending rows of r09 were removed after r11.

Own checks (``make own-checks``, part of ``make signoff``): all pass. ``check_floorplan.tcl`` on
the final database: clean (utilization 48.41% of 87,188 um2, outline 241.056 x 362.880 um,
1.505:1 north to south, 16 chains stitched, strap share 21.9% of M6's and 16.9% of M7's
tracks); ``check_gds_layers.py``: no shape on V7, M8, V8 or M9; scan shift simulation: ``SCAN
SHIFT PASS: 16 chains, 0 mismatches, 0 unknown`` (Verilator compile 573 s, run 89 s).
