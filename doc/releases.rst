Releases
========

A release is named by the commit that its run built, and the repository holds no tags. The run
record of each release gives its full figures.

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Commit
     - Run
     - Verdict
     - Key figures
   * - 1.0
     - first signed-off design
     - 3f77fad
     - r21
     - SIGNOFF PASS with 27 passed and every own check passing, and SIGNOFF PASS with 29 passed in
       the release run on r21's database
     - setup at SS +5.5 ps, hold at FF +2.1 ps, 123.04 mW at TT
   * - 1.1
     - clock power recovery on 1.0's RTL
     - a4e7d35
     - r27
     - SIGNOFF PASS in release mode with 29 passed and ``lock`` judged, own clock target check
       failing 2 targets (see the README)
     - setup at SS +3.9 ps, hold at FF +6.0 ps in both modes, 112.38 mW at TT
   * - 1.2
     - functional ECO on 1.1's layout (DC coefficient kept, spare cells)
     - c10a434
     - r30 (clean clone, one piece; r29 in two invocations and r28 on a copy of r27's build
       before it)
     - SIGNOFF PASS of ``bm3d_ht_eco`` in release mode with 30 passed, ``lock``, ``frozen`` and
       ``record`` judged; own checks open on the three listed clock targets
     - setup at SS +3.8 ps, hold at FF +6.2 ps in both modes, 112.38 mW at TT, 0 start cells moved, 700 nets routed again
   * - 1.3
     - functional ECO on 1.2's layout (reset handshakes)
     - e90db7b
     - r33 (clean clone, one piece; r32 in steps before it)
     - SIGNOFF PASS of ``bm3d_ht_eco13`` in release mode with 30 passed, ``lock``, ``frozen`` and
       ``record`` judged; own checks open on the three listed clock targets
     - setup at SS +3.8 ps, hold at FF +6.3 ps in both modes, 112.40 mW at TT, 0 start cells moved, 1,584 nets routed again

Release 1.0
-----------

Release 1.0 is commit 3f77fad, built by run r21 (``runs/r21_one_piece.rst``). Its ``make
signoff`` ran in one piece from a clean checkout and gave SIGNOFF PASS with 27 checks passed and
7 not applicable. These were ``lock``, since the clone stood outside the project folder, and
frozen, antenna, rebuilt, levels, faults and record, which have nothing to judge. Every own check
passed. The release run, ``signoff run --release`` on r21's database from a clone beside the
project folder, then gave SIGNOFF PASS with 29 passed and ``lock`` judged. The three attempts
before it gave no verdict, and the record explains why the release run, about 95 minutes, must
have the machine to itself (``runs/r21_one_piece.rst``, section Release runs). Runs r19 and r20
were stopped before their sign-off (same record, sections Run r19: stopped by the end of a
machine session, and Run r20: stopped, a stale pending row).

The RTL is frozen at commit be67180, with ``LANES`` at 8. Commit 178403b later moved the
transforms' shared coefficient tables and carry-save helpers into one include file, and the
synthesized netlist stayed byte for byte the same. The freeze figures (the plan, section Outline)
are in the locked limits, and ``flow/scripts/freeze_outline.tcl`` gives them from a final
database and the scan netlist's area. The die is fixed at 237.654 x 356.400 um, and the grid
is fed only at the 54 VDD and 54 VSS points on M7 that the limits list. Commits after 3f77fad
change only records, documents and, for release 1.1, the flow. ``runs/r21_final.png`` draws
1.0's final database, and the README of commit 7119be9 holds the full table of targets against
r21's figures.

What the release closed:

- The specification, the interface, the review table and the integration notes, the bit-exact
  reference model and the cases it writes.
- Full-size RTL, one module per file. The self-checking top-level testbench (ten runs), a
  four-state Icarus run (``tests/xcheck/``), mutants and coverage in CI.
- Constraints for the ``func`` and ``shift`` modes, and the flow from the seven-layer set-up to
  GDS and the hand-off views, with the project's own checks.
