Run r23: clock tree trials for power
====================================

Run r22 (``runs/r22_power_breakdown.rst``) put 26.2 mW of release 1.0's 123.0 mW in the clock
network, 10.2 mW of it in the 5,481 buffers that the tree builder built below the clock gate
copies and 2.7 mW in its dummy loads. We rebuilt the tree stage (``flow/scripts/cts.tcl``) in
trials r23a to r23k, each from run r21's placed database (``5_place.odb``) with a snapshot of the
scripts, and judged each at the tree stage: the clock figures of ``clock_targets.tcl`` at SS, TT
and FF on placement estimates, the hold buffers that repair inserts after the tree, and the
power breakdown of run r22's script on the workload's activity (placement estimates; on r21's
tree database it reads 123.5 mW, against 123.0 mW signed off on the final routes). Each trial
ran on 8 threads, about 15 minutes, beside one or two others.

What was tried
--------------

Every trial leaves the gate copies' output nets to the gates, so that a copy drives its 16
registers at most with no buffer below it (``cts::set_skip_clock_nets``). The first attempt
passed the net names through ``set_cts_config -skip_nets``, which reads them as patterns, so the
669 names with bus brackets kept their subtrees (r23a). The others passed the nets themselves.

- r23a: two trees (gates and SRAMs, free registers), gates ICGx3, no dummy loads, the SRAM pins
  moved up the tree as in r21. The move took the SRAMs A0 to A2 onto distant trunk nets, where
  they ended 93 to 130 ps after their input registers at SS, and hold repair inserted 13,248
  buffers. Stopped.
- r23b: one tree (``-no_insertion_delay``). The balance needed 1,298 buffers, since every free
  register then ends a gate's delay before the gated ones. Stopped.
- r23c, r23d: the SRAM pins left out of the tree and each given a BUFx8 tap beside its pin, fed
  from the nearest tree net that ends early enough; r23d also clustered the gates 20 within
  40 um. The taps moved each other's feeds (a tap changes its net's delay) and r23d's tree was
  worse after the tree (setup -186 ps against -119 ps). Stopped at a script fault.
- r23e: taps fed from the clock path of each SRAM's earliest input register. Feeds high on that
  path are trunk nets whose drivers lie far away, and a tap then took up to 250 ps of wire.
- r23f: r23e with the gates clustered 20 within 40 um: worse after the tree again. Stopped.
- r23g: taps fed only from nets whose driver lies within 60 um. A tap with its wire takes 50 to
  66 ps at SS, and no net that near was early enough for six SRAMs. Stopped.
- r23h: taps from within 100 um, else the nearest net early enough, with the tap's measured
  delay fed back pass by pass.
- r23i: r23h with the gates sized by load (ICGx2 to ICGx5), a subtree kept for 40 copies whose
  registers spread too far, dummy loads back, and the balance ahead of the gates at the 80th
  percentile.
- r23j: r23i without dummy loads.
- r23k: r23h with the gates sized by load and the 40 far-spread copies split in two at the tree
  stage instead of keeping subtrees, the balance ahead of the gates at the median, no dummy
  loads. This is the tree of commit bbf52b2, with the SRAM lead raised from 60 to 65 ps at SS
  after it.

Figures at the tree stage
-------------------------

Spread is the 1st to 99th percentile of register arrivals. Slew is the worst clock pin at TT.
Power is the total at TT on the workload, with placement estimates.

.. list-table::
   :header-rows: 1

   * - Tree
     - Power (mW)
     - Clock network (mW)
     - Hold buffers after the tree
     - Spread SS / FF (ps)
     - Slowest gate lead SS (ps)
     - Least SRAM lead FF (ps)
     - Register / SRAM pin slew TT (ps)
     - Balance buffers
   * - r21 (release 1.0)
     - 123.5
     - 26.8
     - 5,464
     - 47.9 / 32.0
     - 143.2
     - 16.0
     - 47.7 / 93.0
     - 725
   * - r23e
     - 112.7
     - 15.7
     - 5,359
     - 105.8 / 73.6
     - 99.9
     - -17.2
     - 104.4 / 30.1
     - 169
   * - r23h
     - 112.5
     - 15.6
     - 3,317
     - 50.4 / 37.8
     - 99.9
     - 23.3
     - 104.4 / 27.1
     - 169
   * - r23i
     - 116.6
     - 19.9
     - 4,207
     - 61.3 / 33.5
     - 143.7
     - not read
     - 47.7 / 27.0
     - 747
   * - r23j
     - not run
     - not run
     - 4,370
     - 70.6 / 39.6
     - 142.9
     - 2.7
     - 47.7 / 26.4
     - 871
   * - r23k
     - 112.7
     - 16.0
     - 3,097
     - 68.7 / 46.3
     - 75.1
     - 23.3
     - 61.4 / 27.4
     - 166

