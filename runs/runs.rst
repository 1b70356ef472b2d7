Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - SS WNS (ps)
     - SS TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Cell area (um2)
   * - r01
     - 9b55f50
     - global placement
     - -567
     - -270
     - -14.0 (FF, ideal clocks)
     - not routed
     - not run
     - 21,404 (synthesis)
   * - r02
     - d542f0b
     - placement
     - -144
     - -123
     - -13.7 (FF, ideal clocks)
     - not routed
     - not run
     - 27,175 (placed, without taps and macros)
   * - r03
     - d542f0b
     - placement (scan chains as columns)
     - -131
     - -131
     - -14.2 (FF, ideal clocks)
     - not routed
     - not run
     - 27,160 (placed, without taps and macros)
   * - r04
     - 1f894a5
     - placement
     - -154.5
     - -9.9
     - -14.5 (FF, ideal clocks)
     - not routed
     - not run
     - 23,828 (placed, without taps and macros)
   * - r05
     - 8576cde
     - placement, stopped in electrical repair
     - not reached
     - not reached
     - not reached
     - not routed
     - not run
     - not reached
   * - r06
     - 1f894a5
     - clock tree trial on r04's placement
     - -321.5 (after the tree, before repair)
     - -112
     - -139.3 (SS), -123.6 (FF)
     - not routed
     - not run
     - 23,828 (placed)
   * - r07
     - 3ddd456
     - global route (trial)
     - -126.1 placed, -217.5 after the tree, -226.8 at global route
     - -40.8, -26.7, -54.7
     - -116.8 (SS), -101.3 (FF) at global route
     - 0
     - not run
     - 24,249 (placed)
   * - r08
     - be67180
     - placement
     - -20.9
     - -0.43
     - -14.3 (FF, ideal clocks)
     - not routed
     - not run
     - 24,452 (placed)
   * - r09
     - be67180
     - routed, fill, GDS
     - -21.5 placed, -47.6 after the tree, -38.8 at global route
     - -0.4, -0.18, -0.11
     - -126.9 (SS), -101.7 (FF) at global route
     - 0
     - 0 router markers (43,873 after the first iteration)
     - 26,357 (global route)
   * - r10
     - be67180
     - clock tree (stopped in hold repair)
     - -21.5 placed, -137.2 after the tree
     - -0.15, -19.7
     - -138.5 (SS), -136.5 (FF) after the tree, before repair
     - not routed
     - not run
     - not measured
   * - r11
     - be67180
     - routed, fill, GDS, full sign-off
     - -19.7 placed, -201.7 after the tree, -32.2 at global route, -75.6 routed and extracted (sign-off)
     - -0.33, -0.36, -0.04, -0.4 (sign-off, 21 endpoints)
     - -57.0 (SS), -63.0 (FF) at global route; sign-off -59.6 (SS), -57.7 (TT), -54.2 (FF)
     - 0
     - 0 router markers (43,469 after the first); sign-off drc passes
     - 27,251 (routed, without fill)
   * - r12
     - be67180
     - make signoff in one piece from a clean checkout (commit 0c4f079): GDS, views, full sign-off, own checks; byte for byte r11
     - as r11
     - as r11
     - as r11
     - 0
     - 0 router markers; sign-off drc passes
     - 27,251 (routed, without fill)
   * - r13
     - be67180
     - ECO trial on r11's route: repair, legalization, global routes, detailed route again
     - -75.6 routed (input), -46.4 after repair (estimates), -25.7 routed again and extracted (flow)
     - -0.40, -0.05, -0.09
     - after repair >= 0 (SS, FF); routed and extracted (flow) >= 0 (SS), -4.1 (FF, 4 endpoints)
     - not reported (incremental global route)
     - 0 router markers after 8 iterations (45,038 after the first)
     - about 28,044 (routed, without fill; +793)
   * - r14
     - be67180
     - clock tree trials (split clock gates; balance to the median), not routed
     - -147.2 after the tree (estimates, trial 2)
     - -23.4 after the tree
     - after repair -20.3 (SS), -42.3 (FF); 13,541 hold buffers
     - not routed
     - not run
     - not measured
   * - r15
     - be67180 (netlist of 178403b identical)
     - routed, extracted, ECO repair (ECO route stopped)
     - 0.0 placed, -2.8 at global route, -13.0 routed and extracted (flow)
     - -0.18 routed
     - 0 at global route; routed -0.8 (TT), -7.3 (FF); 4,597 hold buffers after the tree
     - 0
     - 0 router markers after the 5th iteration (45,041 after the first)
     - 25,251 placed
   * - r16
     - be67180
     - hand-off views on r11's final database
     - as r11
     - as r11
     - as r11
     - as r11
     - as r11
     - as r11
   * - r17
     - 178403b
     - make signoff in one piece from a clean checkout (commit 7149d99): ECO, GDS, views, full sign-off, own checks
     - -10.4 at global route, -24.1 routed and extracted (flow), 0.0 after the ECO (flow)
     - -0.17 routed, 0 after the ECO (flow); sign-off -0.35 (52 endpoints, -8.4 ps)
     - routed -3.1 (TT), -6.2 (FF); after the ECO 0 (flow); sign-off met at every corner (+9.9); 9,009 hold buffers in all
     - 0
     - 0 router markers after the ECO's route
     - 27,704 (sign-off)
   * - r18
     - 178403b
     - make signoff (commit d3cca7b, resumed at the ECO stage on dc8c5b6): ECO, GDS, views, full sign-off, own checks; trials A to C
     - -4.3 at global route, -27.0 routed and extracted (flow); sign-off -7.1 (2 endpoints); +5.5 after trial C's SLVT swaps (sign-off timing group)
     - sign-off -0.013
     - routed -16.7 (SS), -9.2 (FF); sign-off met at every corner (+2.1 at FF); 7,200 hold buffers in all
     - 0
     - 0 router markers after the ECO's route
     - 26,997 (sign-off)
   * - r19
     - 178403b
     - make signoff (clean checkout of commit d6143a2), stopped in the ECO's detailed route by the end of a machine session; resumed to the final database and GDS (same three SLVT swaps as trial C)
     - as r18 up to the ECO; +5.5 after the swaps (flow)
     - as r18
     - as r18
     - 0
     - 0 router markers after the ECO's route
     - as r18
   * - r20
     - 178403b
     - make signoff (clean checkout of commit 4104f9e), stopped in the detailed route: that commit's pending list held a row under which nothing would fail
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not reached
   * - r21
     - 178403b
     - make signoff in one piece from a clean checkout (commit 3f77fad): SIGNOFF PASS, every own check passes; ``signoff run --release`` on its database: SIGNOFF PASS (29 passed), release 1.0
     - -4.3 at global route, -27.0 routed and extracted (flow); sign-off +5.5 after the fill stage's SLVT swaps
     - sign-off 0
     - sign-off met at every corner (+2.1 at FF); 7,200 hold buffers in all
     - 0
     - 0 router markers after the ECO's route
     - 26,997 (sign-off)
   * - r22
     - 178403b
     - power breakdown by group of r21's final database on sign-off's parasitics and workload activity (123.04 mW, equal to sign-off)
     - as r21
     - as r21
     - as r21
     - as r21
     - as r21
     - as r21
   * - r23a to r23k
     - 178403b
     - clock tree trials on r21's placement, judged at the tree stage (placement estimates): tree-stage power from 123.5 to 112.5 to 116.6 mW, hold buffers after the tree 3,097 to 13,248
     - -186 to -106 after the tree, before repair
     - not routed
     - 3,097 to 13,248 hold buffers after the tree
     - not routed
     - not run
     - not read
   * - r24
     - 178403b
     - make signoff in one piece from a clean checkout (commit fc9159d), the tree for power: SIGNOFF FAIL (electrical: 5 slew pins at SS; clocks: patch port registers 54.0 ps before the mean), 25 checks passed, power 112.32 mW
     - -65.6 at global route, -15.4 routed and extracted (flow); sign-off +1.1
     - sign-off 0
     - sign-off met at every corner (+5.4 at FF); 4,860 hold buffers in all
     - 0
     - 0 router markers after the ECO's route
     - 25,913 (sign-off)
   * - r25
     - 178403b
     - hold swaps of threshold voltage on r21's ECO database (fill stage of commit 89f5cd8), then ``signoff run --only slack`` on it
     - sign-off +5.5
     - sign-off 0
     - sign-off +7.4 at FF
     - as r21
     - as r21
     - as r21
   * - r26
     - 178403b
     - make signoff in one piece from a clean checkout (commit d9aafb7), with r23l's taps, r25's hold swaps and the slew swaps: SIGNOFF FAIL (slack: setup at SS on 28 patch input paths; clocks: patch port registers 48.0 ps before the mean), 25 checks passed, power 112.30 mW
     - -18.5 routed and extracted (flow); sign-off -4.9
     - sign-off -0.050
     - sign-off met at every corner (+3.7 at FF); 4,172 hold buffers in all
     - 0
     - 0 router markers after the ECO's route
     - 25,861 (sign-off)
   * - fin26
     - 178403b
     - fill stage of commit c915e47 on r26's ECO database (setup allowance at the input port registers, launch swaps for hold), then ``signoff run --only timing`` on it
     - sign-off +3.6 (``gen_bank[1]`` bank controller, an internal path)
     - sign-off 0
     - sign-off met at every corner (+8.1 at FF), slack check 36 of 36
     - as r26
     - as r26
     - as r26
   * - r27
     - 178403b
     - make signoff in one piece in release mode (``SIGNOFF_MODE=--release``) from a clean clone of commit a4e7d35 beside the project folder: SIGNOFF PASS, 29 checks passed with lock judged, power 112.38 mW; release 1.1
     - -33.9 routed and extracted (flow); sign-off +3.9
     - sign-off 0
     - sign-off met at every corner (+6.0 at FF in both modes); 4,286 hold buffers in all
     - 0
     - 0 router markers after the ECO's route
     - 25,875 (sign-off)
   * - r28
     - 417ea93 (patches in eco/)
     - release 1.2's functional ECO on a copy of r27's build, incremental route of the touched nets, sign-off of bm3d_ht_eco in record mode: SIGNOFF PASS, 29 checks passed with frozen judged
     - flow's extraction met; sign-off +3.8
     - sign-off 0
     - sign-off met at every corner (+6.2 at FF in both modes)
     - 0
     - 0 router markers after the ECO's route
     - 25,965 (sign-off)
   * - r29
     - 417ea93 (patches in eco/)
     - release 1.2 from a clean clone of 6b04a95 and c10a434 in two invocations: base equal to r27's by digest, ECO equal to r28's, sign-off of bm3d_ht_eco in release mode: SIGNOFF PASS, 30 checks passed with lock, frozen and record judged
     - sign-off +3.8
     - sign-off 0
     - sign-off met at every corner (+6.2 at FF in both modes)
     - 0
     - 0 router markers after the ECO's route
     - 25,965 (sign-off)
   * - r30
     - 417ea93 (patches in eco/)
     - release 1.2 in one piece: make signoff SIGNOFF_MODE=--release once from a clean clone of c10a434 beside the project folder, 3 h 12 min 48 s, 25.9 GB; base equal to r27's and ECO equal to r29's by digest; sign-off of bm3d_ht_eco in release mode: SIGNOFF PASS, 30 checks passed with lock, frozen and record judged; release 1.2
     - sign-off +3.8
     - sign-off 0
     - sign-off met at every corner (+6.2 at FF in both modes)
     - 0
     - 0 router markers after the ECO's route
     - 25,965 (sign-off)
   * - r31
     - be67180 (frozen RTL, LANES 8 and 4)
     - throughput measurement, no layout: tests/throughput/measure.py, frame change 1,796 cycles at H = 32 and 38 (one case each), LANES 4 154 cycles a group
     - not a layout run
     -
     -
     -
     -
     -
   * - r32
     - 0d23c40 (patches in eco/ and eco/1.3/)
     - release 1.3's ECO on 1.2's database rebuilt in the same folder, in steps; sign-off of bm3d_ht_eco13 in record mode: SIGNOFF PASS, 29 checks passed
     - sign-off +3.8
     - sign-off 0
     - sign-off met at every corner (+6.3 at FF in both modes)
     - 0
     - 0 router markers after the ECO's route
     - 25,968 (sign-off)
   * - r33
     - 0d23c40 (patches in eco/ and eco/1.3/)
     - release 1.3 in one piece: make signoff SIGNOFF_MODE=--release once from a clean clone of e90db7b beside the project folder, 4 h 45 min 48 s, 26.4 GB; base equal to r27's and 1.2 and 1.3 equal to r32's by digest; sign-off of bm3d_ht_eco13 in release mode: SIGNOFF PASS, 30 checks passed with lock, frozen and record judged; release 1.3
     - sign-off +3.8
     - sign-off 0
     - sign-off met at every corner (+6.3 at FF in both modes)
     - 0
     - 0 router markers after the ECO's route
     - 25,968 (sign-off)
   * - r34
     - be67180 (frozen RTL, LANES 8 and 4)
     - throughput measurement, no layout: 16 seeds and three pclk offsets a class; frame change 1,796 to 1,802 at H = 32, to 1,806 at H = 38, 1,528 to 1,536 at H = 40; LANES 4 3,256 to 3,258 from beat to beat at H = 32
     - not a layout run
     -
     -
     -
     -
     -