- The clock tree, redesigned at its cause (runs r14, r15 and r17, the plan, section Clock tree).
  Clock gates are split into 1,827 copies of at most 16 registers each, so that every gate is a
  sink at the bottom of the tree. Free leaves are balanced to the median (741 buffers, against
  4,103 on r11). Scan chains are reordered by clock leaf after the tree (leaf crossings from
  21,533 to 4,920). SRAM clock pins were moved up the tree until each SRAM is clocked ahead of its
  input registers. The BUFx12 buffers that the tree builder puts below each gate copy are made
  BUFx4 or BUFx8 (5,481 on r18, about 650 um2). Hold buffers after the tree fell from 18,546
  (r11) to 5,464, and to 7,200 in all with the ECO's (r11 and its ECO trial: 29,009).
- Port registers. The patch and pixel registers are held at their pins through global placement,
  and each core scan chain starts and ends at its pins. The floorplan check holds each to a bound
  from its port budget (the plan, section Port registers). ``patch_feed``'s register, 215 um from
  its pin on r11, is within 2 um.
- ``scan_mode`` and ``scan_en`` are free in the flow's sessions, so repair buffers their trees to
  the slew limit before routing (r11: 1.45 ns on the ``scan_mode`` tree), and placement repairs
  slew and capacitance with a fifth in hand.
- The ECO stage, under make between detailed routing and fill. It runs extraction, clock figures
  at each corner, upsizing of clock drivers over 55 ps at TT (listed by a TT session), electrical
  repair with a 20% margin, setup repair to a 12 ps margin that hold buffers keep too, and hold
  repair to 12 ps at SS, TT and FF on extracted parasitics. It ends with a detailed route of every
  net, skipped when it changes no cell. The fill stage first swaps cells on any path still under
  3 ps at SS to SLVT, which needs no new wire (``flow/scripts/vt_swap.tcl``, from commit 3b0835f).
- Clock figures per clock at SS, TT and FF after the tree, the route and the ECO
  (``flow/scripts/clock_targets.tcl``), one corner a session.
- The M6 and M7 straps centred on the feed points. Up to r15 they stood half a strap west of
  them, and the floorplan check now wants each point inside its strap.
