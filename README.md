# bm3d_ht

`bm3d_ht` is the hard-threshold collaborative filter slice of a broadcast restoration
processor. It takes groups of 8x8 luma patches from the trajectory fetch block, keeps the eight
closest, filters them by hard thresholding in a separable 8x8 integer DCT with an 8-point Haar
along the stack, aggregates the weighted estimates into a rolling band of 24 rows held in six
SRAM banks, and sends restored pixels of its 240-pixel stripe to the Wiener stage. It is written
in SystemVerilog and implemented on ASAP7 with metal layers M1 to M7 at 943 ps (1.06 GHz) at
the SS corner, by our own Yosys and OpenROAD flow driven by make.

![final layout of release 1.1, run r27](runs/r27_final.png)

The picture is generated from run r27's final DEF by `flow/scripts/draw_layout.py`
(`make layout-picture`): the ten SRAM macros (gold), the share of area that standard cells
cover (green, fill and tap cells left out) and the VDD and VSS straps on M6 and M7 (red and
blue). Signal routing is left out. Release 1.0's picture is `runs/r21_final.png`.

Release 1.1 is commit a4e7d35. Run r27 (`runs/r27_one_piece.rst`) was `make signoff` in one
piece from a clean clone of that commit beside the project folder, with its sign-off run in
release mode (`make signoff SIGNOFF_MODE=--release`), alone on the machine: **SIGNOFF PASS** at
`bm3d_ht` with 29 checks passed, `lock` among them, and 5 not applicable (frozen, antenna,
rebuilt, levels and faults, which have nothing to judge). Power at TT on the workload is 112.38
mW (release 1.0: 123.04 mW), setup at SS is met by 3.9 ps and hold at FF by 6.0 ps in both
modes. Of the project's own checks, the floorplan check, the GDS layer check and the two-state
and four-state scan shift simulations pass. Two of the plan's clock tree targets are missed,
each after three or more different attempts: the spread of register arrivals (64.8 / 42.1 ps at
SS / FF against 35 / 22) and the SRAM lead at FF (22.0 ps at SRAM C0 against 25). The own clock
target check (`check_clock_targets.py`) therefore fails `make signoff`, and since the project
counts a design as signed off only when sign-off passes and every own check passes, release 1.1
is **not signed off on its own checks**: it is released from r27's database with both misses
listed, with their cause, under Status.

Release 1.0 is **signed off**. Run r21 (`runs/r21_one_piece.rst`) was `make signoff` in one piece
from a clean checkout of commit 3f77fad: SIGNOFF PASS at `bm3d_ht` with 27 checks passed and 7
not applicable (lock, in a clone outside the project folder; frozen, antenna, rebuilt, levels,
faults and record, which have nothing to judge), and every own check passed (utilization
49.69%, outline, pin sides, macros, chains, feed points, strap share, port registers, SLVT share
1.26%, no shape above M7, and the two-state and four-state scan shift through all 16 chains).
Setup is met at SS by 5.5 ps after the fill stage's SLVT swaps (commit 3b0835f), hold at every
corner (+2.1 ps at FF).

## Releases

A release is named by the commit that its run built. The repository holds no tags.

