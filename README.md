# bm3d_ht

`bm3d_ht` is the hard-threshold collaborative filter slice of a broadcast restoration
processor. It takes groups of 8x8 luma patches from the trajectory fetch block, keeps the eight
closest, filters them by hard thresholding in a separable 8x8 integer DCT with an 8-point Haar
along the stack, aggregates the weighted estimates into a rolling band of 24 rows held in six
SRAM banks, and sends restored pixels of its 240-pixel stripe to the Wiener stage. It is written
in SystemVerilog and implemented on ASAP7 with metal layers M1 to M7 at 943 ps (1.06 GHz) at
the SS corner, by our own Yosys and OpenROAD flow driven by make.

![placed layout](runs/r11_placed.png)

The block is **not signed off**. `make signoff` was run in one piece from a clean checkout of
commit 0c4f079 (run r12, `runs/r12_one_piece.rst`): it rebuilt the design from the RTL of
commit be67180 to GDS and the hand-off views, ran the full sign-off (both modes, all corners)
with `--record` and the project's own checks, in 3 h 53 min. It repeated run r11 byte for byte
(final DEF, netlist and GDS). The sign-off verdict is SIGNOFF OPEN: 24 checks pass, and slack,
clocks and electrical are open, each listed in `signoff/pending` with its figure and cause;
hold leads. An ECO stage on the routed database now follows detailed routing (trial r13 on
r11's route, run by hand, `runs/r13_eco_trial.rst`): in the flow's own extraction it leaves
setup at -25.7 ps at SS, hold at -4.1 ps at FF on four endpoints and none missed at SS, and
34 pins over the slew limit at SS, against sign-off's -75.6 ps, -59.6 ps and 281 pins before
it; 5 clock pins stay over the stage's own 70 ps bar at SS (the flow loads no TT view; sign-off
found 43 over 60 ps at TT before). Sign-off's timing checks on that result (`--only`) agree: hold
misses only at FF, by 4.1 ps on two endpoints; setup misses by 25.7 ps at SS on 111
endpoints; slew misses on 34 pins at SS only. The stage has not yet run under make or through a
full sign-off run.

**RTL freeze** is declared at commit be67180: the RTL (`rtl/`) has not changed since that
commit, and later RTL changes need a reason from a report, a review or a failing test. The
freeze figures are in `doc/plan.rst` (section Outline): synthesized area with scan flops
24,029.7 um2, growth to the routed design 13.4%, and the 50% outline 237.654 x 356.400 um (1.500:1) with its
VDD and VSS feed points. They are not yet in the locked limits file, which this project does
not edit.

## Targets and measured results