- Hand-off views from make (r16 on r11's database, r17, r18 and r21 on the final one). These are
  the GDS, the LEF abstract checked and placed in a test floorplan, Liberty at SS, TT and FF each
  from its own session, SPEF per corner, the netlist, an SDC per mode that reads without
  sign-off's SDC procedures, and the measured strap share. The ``shift`` read-back times the registers
  behind the clock gates. ``make view-figures`` prints the integration notes' tables from a build.
- Setup at SS, the last class open on r18 (-7.1 ps on 2 endpoints), met by the SLVT swaps before
  fill (+5.5 ps on r21).

What stayed open, each taken up in release 1.1:

- Clock tree targets missed on r21 after the ECO, equal to r18's. The spread of register arrivals
  was 61.6 ps at SS and 36.0 ps at FF between the 1st and 99th percentile, against 35 and 22. The
  slowest clock gates led by 140.7 ps at SS against 100, some SRAMs led by only 17.2 ps at FF
  against 25, and 5,464 hold buffers were added after the tree against 5,000. Sign-off's clock and
  hold checks pass.
- Hold at FF met by 2.1 ps, a thin margin. A chip that times the block flat with its own derates
  or uncertainty may read hold misses inside the block that the Liberty views do not show (the
  integration notes, section What was not checked).

Surviving mutants
~~~~~~~~~~~~~~~~~

Five mutants of the sign-off draw survive, while 27 of 30 and 18 of 20 are caught, above the
bars. ``tests/mutants/prove_mutants.py`` (26 minutes on 2 cores, 13 of 13 as expected) checks
each against the design from a start of zeros with the clock gates as enables. Each harness is
seen to reject a mutant that does change the outputs.

- ``enable_register`` stuck at 1 in ``sram_256x128`` (bank A5) is proved equivalent.
- The reset of ``column_valid[1]`` in ``dct_inverse`` stuck at 0 is proved equivalent, with an
  invariant over every register of the unit.
- The reset value of ``inflight_eof`` inverted in ``band_output`` is proved equivalent, assuming
  that ``group_done`` comes only for a group that ``band_output`` admitted.
- ``reset || start`` stuck at 0 in ``stack_threshold`` is proved on every control register and
  output except ``write_data`` and ``survivors``. The data part is argued, not proved.
- ``row_issue`` stuck at 1 in ``dct_inverse`` (buffer 2's shift) is proved equivalent at the
  unit's outputs by induction with invariants (20 minutes). The proof assumes that aggregation
  holds the stage off no earlier than the beat of slot 5 row 3 of a group, and a hold at slot 5
  row 2 reaches the difference. The bench's earliest hold is at slot 7 row 4, and a worst-case
  stimulus holds at slot 6 row 4 (12 seeds). The assumption itself is not proved at the top level.

Release 1.1
-----------

Release 1.1 is commit a4e7d35, built by run r27 (``runs/r27_one_piece.rst``). Its ``make
signoff`` ran in one piece from a clean clone beside the project folder, with the sign-off part
in release mode (``SIGNOFF_MODE=--release``), alone on the machine. It gave SIGNOFF PASS with 29
checks passed, ``lock`` among them, and 5 not applicable (frozen, antenna, rebuilt, levels and
faults, which have nothing to judge). Two of the plan's clock tree targets stay missed, so the
own clock target check fails and ``make`` exits with status 2. Since we count a design as signed
off only when sign-off passes and every own check passes, release 1.1 is not signed off on its
own checks. It is released from r27's database with both misses listed below.

The release keeps 1.0's RTL, outline, pins, grid, limits and bench. The bench and its cases are
locked, and ``signoff lock`` passes. Its targets were:

- SIGNOFF PASS with every own check passing.
- Power at TT on the workload of at most 115 mW, a goal on ``power_mw`` in the sign-off
  configuration.
- The plan's tree targets at every corner, with the SRAM clock pins inside the slew target
  (``flow/scripts/check_clock_targets.py`` in ``make signoff``'s own checks).
- Hold at FF of at least 5 ps in both modes.

What changed:

- Power of release 1.0 by group (``flow/scripts/power_breakdown.tcl``, ``make power-breakdown``,
  ``runs/r22_power_breakdown.rst``). The clock network took 26.2 mW of 123.0 mW, 10.2 mW of it in
  the 5,481 buffers below the clock gate copies and 2.7 mW in the tree builder's dummy loads.
  ``make signoff`` now ends its sign-off part with this breakdown.
- The tree rebuilt from that table (trials r23a to r23n, ``runs/r23_clock_tree_trials.rst``, and
  the plan, section Clock tree). Gate copies drive their registers alone, sized ICGx1 to ICGx5 by
  their load and split where the registers spread too far. There are no dummy loads. Each SRAM is
  clocked by a BUFx8 tap beside its pin from a nearby tree net, and balance buffers of gated
  leaves sit ahead of the gate. At the tree stage this gave 112.7 mW against 123.5 mW for 1.0's
  tree, 3,146 hold buffers after the tree against 5,464, and the slowest gate leading by 75 ps
  against 143 ps.
- Hold swaps on the final routes (``vt_swap_hold``, commit 89f5cd8, ``runs/r25_hold_swaps.rst``).
  On 1.0's routes, sign-off's hold at FF went from +2.1 to +7.4 ps with setup at SS unchanged.
- Runs r24 (commit fc9159d, ``runs/r24_one_piece.rst``) and r26 (commit d9aafb7,
  ``runs/r26_one_piece.rst``) built the rebuilt tree in one piece from clean checkouts. r24 had
  neither r25's hold swaps nor trial r23l's tap fix, and r26 had both and the answers to r24's two
  failures. Both gave SIGNOFF FAIL with 25 checks passed and two failed.
- Commits 12d8ec5 and c915e47 answered r26's failures on setup at SS, hold at FF and port skew
  (``runs/r27_one_piece.rst``, section What r26 showed and how this run answered it). Commit
  a4e7d35 adds only ``SIGNOFF_MODE`` to the Makefile.

.. list-table:: Targets of release 1.1 by run (tree figures are the flow's after the ECO)
   :header-rows: 1

   * - Target
     - 1.0 (r21, 3f77fad)
     - r24 (fc9159d)
     - r26 (d9aafb7)
     - 1.1 (r27, a4e7d35)
   * - SIGNOFF PASS, every own check
     - SIGNOFF PASS, all pass
     - SIGNOFF FAIL on ``electrical`` (5 pins at SS up to 345 ps against 320) and ``clocks``
       (patch registers 54.0 ps before the mean at SS, against 47.2)
     - SIGNOFF FAIL on ``slack`` (setup at SS -4.9 ps on 28 patch input paths) and ``clocks``
       (patch registers 48.0 ps before the mean at SS, against 47.2). Own checks pass but the
       clock targets (3 of 9 missed)
     - SIGNOFF PASS in release mode, 29 passed with ``lock``. Own checks pass but the clock
       targets (3 of 9 missed: spread at SS and at FF, SRAM lead at FF)
   * - Power at TT on the workload, at most 115 mW
     - 123.04 mW
     - 112.32 mW
     - 112.3 mW (SRAMs 56.6 mW, an estimate)
     - 112.38 mW (clock 15.53 mW, SRAMs 56.65 mW, an estimate)
   * - Hold at FF, both modes, at least 5 ps
     - +2.1 ps
     - +5.4 ps
     - +3.7 ps (``pin_data[7]`` to ``beat_data[7]``)
     - +6.0 ps (``patch_y[5]`` to ``pin_entry[173]``)
   * - Setup at SS
     - +5.5 ps
     - +1.1 ps
     - -4.9 ps (``patch_data[155]`` to ``pin_data[155]``)
     - +3.9 ps (``pick[13]`` to ``stack_write_data[173]``)
   * - Clock-pin slew at TT, registers / SRAMs, at most 60 ps
     - 46.9 / 69.0 ps
     - 55.2 / 27.3 ps
     - 49.3 / 27.3 ps
     - 49.3 / 27.3 ps
   * - Insertion delay, mean at SS, at most 560 ps
     - 515.2 ps
     - 474.6 ps
     - 469.4 ps
     - 471.0 ps
   * - Register arrival spread SS / FF, at most 35 / 22 ps
     - 61.6 / 36.0 ps
     - 72.3 / 45.4 ps
     - 67.8 / 40.0 ps (missed)
     - 64.8 / 42.1 ps (missed)
   * - Slowest gate lead at SS, at most 100 ps
     - 140.7 ps
     - 65.3 ps
     - 64.6 ps
     - 64.8 ps
   * - Least SRAM lead at FF, at least 25 ps
     - 17.2 ps
     - 8.3 ps at SRAM A3
     - 23.7 ps at SRAM C0 (missed)
     - 22.0 ps at SRAM C0 (missed)
   * - Hold buffers after the tree, at most 5,000
     - 5,464 (7,200 in all)
     - 3,146 (4,860 in all)
     - 2,925 (4,172 in all)
     - 2,898 (4,286 in all)
   * - Cell area (sign-off)
     - 26,997 um2
     - 25,913 um2
     - 25,861 um2
     - 25,875 um2

r26 took 4 h 23 min and 25.9 GB at most, and r27 5 h 11 min and 26.1 GB at most. On r27,
sign-off's farthest port register is 29.6 ps before the mean at SS (bar 47.15 ps, r26 48.0 ps),
and 0 of 272 are over.

The release run is the sign-off part of r27, which ended at 07:41 UTC after 116 minutes. Its
``record`` check compared the run's figures with ``runs/signoff.csv``, which holds r26's figures
from r26's ``--record``, and found all 18 within their bounds. Release mode compares and does not
write, so after the run the file held r26's figures (``runs/r27_one_piece.rst``, section Sign-off in
release mode). Up to commit 03ccaba, the commits after a4e7d35 change only records, documents,
the clock arrival analysis (``make clock-arrivals``, with the global route's layer settings moved
unchanged into a procedure of ``libraries.tcl``) and the SDC read-back's report (``check_sdc.tcl``
prints the worst paths where it misses). None of them changes what the flow builds.

Open after release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Each target below was missed by three or more different attempts and is listed with its best
figure and what limits it.

- The spread of register arrivals, missed by five trees (release 1.0's, r23h's with one gate
  size, r24's, r26's and r27's). The best is 61.6 / 36.0 ps at SS / FF on release 1.0, and r27
  gives 64.8 / 42.1 ps, against 35 / 22. The clock tree builder puts the clock gates on one tree
  and the free registers on another and aligns the gates' clock pins with the free registers, so
  gated registers end a gate's delay later. ``clock_balance.tcl`` delays the early leaves to the
  median, measured at SS. The tree is balanced on placement estimates with the clock wires at
  M5's values. After routing, the registers behind gates arrive 24 to 32 ps earlier than
  estimated and the ungated ones 46 to 50 ps earlier, so the balanced leaves end about 20 ps early
  (``make clock-arrivals``, r24 and r26). On r26's tree, neither the routed clock wires'
  capacitance in the estimate (0.1417 fF/um, from ``clock_wire_rc.py``) nor the global route's
  parasitics predict that gap. The ungated registers still move 15 to 21 ps more than the gated
  ones, part of it on one 122 um wire into the gate tree (``runs/r27_one_piece.rst``, section Why
  the routes widen the spread: estimates tried). Not yet tried is a balance on the routed clock in
  the ECO stage, on extracted parasitics.
- The SRAM lead at FF, missed by four trees (17.2 ps on release 1.0, 8.3 ps on r24 at SRAM A3,
  23.7 ps on r26 and 22.0 ps on r27 at SRAM C0, against 25). Release 1.0 moved the SRAM clock pins
  up the tree until each SRAM led its input registers by 45 ps at SS. The pins then hung on trunk
  nets with up to 69 ps of slew at TT after the ECO, since sign-off's clock-pin check counts
  register pins only. From commit bbf52b2 each SRAM has a tap of its own (27.3 ps at TT on r24,
  r26 and r27). The taps give every SRAM 34 ps or more at the tree stage, but a tap's feed is
  chosen on placement estimates, and the routes moved SRAM leads at FF by up to 15 ps on r24 and
  10 ps on r26. On r26, routing moved SRAM C0's clock 12.6 ps earlier and its earliest input
  register's 22.1 ps earlier, the same move of the ungated leaves. Not yet tried are a larger lead
  at the tree stage for the taps, or the same balance on the routed clock.
- The hand-off ``shift`` SDC. OpenSTA passes no clock edge through a clock gate whose test enable
  is held at 1, so the ``shift`` read-back holds ``scan_en`` on the scan flops' SE pins instead of
  its port. It then read hold at FF of +0.4 ps in ``shift`` on r18, where sign-off read +2.1 ps.
  On release 1.1 (r27) it reads -4.2 ps (TNS -5.5 ps), where sign-off reads +6.0 ps. The worst
  path is sign-off's worst too (``patch_y[5]`` to ``pin_entry[173]``, hold buffers on an input
  port path). The ``shift`` SDC's port delays count from a reference register that the SDC writer
  chose with ``scan_en`` held at its port, where OpenSTA passes no edge through the clock gates,
  so from the mean of the ungated registers only (263.7 ps at FF in its comment, against 274.9 ps
  for all registers in sign-off). The read-back times that reference at 246.9 ps, so the read-back
  and the ``shift`` SDC's port delays are up to about 28 ps early at FF. From commit 54ff9f4,
  ``check_sdc.tcl`` prints the worst paths of a corner that misses, and it was run by hand on
  r27's views (``runs/r27_one_piece.rst``, section Hand-off views). The SDC writer is not fixed in
  1.1, and the hand-off ``shift`` SDC of release 1.1 has this offset.

Known weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The README lists these in short. Here is the detail.

- The inverse Haar's saturation to 16 bits is implemented, but no 10-bit input was found that
  reaches it, so no test covers it.
- Streams outside the fetch block contract (a reference row that jumps by more than 3, or a frame
  whose first group is not at the top) can make the block send wrong rows or stall.
- The four-state run reads the kit's fakeram_256x128 model through a filter that drops one
  specify line that Icarus cannot parse.
- The flow times in sessions with SS, TT and FF loaded. There the SDC's port budgets count from a
  reference register that arrives 5.2 ps later at FF than in a session with FF alone (r21), so the
  flow reads patch input hold better than sign-off does. At SS the same reference arrives 12.4 ps
  earlier than in sign-off (r26), so the flow reads patch input setup 12.4 ps better. For this the
  fill stage's swaps add 9 ps of hold uncertainty (run r25, measured on r21's tree only) and 15 ps
  of setup uncertainty (r26) at the input port registers. The ECO's repairs before them have no
  such allowance.
- The ECO's repairs work on estimated parasitics for the nets they change, and the detailed route
  that follows moves slack by up to about 20 ps (r18: two paths repaired to +12 ps ended at -7.1
  and -5.5 ps). Its margins (12 ps of setup and hold, 20% of slew) and the SLVT swaps before fill
  absorb that, and hold at FF ended at +2.1 ps in sign-off (r18). RSZ-0032 reports far fewer hold
  buffers than it inserts (245 logged, 1,736 inserted on r18), so the clock figures count
  instances instead. The ECO's setup repair runs without buffer removal, which stopped it with
  GRT-0703 in incremental global routing (``runs/r18_one_piece.rst``).
- The ECO stage's detailed route destroys every wire and routes all nets again from their guides,
  since rerouting only the touched nets stopped twice with DRT-1231 at an untouched pin
  (``runs/r13_eco_trial.rst``). That costs a full detailed route (21 minutes and 25.7 GB on r18).
- The hand-off SDC keeps the reference register that ``at_mean_arrival`` (sign-off's SDC
  procedure) chose with three corners loaded, which is within 0.2 ps of each corner's mean, while sign-off chooses one a corner. Read
  back with the hand-off views, r18's ``func`` SDC gives -7.1 ps of setup at SS and +1.9 ps of
  hold at FF, where sign-off gives -7.1 and +2.1 ps.
- The scan shift simulation in ``make signoff`` runs in Verilator, which has two states. An
  unflushed path shows as a mismatch from random initial values, not as an unknown. The
  four-state Icarus run (``make scan-sim-4state``, 17 minutes on r11's netlist) is part of the
  own checks.
- Sign-off's drc runs the deck on a sample of the die's windows.

Release 1.2
-----------

Release 1.2 is commit c10a434, built by run r30 (``runs/r30_one_piece.rst``). Its change keeps the DC value ``c`` at coefficient position
(0, 0) at every threshold and counts it in ``N`` (plan, section Stack transform and threshold),
and ``ID`` reads 0x0B3D0101. Release 1.1 sent a flat area below the threshold as black (design
review, row E1).

We made it the way a change to a released layout is made:

- 1.1's RTL, bench, cases, constraints and ``design.json`` stay as released and locked. The change
  is four patches in ``eco/`` (RTL, model, bench, ``design.json``), which make applies to a copy
  in ``build/eco/src``; the patched model then writes the copy's cases again. The new case
  ``flat_areas`` fails on 1.1's RTL (``pix_data 0000000000`` where four pixels of 11 are
  expected) and passes on 1.2's; of the locked cases only ``extremes`` changes, in 264 pixels of
  frame 1 whose groups had their DC below ``T3``.
- The base is built by 1.1's unchanged stage scripts and compared with r27's GDS and DEF digests.
- The ECO stage synthesizes the patched RTL with 1.1's script, finds the changed registers by
  comparing the netlists before technology mapping (24 of 79,907 register and port inputs), brings
  the new netlist's cones of those into 1.1's final database, removes the 131 cells that no longer
  drive anything, places the 226 new cells with every start cell locked, and adds 87 clusters of
  spare gates. The touched nets are routed in detail with every other wire kept, and 1.1's finish
  follows.
- Sign-off's configuration ``signoff/bm3d_ht_eco.toml`` includes the locked limits and keeps the
  base's ports, pins, pin order, outline, placement and clock tree (``[frozen]``), with the
  removed cells and the new flop listed in ``signoff/bm3d_ht_eco_frozen.toml``.

Run r28 (``runs/r28_eco.rst``) built it first, on a copy of r27's build, with sign-off in
record mode: SIGNOFF PASS with 29 checks passed, ``frozen`` among them (0 start cells moved, 131
removed, one flop added, 700 nets routed again).

Run r29 is ``make signoff SIGNOFF_MODE=--release`` from a clean clone beside the project folder,
alone on the machine. The base it built equals r27's by its GDS and DEF digests, and the ECO's
final DEF, netlist and views equal r28's. Sign-off of ``bm3d_ht_eco`` in release mode gave
SIGNOFF PASS with 30 checks passed, ``lock``, ``frozen`` and ``record`` among them, with setup at
SS +3.8 ps, hold at FF +6.2 ps in both modes and 112.38 mW at TT. The own checks pass but for the
three clock tree targets that 1.1 missed too, which stand in ``signoff/pending``. 1.2's power
breakdown by group was run for the first time (clock network 15.53 mW, as on 1.1).

The run took two invocations of ``make signoff`` in the same clone and build folder. The first,
of commit 6b04a95, stopped after 2 h 8 min at the ECO's frozen list, because ``eco_frozen.py``
read a file that no committed stage writes and that r28's folder held from a trial. Commit
c10a434 changes only that script and its make rule, and the list it writes equals the committed
one. The second invocation, of c10a434, rebuilt no database and ran the frozen list, the views,
sign-off and the own checks in 1 h 28 min.

Run r30 (``runs/r30_one_piece.rst``) is the release run in one piece: ``make signoff
SIGNOFF_MODE=--release`` once, from a clean clone of c10a434 beside the project folder, alone on
the machine, in 3 h 12 min 48 s with 25.9 GB resident at most and exit status 0. Its base equals
r27's by digest, its ECO's final DEF, netlist and views equal r29's (the SPEF files but for their
date line), and sign-off of ``bm3d_ht_eco`` in release mode gave SIGNOFF PASS with 30 checks
passed and r29's figures. The own checks ended OPEN on the same three listed clock targets.