What we took from them:

- Without the subtrees the clock network falls from 26.8 to 15.6 mW at the tree stage, and the
  total from 123.5 to 112.5 mW (r23h).
- A gate of one size for every copy leaves 47 copies over 55 ps of slew at TT, where their
  registers spread along an SRAM edge over up to 110 um (r23h). Sized by load, with the
  far-spread copies split, the worst pin reads 61.4 ps at TT on placement estimates (r23k); the
  ECO stage upsizes what is still over 55 ps after the route.
- Subtrees kept under the far-spread copies brought back the gate lead of release 1.0 (143 ps,
  r23i and r23j); split copies lead by 75 ps at most (r23k).
- The balance at the 80th percentile with dummy loads (r23i) took 747 buffers and 3.2 mW and
  gave no narrower spread at SS than r23h. Dummy loads narrow the spread (r23i against r23j:
  61.3 against 70.6 ps at SS) for 0.9 mW, but no trial reached the plan's 35 ps at SS or 22 ps at
  FF. The spread comes from the gates' tree itself, whose leaves drive four gates up to 168 um
  apart (the tree builder's macro clustering), and gate clustering of 20 within 40 um made timing
  worse (r23d, r23f).
- Taps beside the SRAM pins keep the SRAM clock-pin slew under 40 ps at SS, against 93 ps for
  pins moved onto trunk nets. The feed must be near: a tap fed from across the die takes up to
  250 ps of wire.

The tree of r23k, with the SRAM lead at 65 ps, went into the one-piece run r24 (commit fc9159d).
Its tree stage left SRAM A3 only 44 ps ahead at SS and 15 ps at FF: the last pass of the taps
moved A3's feed to a later net, chasing the latest net early enough, and nothing measured it
again. Two more trials ran beside r24, at low priority:

- r23l: the taps move only when an SRAM leads by less than 65 ps at SS, and only to earlier
  nets, taking the largest tap delay measured so far (commit 89f5cd8).
- r23m: r23l with one tree for gates and free registers (``-no_insertion_delay``).

.. list-table::
   :header-rows: 1

   * - Tree
     - Hold buffers after the tree
     - Spread SS / FF (ps)
     - Slowest gate lead SS (ps)
     - SRAM leads SS (ps)
     - SRAM leads FF (ps)
     - Balance buffers
   * - r24's tree stage
     - 3,146
     - 65.7 / 43.8
     - 75.1
     - 44.2 to 103.4
     - 15.4 to 53.2
     - 166
   * - r23l
     - 2,925
     - 52.4 / 38.8
     - 75.1
     - 68.1 to 98.8
     - 34.0 to 51.0
     - 166
   * - r23m
     - 4,453
     - 188.1 / 104.4
     - 94.4
     - 65.2 to 429.1
     - 28.6 to 279.1
     - 1,975

r23l meets the SRAM lead at every corner at the tree stage. One tree (r23m) is far worse: its
leaves mix gates and free registers, so the balance delayed 1,975 leaves and the spread tripled,
and with the gates' tree gone the nearest early net for two SRAMs was near the root (over 390 ps
ahead at SS).

Run r24's routes took up to 15 ps of SRAM lead at FF between the tree stage and the ECO (A0 from
39.3 to 24.0 ps, B0 and C0 by 13 ps), so r23l's least lead of 34 ps at FF may end near 20 ps after
routing. A last trial, r23n, asked for 80 ps at SS: no net within 100 um ended early enough for
C0, whose tap then took the nearest early net, one near the root, and led by 290 ps at SS. It was
stopped at the tree stage to leave the machine to r24's sign-off. The fallback needs a bound (the
latest early net within a wider radius, not the nearest one) before the lead is raised; the
flow keeps 65 ps.

A bound of that kind was tried at 65 ps in r23o: the latest early net within 100 um, else within
150, 200, 300 or 400 um. With it, SRAM A2 took a feed 132 ps of tap away and led by only 20.2 ps
at FF, and the spread widened to 64.0 / 44.3 ps (r23l: 34.0 ps and 52.4 / 38.8 ps), so the flow
keeps r23l's taps. r23o also balanced the input port registers to 25 ps ahead of the balance
target; that moved none of them, since at the tree stage they led the mean by 36 ps only, and run
r24's routes added 18 ps to that lead (see ``runs/r24_one_piece.rst``).