| Release | Commit | Run | Verdict | Date | What changed |
|---|---|---|---|---|---|
| 1.0 | 3f77fad | r21: `make signoff` in one piece from a clean checkout; `signoff run --release` on its final database, from a clean clone beside the project folder | SIGNOFF PASS (`make signoff`: 27 passed, 7 not applicable, every own check passes; `--release`: 29 passed, 5 not applicable) | 2026-12-26 | first signed-off design |
| 1.1 | a4e7d35 | r27: `make signoff SIGNOFF_MODE=--release` in one piece from a clean clone beside the project folder, its sign-off run in release mode, alone on the machine (earlier runs r24 and r26 of 1.1's flow: SIGNOFF FAIL) | SIGNOFF PASS (29 passed with `lock` judged, 5 not applicable); own checks: floorplan, GDS layers and both scan shifts pass; clock targets fail 3 of 9 (spread at SS and at FF, SRAM lead at FF) | 2026-12-27 | clock power recovery: the clock tree rebuilt, 112.38 mW against 123.04 mW, hold at FF +6.0 ps against +2.1 ps; not signed off on its own checks (two tree targets missed, see Status) |

The release run of 1.0 gave, at 11:40 UTC:

```
SIGNOFF PASS bm3d_ht: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

(`runs/r21_one_piece.rst`, section Release runs). Commits after 3f77fad change only records,
documents and, for release 1.1, the flow. Three earlier release attempts had no verdict: two, run
beside flow runs, were stopped by the kernel's out-of-memory killer, and one by the end of a
machine session. The release run must run alone (about 95 minutes).

Release 1.1's release run is the sign-off part of its one-piece run r27, which ended at 07:41 UTC
after 116 minutes:

```
SIGNOFF PASS bm3d_ht: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

Its `record` check compared the run's figures with `runs/signoff.csv`, which holds run r26's
(written by r26's `--record`), and found all 18 within its bounds; release mode compares and does
not write, so the file still holds r26's figures. Commits after a4e7d35 change only records,
documents, the clock arrival analysis (`make clock-arrivals`, with the global route's layer
settings moved into a procedure of `libraries.tcl`, unchanged) and the SDC read-back's report
(`check_sdc.tcl` prints the worst paths where it misses); none changes what the flow builds.

Runs r19 and r20 were stopped before their sign-off: r19 when a machine session ended, r20
because the commit it was cloned from listed setup in `signoff/pending` again, and sign-off
fails a pending row under which nothing fails.

The RTL is frozen at commit be67180. Commit 178403b later moved the transforms' shared
coefficient tables and carry-save helpers into one include file; the synthesized netlist is byte
for byte the same. The freeze figures (`doc/plan.rst`, section Outline) are in the locked limits:
the die is fixed at 237.654 x 356.400 um, and the grid is fed only at the 54 VDD and 54 VSS points
on M7 that the limits list.

## Targets and measured results

Figures are release 1.1's, from run r27 (`runs/r27_one_piece.rst`): the final database of
`make signoff` in one piece on a clean clone of commit a4e7d35, its full sign-off run in release
mode and the own checks. Function figures (bench, mutants, coverage) come from the same sign-off
run. Release 1.0's figures (run r21) are in this table as of commit 7119be9 and in the
Release 1.1 table below.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps | sign-off setup at SS +3.9 ps (after the fill stage's SLVT swaps of 68 patch input buffers); TT +122.3 ps, FF +165.2 ps | sign-off slack, r27 |
| Group interval (`bench_group_cycles`) | at most 128 cycles | 110 | bench `workload`, r27 |
| Frame change beyond eight groups | at most 2,000 cycles | 1,528 | bench `workload`, r27 |
| Hold at every corner | >= 0 with 8 ps uncertainty | met at SS, TT and FF in both modes (+20.9, +12.5, +6.0 ps); 2,898 hold buffers after the tree, 4,286 in all | sign-off slack, r27 |
| Clock tree (plan, section Clock tree) | insertion <= 560 ps SS; spread <= 35/22 ps SS/FF; gate lead <= 100 ps; SRAM lead >= 25 ps FF; <= 5,000 hold buffers after the tree | 471.0 ps; 64.8/42.1 ps (missed); 64.8 ps at most; 22.0 ps at SRAM C0 (missed), 29.8 ps or more at the nine others; 2,898 | `clock_targets.tcl` after the ECO, r27 |
| Clocks | port registers within 5% of the period of the mean; clock-pin slew at TT at most 60 ps | port registers within the bar at every corner (the farthest 29.6 ps from the mean at SS, bar 47.15 ps); clock-pin slew 49.3 ps at TT, 0 of 32,213 pins over; SRAM clock pins 27.3 ps at TT | sign-off clocks, r27; `clock_targets.tcl` |
| Slew, capacitance, port buffers | Liberty and SDC limits | no pin over at any corner (worst slew 0.302 ns at SS against 0.32, after six SLVT swaps for slew); every switching port buffered | sign-off electrical, r27 |
| Utilization | 50% | 48.36% by sign-off's definition (standard cells with taps, plus macros, over the core) | sign-off figures, r27; `check_floorplan.tcl` |
| Outline | 237.654 x 356.400 um, fixed at RTL freeze | 237.654 x 356.400 um (1.500:1) | r27; sign-off goals |
| Port registers | within a quarter of the port budget of wire (plan, section Port registers) | patch 1.7 um (bound 56), pixel 4.6 um (92), core scan 16.6 um (88), pclk scan 242.4 um (834) | r27, `check_floorplan.tcl` |
| Routing | no marker, nothing above M7 | 0 router markers after the ECO's route; sign-off routing passes (0 opens, shorts or rule violations, 1,369,093 um of wire, 1,748,719 vias) | r27; sign-off routing |
| DRC and LVS | clean | drc passes; lvs passes (SRAMs as black boxes; ASAP7 has no LVS deck, so wires were traced to pins) | sign-off drc, lvs, r27 |
| Equivalence | final netlist equal to the synthesized netlist and to the RTL | equiv and rtl pass | sign-off, r27 |
| Gate-level simulation | synthesized and final netlists | passes, 20 of 20 items | sign-off gatesim, r27 |
| Scan | 16 chains, shift through all | 15 chains of 2,133 or 2,134 flops on `clk` and 216 on `pclk`; the two-state (Verilator) and four-state (Icarus, 23 minutes) simulations in `make signoff` pass, 0 mismatches, 0 unknown | own checks, r27 |
| Cells | size bar 150,000 (planned cells, corrected at freeze) | 149,068 synthesized; 160,502 placed in the final design | sign-off size and figures, r27 |
| SLVT share | at most 28% | 1.51% (with the fill stage's swaps) | r27, `check_floorplan.tcl` |
| Strap share of M6 and M7 tracks | at most 30% each | 21.9% (M6), 16.9% (M7) | `strap_share.tcl`, r27 views |
| Power and static IR drop | IR drop at most 2.5% per rail, fed at the 108 feed points | 112.4 mW at TT on the workload (SRAMs 56.6 mW, an estimate; clock 15.5 mW; leakage 1.5 mW); IR drop 2.23% on VDD (15.6 mV at bank A2) and 1.99% on VSS, fed at the feed points only | sign-off power, ir, r27 |
| Layers | M1 to M7 only | technology LEF without M8, M9, V7, V8; GDS without them | set-up script, `check_gds_layers.py`, r27 |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30 and 18 of 20 caught; of the five survivors three proved equivalent, one on its control part, one under an assumption on back-pressure | sign-off mutants, r27; `tests/mutants/` |
| Coverage | 90% lines and branches | 99.87% lines, 99.82% branches (the inverse Haar's saturation uncovered) | sign-off coverage, r27 |

## Status

Done:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table (`doc/design_review.rst`)
  and integration notes (`doc/integration.rst`).
- Bit-exact reference model (`model/`) and the cases it writes (`tests/cases/`).
- Full-size RTL (`rtl/`, one module per file), LANES 8, frozen at commit be67180.
- Self-checking top-level testbench (`tb/`, ten runs), a four-state Icarus run
  (`tests/xcheck/`), mutants and coverage in CI.
- Constraints for the `func` and `shift` modes (`constraints/`) and the flow from the
  seven-layer set-up to GDS and the hand-off views (`flow/`), with the project's own checks.
- The clock tree redesigned at its cause (runs r14, r15 and r17, `doc/plan.rst` section Clock
  tree): clock gates split into 1,827 copies of at most 16 registers each, so that every gate is
  a sink at the bottom of the tree; free leaves balanced to the median (741 buffers, against
  4,103 on r11); scan chains reordered by clock leaf after the tree (leaf crossings from 21,533
  to 4,920); SRAM clock pins moved up the tree until each SRAM is clocked ahead of its input
  registers. The BUFx12 buffers that the tree builder puts below each gate copy are made BUFx4
  or BUFx8 (5,481 on r18, about 650 um2). Hold buffers after the tree fell from 18,546 (r11) to
  5,464, and 7,200 in all with the ECO's (r11 and its ECO trial: 29,009).
- Port registers: the patch and pixel registers are held at their pins through global placement
  and each core scan chain starts and ends at its pins; the floorplan check holds each to a bound
  from its port budget (`doc/plan.rst`, section Port registers). `patch_feed`'s register, 215 um
  from its pin on r11, is within 2 um.
- `scan_mode` and `scan_en` are free in the flow's sessions, so repair buffers their trees to
  the slew limit before routing (r11: 1.45 ns on the `scan_mode` tree), and placement repairs
  slew and capacitance with a fifth in hand.
- The ECO stage runs under make between detailed routing and fill: extraction, clock figures at
  each corner, upsizing of clock drivers over 55 ps at TT (listed by a TT session), electrical
  repair with a 20% margin, setup repair to a 12 ps margin that hold buffers keep too, hold
  repair to 12 ps at SS, TT and FF on extracted parasitics, and a detailed route of every net
  (skipped when it changes no cell). The fill stage first swaps cells on any path still under
  3 ps at SS to SLVT, which needs no new wire (`flow/scripts/vt_swap.tcl`, from commit 3b0835f).
- Clock figures per clock at SS, TT and FF after the tree, the route and the ECO
  (`flow/scripts/clock_targets.tcl`), one corner a session.
- The M6 and M7 straps centred on the feed points (they stood half a strap west of them up to
  r15); the floorplan check wants each point inside its strap.
- Hand-off views from make (r16 on r11's database, r17, r18 and r21 on the final one): GDS, LEF
  abstract checked and placed in a test floorplan, Liberty at SS, TT and FF each from its own
  session, SPEF per corner, netlist, an SDC per mode that reads without the sign-off helper, and
  the measured strap share. The `shift` read-back times the registers behind the clock gates.
  `make view-figures` prints the integration notes' tables from a build.
- `make signoff` in one piece from a clean checkout with SIGNOFF PASS and every own check
  passing (r21, commit 3f77fad), and release 1.0: commit 3f77fad, whose `signoff run --release`
  on r21's database gave SIGNOFF PASS. Setup at SS, the last class open on r18 (-7.1 ps on 2
  endpoints), is met by the SLVT swaps before fill (+5.5 ps).
- Release 1.1: commit a4e7d35, whose one-piece `make signoff` in release mode (r27) gave
  SIGNOFF PASS with `lock` judged, power 112.38 mW against the goal of 115 mW, and hold at FF
  +6.0 ps in both modes; two of the plan's tree targets stay missed (below).

Open for release 1.0 (run r21), each addressed in release 1.1 below:

- Clock tree targets missed (r21 after the ECO, equal to r18's): the spread of register
  arrivals (61.6 ps at SS, 36.0 ps at FF between the 1st and 99th percentile, against 35 and
  22), the lead of the slowest clock gates (140.7 ps at SS against 100), the SRAM lead at FF
  for some SRAMs (17.2 ps against 25), and the hold buffer count after the tree (5,464 against
  5,000). Sign-off's clock and hold checks pass.
- Hold at FF is met by 2.1 ps, a thin margin. A chip that times the block flat with its own
  derates or uncertainty may read hold misses inside the block that the Liberty views do not
  show (integration notes, section What was not checked).

### Release 1.1: clock power recovery (commit a4e7d35, run r27)

Release 1.1 keeps 1.0's RTL, outline, pins, grid, limits and bench (the bench and its cases
are locked, and `signoff lock` passes). Its targets: SIGNOFF PASS with every own check, power at
TT on the workload at most 115 mW (a goal on `power_mw` in `signoff/bm3d_ht.toml`), the plan's
tree targets at every corner with the SRAM clock pins inside the slew target
(`flow/scripts/check_clock_targets.py` in `make signoff`'s own checks), and hold at FF of at
least 5 ps in both modes.

Done:

- Power of release 1.0 by group (`flow/scripts/power_breakdown.tcl`, `make power-breakdown`,
  run r22): the clock network took 26.2 mW of 123.0 mW, 10.2 mW of it in the 5,481 buffers
  below the clock gate copies and 2.7 mW in the tree builder's dummy loads; enable rates of
  every gate on the workload (`runs/r22_power_breakdown.rst`). `make signoff` now ends its
  sign-off part with this breakdown.
- The tree rebuilt from that table (trials r23a to r23n, `runs/r23_clock_tree_trials.rst`;
  the plan, section Clock tree): gate copies drive their registers alone, sized ICGx1 to ICGx5 by
  their load and split where the registers spread too far; no dummy loads; each SRAM clocked by
  a BUFx8 tap beside its pin from a nearby tree net; balance buffers of gated leaves ahead of the
  gate. At the tree stage: 112.7 mW against 123.5 mW for release 1.0's tree, 3,146 hold buffers
  after the tree against 5,464, the slowest gate leading by 75 ps against 143 ps.
- Hold swaps on the final routes (`vt_swap_hold`, commit 89f5cd8, run r25): on release 1.0's
  routes, sign-off's hold at FF went from +2.1 to +7.4 ps with setup at SS unchanged.

Runs r24 and r26 were `make signoff` in one piece from clean checkouts: r24 of commit fc9159d, the
rebuilt tree without r25's hold swaps and without r23l's tap fix (`runs/r24_one_piece.rst`), and
r26 of commit d9aafb7, with both and with the answers to r24's two failures
(`runs/r26_one_piece.rst`). Both gave **SIGNOFF FAIL**, with 25 checks passed and two failed.
Run r27 of commit a4e7d35, with the answers to r26's failures (commits 12d8ec5 and c915e47), gave
**SIGNOFF PASS** in release mode (`runs/r27_one_piece.rst`), and names release 1.1.

| Target of release 1.1 | Release 1.0 (r21, commit 3f77fad) | r24 (commit fc9159d) | r26 (commit d9aafb7) | r27 (commit a4e7d35), release 1.1 |
|---|---|---|---|---|
| SIGNOFF PASS, every own check | SIGNOFF PASS, all pass | SIGNOFF FAIL: `electrical` (5 pins at SS up to 345 ps against 320) and `clocks` (patch registers 54.0 ps before the mean at SS, against 47.2) | SIGNOFF FAIL: `slack` (setup at SS -4.9 ps on 28 patch input paths) and `clocks` (patch registers 48.0 ps before the mean at SS, against 47.2); own checks: clock targets fail (3 of 9 missed), floorplan, GDS layers and both scan shifts pass | **SIGNOFF PASS** in release mode, 29 passed with `lock`; own checks: floorplan, GDS layers and both scan shifts pass; clock targets fail 3 of 9 (spread at SS and at FF, SRAM lead at FF) |
| Power at TT on the workload, at most 115 mW (sign-off `power_mw`, goal) | 123.04 mW | **112.32 mW** | **112.3 mW** (SRAMs 56.6 mW as before, an estimate) | **112.38 mW** (clock 15.53 mW, SRAMs 56.65 mW, an estimate) |
| Hold at FF, both modes, at least 5 ps | +2.1 ps | **+5.4 ps** | +3.7 ps (`pin_data[7]` to `beat_data[7]`) | **+6.0 ps** (`patch_y[5]` to `pin_entry[173]`) |
| Setup at SS | +5.5 ps | +1.1 ps | -4.9 ps (`patch_data[155]` to `pin_data[155]`) | **+3.9 ps** (`pick[13]` to `stack_write_data[173]`) |
| Clock-pin slew at TT, registers / SRAMs, at most 60 ps | 46.9 / 69.0 ps | 55.2 / 27.3 ps | **49.3 / 27.3 ps** | **49.3 / 27.3 ps** |
| Insertion delay, mean at SS, at most 560 ps | 515.2 ps | 474.6 ps | **469.4 ps** | **471.0 ps** |
| Register arrival spread SS / FF, at most 35 / 22 ps | 61.6 / 36.0 ps | 72.3 / 45.4 ps | 67.8 / 40.0 ps (missed) | 64.8 / 42.1 ps (missed) |
| Slowest gate lead at SS, at most 100 ps | 140.7 ps | 65.3 ps | **64.6 ps** | **64.8 ps** |
| Least SRAM lead at FF, at least 25 ps | 17.2 ps | 8.3 ps at SRAM A3 | 23.7 ps at SRAM C0 (missed) | 22.0 ps at SRAM C0 (missed) |
| Hold buffers after the tree, at most 5,000 | 5,464 (7,200 in all) | 3,146 (4,860 in all) | **2,925** (4,172 in all) | **2,898** (4,286 in all) |
| Cell area (sign-off) | 26,997 um2 | 25,913 um2 | 25,861 um2 | 25,875 um2 |

Tree figures are the flow's after the ECO (`clock_targets.tcl`). r26 took 4 h 23 min and 25.9 GB
at most; r27 took 5 h 11 min and 26.1 GB at most; `make` exited with status 2, from the clock target check. Sign-off's port skew on r27: the farthest port register
29.6 ps before the mean at SS (bar 47.15 ps; r26: 48.0 ps), 0 of 272 over.

What r26 showed, and how r27 answered it (commits 12d8ec5 and c915e47):

- Setup at SS: the fill stage's hold swaps slowed the patch input paths while the flow read them
  at +7.5 ps or more, where sign-off read -4.9 ps. The whole difference, 12.4 ps, is the SDC's
  reference register for the port budgets, which arrives earlier with three corners loaded than
  with SS alone. The fill stage now adds 15 ps of setup uncertainty at the input port registers
  for every swap (`PORT_SETUP_EXTRA`). On r27 it swapped 68 patch input buffers to SLVT, and
  sign-off's setup at SS is +3.9 ps on an internal path.
- Hold at FF of +3.7 ps on `pin_data[7]` to `beat_data[7]`: hold swaps may now take the launching
  register as a last step. On r27 they took 14 scan shift launch registers to RVT, and
  sign-off's hold at FF is +6.0 ps in both modes.
- Port skew at SS (r26: 11 of 272 port registers over, worst 48.0 ps against 47.2): input port
  register leaves are now balanced to the target from 5 ps early on. On r27 the farthest is
  29.6 ps from the mean.

Open after release 1.1, each a target missed by three or more different attempts, listed with its
best figure and what limits it:

- The spread of register arrivals, missed by five trees (release 1.0's, r23h's with one gate
  size, r24's, r26's and r27's; best 61.6 / 36.0 ps at SS / FF on release 1.0, 64.8 / 42.1 ps on
  r27, against 35 / 22). The tree is balanced on placement estimates with the clock wires at M5's
  values, and after routing the registers behind gates arrive 24 to 32 ps earlier than
  estimated and the ungated ones 46 to 50 ps earlier, so the balanced leaves end about 20 ps
  early (`make clock-arrivals`, r24 and r26). On r26's tree, neither the routed clock wires'
  capacitance in the estimate (0.1417 fF/um, from `clock_wire_rc.py`) nor the global route's
  parasitics predict that gap: the ungated registers still move 15 to 21 ps more than the gated
  ones, part of it on one 122 um wire into the gate tree (`runs/r27_one_piece.rst`, section Why
  the routes widen the spread: estimates tried). Not yet tried: a balance on the routed clock in
  the ECO stage, on extracted parasitics.
- The SRAM lead at FF, missed by four trees (17.2 ps on release 1.0, 8.3 ps on r24 at SRAM A3,
  23.7 ps on r26 and 22.0 ps on r27 at SRAM C0, against 25). The taps give every SRAM 34 ps or
  more at the tree stage; on r26 routing moved SRAM C0's clock 12.6 ps earlier and its earliest
  input register's 22.1 ps earlier, the same move of the ungated leaves. Not yet tried: a larger
  lead at the tree stage for the taps, or the same balance on the routed clock.

## Known weaknesses

- Five mutants of the sign-off draw survive (27 of 30 and 18 of 20 are caught, above the
  bars). `tests/mutants/prove_mutants.py` (26 minutes on 2 cores, 13 of 13 as expected) checks
  each against the design from a start of zeros with the clock gates as enables, and each harness
  is seen to reject a mutant that does change the outputs:
  - `enable_register` stuck at 1 in `sram_256x128` (bank A5): proved equivalent.
  - The reset of `column_valid[1]` in `dct_inverse` stuck at 0: proved equivalent (with an
    invariant over every register of the unit).
  - The reset value of `inflight_eof` inverted in `band_output`: proved equivalent, assuming that
    `group_done` comes only for a group that `band_output` admitted.
  - `reset || start` stuck at 0 in `stack_threshold`: proved on every control register and
    output except `write_data` and `survivors`; the data part is argued, not proved.
  - `row_issue` stuck at 1 in `dct_inverse` (buffer 2's shift): proved equivalent at the unit's
    outputs (induction with invariants, 20 minutes), assuming that aggregation holds the stage off
    no earlier than the beat of slot 5 row 3 of a group; a hold at slot 5 row 2 reaches the
    difference. The bench's earliest hold is at slot 7 row 4 and a worst-case stimulus holds at
    slot 6 row 4 (12 seeds). The assumption itself is not proved at the top level.
- The inverse Haar's saturation to 16 bits is implemented but no 10-bit input was found that
  reaches it, so no test covers it.
- Streams outside the fetch block contract (a reference row that jumps by more than 3, or a
  frame whose first group is not at the top) can make the block send wrong rows or stall.
- The four-state run reads the kit's fakeram_256x128 model through a filter that drops one
  specify line that Icarus cannot parse.
- The clock tree builder puts the clock gates on one tree and the free registers on another,
  and aligns the gates' clock pins with the free registers, so gated registers end a gate's
  delay later. `clock_balance.tcl` delays the early leaves to the median, measured at SS; the
  spread of register arrivals stays over the plan's target (release 1.0: 61.6 / 36.0 ps at SS /
  FF after the ECO on r21; r24: 72.3 / 45.4 ps; r26: 67.8 / 40.0 ps; release 1.1, r27: 64.8 /
  42.1 ps). The balance works on placement estimates, and routing moves the ungated leaves about
  20 ps earlier than the gated ones (r24 and r26, `make clock-arrivals`); neither a calibrated
  clock wire capacitance nor the global route's parasitics predict that move (r27's record).
- Release 1.0 (up to r21) moved the SRAM clock pins up the tree until each SRAM led its input
  registers by 45 ps at SS; the pins then hung on trunk nets with up to 69 ps of slew at TT after
  the ECO (sign-off's clock-pin check counts register pins only). From commit bbf52b2 each SRAM
  has a tap of its own (27.3 ps at TT on r24, r26 and r27), but a tap's feed is chosen on
  placement estimates and the routes moved SRAM leads at FF by up to 15 ps on r24 and 10 ps on
  r26; SRAM C0 leads its earliest input register by 22.0 ps at FF on release 1.1 (target 25).
- The flow times in sessions with SS, TT and FF loaded. There the SDC's port budgets count from a
  reference register that arrives 5.2 ps later at FF than in a session with FF alone (r21), so the
  flow reads patch input hold better than sign-off does. At SS the same reference arrives 12.4 ps
  earlier than in sign-off (r26), so the flow reads patch input setup 12.4 ps better. The fill
  stage's swaps add 9 ps of hold uncertainty (run r25, measured on r21's tree only) and 15 ps of
  setup uncertainty (r26) at the input port registers for this. The ECO's repairs before it have
  no such allowance.
- The ECO's repairs work on estimated parasitics for the nets they change, and the detailed
  route that follows moves slack by up to about 20 ps (r18: two paths repaired to +12 ps ended at
  -7.1 and -5.5 ps). Its margins (12 ps of setup and hold, 20% of slew) and the SLVT swaps before
  fill absorb that; hold at FF ends at +2.1 ps in sign-off (r18). RSZ-0032 reports far fewer hold
  buffers than it inserts (245 logged, 1,736 inserted on r18), so the clock figures count
  instances instead. The ECO's setup repair runs without buffer removal, which stopped it with
  GRT-0703 in incremental global routing (r18).
- The ECO stage's detailed route destroys every wire and routes all nets again from their
  guides, since rerouting only the touched nets stopped twice with DRT-1231 at an untouched pin
  (r13); that costs a full detailed route (21 minutes, 25.7 GB on r18).
- The hand-off SDC keeps the reference register that the sign-off helper chose with three
  corners loaded, which is within 0.2 ps of each corner's mean; sign-off chooses one a corner.
  Read back with the hand-off views, r18's `func` SDC gives -7.1 ps of setup at SS and +1.9 ps of
  hold at FF, where sign-off gives -7.1 and +2.1 ps.
- OpenSTA passes no clock edge through a clock gate whose test enable is held at 1. The `shift`
  read-back therefore holds `scan_en` on the scan flops' SE pins instead of its port; it then
  reads hold at FF of +0.4 ps in `shift` (r18), where sign-off reads +2.1 ps; on release 1.1
  (r27) it reads -4.2 ps (TNS -5.5 ps), where sign-off reads +6.0 ps in `shift`. The worst
  path is sign-off's worst too (`patch_y[5]` to `pin_entry[173]`, hold buffers on an input port
  path): the `shift` SDC's port delays count from a reference register that the SDC writer chose
  with `scan_en` held at its port, where OpenSTA passes no edge through the clock gates, so from
  the mean of the ungated registers only (263.7 ps at FF in its comment, against 274.9 ps for all
  registers in sign-off), and the read-back times that reference at 246.9 ps. The read-back and
  the `shift` SDC's port delays are therefore up to about 28 ps early at FF; `check_sdc.tcl` now
  prints the worst paths of a corner that misses (commit 54ff9f4, run by hand on r27's
  views). The SDC writer is not fixed: the hand-off `shift` SDC of release 1.1 has this offset.
- The scan shift simulation in `make signoff` runs in Verilator, which has two states: an
  unflushed path shows as a mismatch from random initial values, not as an unknown.
  The four-state Icarus run (`make scan-sim-4state`, 17 minutes) is part of the own checks.
- Sign-off's drc runs the deck on a sample of the die's windows.

## Running

The test command, which `.ci/run` calls:

```
make ci
```

It runs the model's self-check, regenerates the cases and checks that they equal the committed
ones, runs the bench, mutants and coverage under sign-off, the four-state run, the flow through
global placement with its constraint and floorplan checks, and early sign-off on the placed
database. It takes about 20 minutes on 15 cores.

`make signoff` rebuilds from a clean checkout to GDS (synthesis, floorplan, scan, placement,
clock tree, global and detailed routing, the ECO stage on the routed database, setup and hold
swaps of threshold voltage and fill, GDS), writes the hand-off views and checks them
(`build/flow/views/`: GDS, LEF, Liberty at SS, TT and FF each from its own session, netlist,
SPEF per corner, SDC of each mode, strap share; the LEF check and the SDC read-backs), runs the
full `signoff run` with `--record` (which adds the run to `runs/signoff.csv`; with
`SIGNOFF_MODE=--release` it applies the release bars instead and compares the run's figures with
that file, which is how release 1.1's run r27 was made) and the power breakdown by group on its parasitics and activity (`build/flow/reports/power_breakdown.txt`),
and then the project's own checks: `check_floorplan.tcl` on the final database (utilization,
outline, pins, macros, chains, feed points, strap share, port registers, SLVT share),
`check_gds_layers.py` (no shape on M8, M9, V7 or V8), the clock tree targets
(`check_clock_targets.py`) and the scan shift simulation through all 16 chains
(`flow/scripts/scan_shift.py`). Each own check was seen to fail on a bad
input (`runs/own_checks.rst`, `runs/r15_closure_tree.rst`).

Run r21 (`runs/r21_one_piece.rst`) was `make signoff` in one piece from a clean checkout of
commit 3f77fad: 4 h 11 min in all, 26.2 GB resident in its largest process (`/usr/bin/time -v`).
Its stages (minutes, by the outputs' times; other runs shared the machine throughout:
r19's resumed ECO route and views, then release attempts): synthesis 1.9, floorplan to global
placement 2.2, placement 7.7, clock tree with balance, scan reorder and hold repair 13.6 (8 threads), clock figures and global route 6.8,
detailed route 27.2 (14 threads), the ECO stage with its detailed route of every net 38.5, fill
with the SLVT swaps, final database and GDS 8.4, views and their checks 19.8, the full sign-off run 91 at 14
jobs, then the own checks 33. Run r18's stages took 1.4, 2.0, 6.5, 12.2, 5.3, 23.7, 38.6,
5.4, 18.1 and 94 minutes. Thread counts are pinned per stage in `flow/Makefile` (`NUM_THREADS`,
`ROUTE_THREADS`, `ECO_THREADS`) and `Makefile` (`SIGNOFF_JOBS`), since a stage repeats exactly
only at the same count.

`flow/scripts/freeze_outline.tcl` gives the RTL freeze figures from a final database and the
scan netlist's area (see its header).

Single stages: `make place`, `make cts`, `make global_route`, `make route`, `make eco`, `make final`,
`make power-breakdown`, `make check-clock`, `make clock-arrivals` (arrivals of every clock driver
and register at SS at the tree stage and routed, how far they moved, and the routed clock wires'
capacitance and resistance per um of estimated length; `ARRIVALS_ESTIMATE=global_route` and
`ARRIVALS_CLOCK_WIRE_RC` change the tree stage's estimate), `make layout-picture`,
`make gds`, `make views`, `make check-views`, `make view-figures`, `make check-abstract`, `make strap-share`, `make scan-sim`, `make coverage`, `make xcheck`, `make early`. Every
stage reruns when the content of its inputs changes. Build output goes to `build/`, which may
be a link to a cache folder.

## Tools

- `signoff`, the sign-off command installed on the machine. Only its verdict SIGNOFF PASS
  counts as signed off.
- OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog 13, KLayout with its Python
  module, and Python 3 with NumPy.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. The flow reads
  the kit in place and derives the seven-layer technology LEF from it under `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design |
| `tb/` | top-level testbench and the behavioural model of the 64x256 SRAM |
| `model/` | bit-exact reference model and case generator |
| `tests/` | generated cases, the four-state run and the clock gate model of the scan shift simulation |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their Makefile |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