Placed, clock-tree, global-route and routed figures come from run r11 (RTL of commit be67180,
flow of commit 96fe5ee, `runs/r11_balanced_tree.rst`), which run r12 (`make signoff` from a
clean checkout of commit 0c4f079) repeated byte for byte. Sign-off figures come from the full
runs on r11's and r12's final databases (`runs/r11_signoff.rst`, `runs/r12_one_piece.rst`,
`runs/signoff.csv`), which gave the same figures and also ran the bench, mutants and coverage on
the same RTL. The ECO trial's figures (r13) are in its own rows below the table.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps, placed WNS no worse than -47 ps (5%) | placed WNS -19.7 ps, TNS -0.33 ns; routed and extracted SS -75.6 ps, 21 endpoints, TNS -0.40 ns (FF and TT clean) | r11 placement (ideal clocks); sign-off slack |
| Group interval (`bench_group_cycles`) | at most 128 cycles | 110 | bench `workload`, full run r11 |
| Frame change beyond eight groups | at most 2,000 cycles | 1,528 | bench `workload`, full run r11 |
| Hold at every corner | >= 0 with 8 ps uncertainty | SS -59.6 ps (635 endpoints), TT -57.7 ps (1,580), FF -54.2 ps (3,092), func and shift alike; 18,546 hold buffers after the tree | sign-off slack, r11 |
| Clocks | port registers within 5% of the period of the mean; clock-pin slew at TT at most 60 ps | port registers within the bar at every corner; clock-pin slew 84.9 ps at TT at 43 of 32,213 pins | sign-off clocks, r11 |
| Slew, capacitance, port buffers | Liberty and SDC limits | every port buffered; max slew over 0.32 ns at 281 pins at SS (16 TT, 11 FF), worst 1.45 ns on the `scan_mode` buffer tree, 243 below 0.4 ns | sign-off electrical, r11 |
| Utilization | 50% | 45.39% placed, 48.41% routed | r11, `check_floorplan.tcl` |
| Routing | no marker, nothing above M7 | 0 router markers after 6 iterations (43,469 after the first); GDS without V7, M8, V8, M9; sign-off routing passes (0 opens, shorts or rule violations, 1,379,652 um of wire, 1,823,197 vias) | r11; `check_gds_layers.py`; sign-off routing |
| DRC and LVS | clean | drc passes (the deck on 185 of the die's 925 windows); lvs passes (SRAMs as black boxes; ASAP7 has no LVS deck, so wires were traced to pins) | sign-off drc, lvs, r11 |
| Equivalence | final netlist equal to the synthesized netlist and to the RTL | equiv passes; rtl passes on every item (its only miss was the stale pending row from r09) | sign-off equiv, rtl, r11 |
| Gate-level simulation | synthesized and final netlists | passes, 20 of 20 items | sign-off gatesim, r11 |
| Scan | 16 chains, shift through all | 16 chains of 2,133 or 2,134 flops on `clk` and 216 on `pclk`; shift simulation passes on the final netlist | r11, `scan_shift.py` |
| Outline | 1.5:1, long side north to south | 241.056 x 362.880 um (1.505); 50% outline at RTL freeze 237.654 x 356.400 um | r11, `freeze_outline.tcl` |
| Cells | ceiling 100,000, size bar 150,000 | 149,068 (139,374 without buffers and ties) synthesized | sign-off size, r11 |
| SLVT share | at most 28% | 0.62% placed, 1.12% routed | r11 |
| Strap share of M6 and M7 tracks | at most 30% each | 21.9% (M6), 16.9% (M7) | r11, `check_floorplan.tcl` |
| Power and static IR drop | IR drop at most 2.5% per rail | 116.1 mW at TT on the workload (56.6 mW in the SRAMs, 18.9 mW clock); IR drop 1.32% on VDD and 0.77% on VSS (the supplies over their M7 pin shapes) | sign-off power, ir, r11 |
| Layers | M1 to M7 only | technology LEF without M8, M9, V7, V8 and the V9 and Pad above them | set-up script |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30 and 18 of 20 caught (five survivors, see below) | sign-off mutants, r11 |
| Coverage | 90% lines and branches | 99.88% lines, 99.82% branches | sign-off coverage, r11 |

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
- The first full sign-off run on a routed design (r11), recorded in `runs/signoff.csv`.
- `make signoff` in one piece from a clean checkout (r12, commit 0c4f079): 233 minutes, 25.9 GB
  in its largest process, byte for byte the same design as r11 and the same sign-off figures.
- An ECO stage on the routed database (`flow/scripts/eco.tcl`, `eco_route.tcl`), tried by hand
  on r11's route (r13, `runs/r13_eco_trial.rst`).

Open (each with its figure and cause in `signoff/pending`):

- Hold (`slack`): -54 to -60 ps at every corner on runs r11 and r12, 635 to 3,092 endpoints.
  The balance buffers were sized at SS only, so at FF leaves behind several of them come late;
  the SRAM clock nets are chosen among late leaves. The ECO trial (r13) brought hold to -4.1 ps
  at FF (four endpoints) and none at SS in the flow's own extraction; sign-off's timing check on
  it found -4.1 ps at FF on two endpoints and no miss at SS or TT.
- Setup (`slack`): -75.6 ps at SS on 21 endpoints on r11 and r12; the worst are
  `stack_write_data` registers fed from `stack_threshold`'s pick. After the ECO trial: -25.7 ps
  on the same kind of path, but on 111 endpoints (sign-off's timing check), since the hold
  buffers used up margin elsewhere.
- Slew (`electrical`): on r11 and r12 the `scan_mode` buffer tree, held constant in `func`, was
  never repaired (1.45 ns); 243 pins were between 0.32 and 0.4 ns after routing. The ECO trial
  repairs the tree; 34 pins stay over 0.32 ns in the flow's report (worst 0.387 ns).
- Clock-pin slew at TT (`clocks`): 84.9 ps at 43 pins behind the last balance buffers on r11
  and r12; the ECO trial upsizes those buffers (5 clock pins over its 70 ps bar at SS after it).
- The ECO stage is in `make signoff`'s chain since commit 6cb5cb2 but has run only by hand
  (r13); no full sign-off run and no one-piece `make signoff` include it yet. It raises
  utilization from 48.41% to 49.32% (10,463 hold buffers), which moves the freeze figures.
- The locked limits do not yet carry the freeze outline and feed points (`doc/plan.rst`).
- The netlist is within the size bar but three times the plan's 50,000 instances.

## Known weaknesses

- Five mutants of the sign-off draw survive (27 of 30 and 18 of 20 are caught, above the
  bars). For each, reasoning over the RTL and extra scratch stimulus found no port-visible
  difference; none is proved by a tool:
  - `enable_register` stuck at 1 in `sram_256x128` (bank A5): idle cycles become reads of the
    last address, whose data nothing uses; writes and the array are unchanged.
  - `row_issue` stuck at 1 in `dct_inverse`: differs only when the row side points at
    transpose buffer 2 without issuing. Across the ten runs that happened only after the last
    slot of a group, when the buffer is dead; reaching it earlier needs a bank queue full by
    about the 37th estimate of a group, and the stage schedule gives at most about 6 cycles of
    backlog there (measured, not proved, and only at LANES 8).
  - `reset || start` stuck at 0 in `stack_threshold`: `running` is 0 in every start cycle, and
    in reset the one stray shift is cleared by the next reset cycle and overwritten before use.
  - The reset of `column_valid[1]` in `dct_inverse` stuck at 0: the stage follows a stage that
    is still reset, so it is 0 from the second reset cycle on, within the 16-cycle minimum.
  - The reset value of `inflight_eof` inverted in `band_output`: an entry is read only below
    the in-flight count, and every such entry was written by a transfer since reset.
- The inverse Haar's saturation to 16 bits is implemented but no 10-bit input was found that
  reaches it, so no test covers it.
- Streams outside the fetch block contract (a reference row that jumps by more than 3, or a
  frame whose first group is not at the top) can make the block send wrong rows or stall.
- The four-state run reads the kit's fakeram_256x128 model through a filter that drops one
  specify line that Icarus cannot parse.
- The clock tree: the tree builder balances gated and free branches coarsely, so
  `clock_balance.tcl` delays early register leaves (4,103 buffers on r11). It leaves the clock
  gates themselves early, so enable paths lose about 120 ps, and it picks each SRAM's clock
  net among the late leaves near it, so SRAM inputs miss hold at FF (`runs/r11_balanced_tree.rst`).
- Hold is repaired after the tree and then in the ECO stage: in incremental global routing each
  hold buffer reroutes, so that repair was taken out after it stalled on r11. The ECO's hold
  repair uses estimated parasitics for the nets it changes, and the real routes then left four
  endpoints short by up to 4.1 ps at FF (r13). Its detailed route destroys every wire and
  routes all nets again from their guides, since rerouting only the touched nets stopped twice
  with DRT-1231 at an untouched pin; that costs a full detailed route (31 minutes, 26 GB).
- The ECO stage judges clock-pin slew at SS against a bar (70 ps) scaled from one pin's TT to
  SS ratio on r11, not at TT, where the limit is.
- The scan shift simulation runs in Verilator, which has two states: an unflushed path shows as
  a mismatch from random initial values, not as an unknown, and it now compiles with
  Verilator's gate optimization off. The Icarus variant
  (`python3 flow/scripts/scan_shift.py NETLIST --simulator icarus`, about 20 minutes) is not
  part of `make signoff`.
- `dct_forward` and `dct_inverse` each hold the same coefficient tables and carry-save helper
  functions (about 90 lines, found by the duplicate-code scan); `freeze_outline.tcl` repeats the
  area loop of `place.tcl` (10 lines). One shared piece would serve each pair.
- Sign-off's drc ran the deck on a sample of the die's windows (185 of 925 on r09); IR drop was
  computed with the supplies over their M7 pin shapes, not with the feed points as sources.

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
clock tree, global and detailed routing, the ECO stage on the routed database, fill, GDS),
writes the hand-off views
(`build/flow/views/`: GDS, LEF, Liberty at SS and FF each from its own session, netlist, SPEF,
SDC of each mode), runs the full `signoff run` with `--record` (which adds the run to
`runs/signoff.csv`), and then the project's own checks:
`check_floorplan.tcl` on the final database (utilization, outline, pins, macros, chains, strap
share, SLVT share), `check_gds_layers.py` (no shape on M8, M9, V7 or V8) and the scan shift
simulation through all 16 chains (`flow/scripts/scan_shift.py`). Each own check was seen to fail
on a bad input (`runs/own_checks.rst`).

Run r12 (`runs/r12_one_piece.rst`) is `make signoff` in one piece from a clean checkout of
commit 0c4f079, with an empty `HOME`: 3 h 53 min in all, 25.9 GB resident in its largest
process (`/usr/bin/time -v`). Synthesis 2.5 minutes, floorplan to global placement 3, placement
9, clock tree with balancing and hold repair 31 (8 threads), global route and repair 10,
detailed routing 37 (14 threads; other work ran beside it, and r11's took 20), fill and final
database 1.5, GDS 0.6, views 11, the full sign-off run 118 at 14 jobs, own checks 12 (the scan shift simulation's compile takes 10).
Thread counts are pinned per stage in `flow/Makefile` (`NUM_THREADS`, `ROUTE_THREADS`,
`ECO_THREADS`) and `Makefile` (`SIGNOFF_JOBS`), since a stage repeats exactly only at the same
count. Since commit 6cb5cb2 the chain also holds the ECO
stage between detailed routing and fill; in its trial (r13) the extraction took 1.5 minutes,
the repair session 14 at four threads (7.4 GB) and the detailed route 31 at fourteen (26.0
GB), so a one-piece run would take about 47 minutes more. It has not run under make yet.

`flow/scripts/freeze_outline.tcl` gives the RTL freeze figures from a final database and the
scan netlist's area (see its header).

Single stages: `make place`, `make cts`, `make global_route`, `make route`, `make eco`, `make final`,
`make gds`, `make views`, `make scan-sim`, `make coverage`, `make xcheck`, `make early`. Every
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