Open after release 1.2:

- The register arrival spread and the SRAM lead at FF, as after release 1.1 (section Open after
  release 1.1).

Release 1.3
-----------

Release 1.3 is commit e90db7b, built by run r33 (``runs/r33_one_piece.rst``). It mends two
handshakes between ``clk`` and ``pclk`` (interface, section Resets). When
the two resets overlap, the core no longer takes a configuration transfer that the APB side
started before its own reset acted, so its first frame uses the reset values; ``config_sync``
samples ``presetn`` on ``clk`` through two synchronizer flops and one more, and takes no transfer
while it sees the pin low or for two cycles after it rises. The counter copy now runs in core
reset, so ``STATUS`` and the counters read 0 while the core is held there. ``ID`` reads
0x0B3D0102.

It is made as 1.2 was, on 1.2's final database: patches in ``eco/1.3/`` on the frozen sources
(applied after 1.2's, in ``build/eco13/src``), the changed cones (202 sinks, three new registers)
brought in with every start cell in place, 569 cells without loads removed, and only the
touched nets routed. The new flops join the chain of the register they stand beside, so scan
chain 14 has 2,137 flops (integration notes, section Test). Sign-off's configuration
``signoff/bm3d_ht_eco13.toml`` includes the locked limits and keeps 1.2's ports, pins, outline,
placement and clock tree, with the removed cells and the new flops listed in
``signoff/bm3d_ht_eco13_frozen.toml``. The new bench run ``reset_overlap`` fails on 1.2's RTL and
passes on 1.3's.

Run r32 (``runs/r32_eco.rst``) built it first, in steps, on 1.2's database rebuilt in the same
folder, with sign-off in record mode: SIGNOFF PASS with 29 checks passed, setup at SS +3.8 ps,
hold at FF +6.3 ps in both modes, 112.40 mW at TT, IR drop 2.23%, 0 start cells moved. The own
checks ended OPEN on the three listed clock targets.

Run r33 (``runs/r33_one_piece.rst``) is the release run: ``make signoff SIGNOFF_MODE=--release``
once, from a clean clone of e90db7b beside the project folder, in 4 h 45 min 48 s with 26.4 GB
resident at most and exit status 0, with other work beside it for its first hour. The base
equals r27's by digest, and 1.2's and 1.3's final DEFs and netlists equal r32's. Sign-off of
``bm3d_ht_eco13`` in release mode gave SIGNOFF PASS with 30 checks passed, ``lock``, ``frozen``
and ``record`` among them, and r32's figures. The own checks ended OPEN on the same three listed
clock targets.

Open after release 1.3:

- The register arrival spread and the SRAM lead at FF, as after release 1.1 (section Open after
  release 1.1).