Records: ``r01_first_global_placement.rst``, ``r02_placement.rst``, ``r03_scan_columns.rst``,
``r04_smaller_netlist.rst``, ``r05_stopped_placement.rst``, ``r06_first_clock_tree.rst``,
``r07_reset_copies.rst``, ``r08_placed_in_budget.rst``, ``r09_routing.rst``,
``r09_full_signoff.rst``, ``r10_clock_balance.rst``, ``r11_balanced_tree.rst``,
``r11_signoff.rst``, ``r12_one_piece.rst``, ``r13_eco_trial.rst``, ``r14_clock_tree.rst``, ``r15_closure_tree.rst``,
``r16_views_handoff.rst``, ``r17_one_piece.rst``, ``r18_one_piece.rst``, ``r21_one_piece.rst`` (with r19 and r20),
``r22_power_breakdown.rst``, ``r23_clock_tree_trials.rst``, ``r24_one_piece.rst``, ``r25_hold_swaps.rst``, ``r26_one_piece.rst`` (with trials fin26 and t26p), ``r27_one_piece.rst`` (release 1.1, with the
clock estimate trials), ``r28_eco.rst`` (release 1.2's ECO), ``r29_release.rst`` (release 1.2's release run in two invocations), ``r30_one_piece.rst`` (release 1.2's release run in one piece), ``r31_throughput.rst``, ``r32_eco.rst`` (release 1.3's ECO), ``r33_one_piece.rst`` (release 1.3's release run in one piece), ``r34_throughput.rst``, and ``own_checks.rst`` for the project's
own checks. Placed pictures:
``r04_placed.png``, ``r08_placed.png``, ``r09_placed.png``, ``r11_placed.png``, ``r17_placed.png``; routed:
``r17_routed.png``, ``r18_routed.png`` (``flow/scripts/save_image.py`` on the final DEF, with
``SHOW_LAYERS="M2 M3 M4 M5 M6 M7"``). Final: ``r21_final.png``, generated by
``flow/scripts/draw_layout.py`` from r21's final DEF with
``make layout-picture BUILD=<r21's build/flow> PICTURE_RUN=r21``, ``r26_final.png`` from r26's and ``r27_final.png`` from r27's (release 1.1), ``r28_final.png`` from r28's (release 1.2) and ``r32_final.png`` from r32's (release 1.3). It draws the SRAM macros, the
share of area that standard cells cover (fill and tap cells left out) and the VDD and VSS straps
on M6 and M7, and leaves out signal routing.
