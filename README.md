# bm3d_ht

`bm3d_ht` is the hard-threshold collaborative filter slice of a broadcast restoration
processor. It takes groups of 8x8 luma patches from the trajectory fetch block, keeps the eight
closest, filters them by hard thresholding in a separable 8x8 integer DCT with an 8-point Haar
along the stack, aggregates the weighted estimates into a rolling band of 24 rows held in six
SRAM banks, and sends restored pixels of its 240-pixel stripe to the Wiener stage. It is written
in SystemVerilog and implemented on ASAP7 with metal layers M1 to M7 at 943 ps (1.06 GHz) at
the SS corner, by our own Yosys and OpenROAD flow driven by make.

![routed layout, M2 to M7](runs/r17_routed.png)

The block is **not signed off**. Run r17, `make signoff` in one piece from a clean
checkout of commit 7149d99 (`runs/r17_one_piece.rst`), built the redesigned clock tree, routed,
ran the ECO stage under make, wrote and checked the hand-off views, and ran the full sign-off:
SIGNOFF FAIL with 25 checks passed. Hold is met at every corner (r11: -54 to -60 ps), clocks
pass, and IR drop passes with the grid fed at the 108 feed points only. Setup misses at SS by
8.4 ps on 52 patch input registers (`slack` failed because its pending row had been taken out
before the run, on the flow's own figures), and 5 pins stay over the slew limit at SS
(`electrical`, open). The own checks fail on utilization, 50.52% against 50%.

The RTL is frozen at commit be67180. Commit 178403b later moved the transforms' shared
coefficient tables and carry-save helpers into one include file; the synthesized netlist is byte
for byte the same. The freeze figures (`doc/plan.rst`, section Outline) are in the locked limits:
the die is fixed at 237.654 x 356.400 um, and the grid is fed only at the 54 VDD and 54 VSS points
on M7 that the limits list.

## Targets and measured results

Figures come from run r17 (`runs/r17_one_piece.rst`): `make signoff` in one piece from a clean
checkout of commit 7149d99 (RTL of commit 178403b), its full sign-off run (`runs/signoff.csv`)
and the own checks. Function figures (bench, mutants, coverage) come from the same sign-off run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps | sign-off setup at SS -8.4 ps on 52 endpoints (0.35 ns in all), all patch input registers; TT and FF met; flow's extraction after the ECO 0.0 ps | sign-off slack, r17 |
| Group interval (`bench_group_cycles`) | at most 128 cycles | 110 | bench `workload`, r17 |
| Frame change beyond eight groups | at most 2,000 cycles | 1,528 | bench `workload`, r17 |
| Hold at every corner | >= 0 with 8 ps uncertainty | met at SS, TT and FF, func and shift; 5,061 hold buffers after the tree, 9,009 in all | sign-off slack, r17 |
| Clock tree (plan, section Clock tree) | insertion <= 560 ps SS; spread <= 35/22 ps SS/FF; gate lead <= 100 ps; SRAM lead >= 25 ps FF; <= 5,000 hold buffers after the tree | 519.2 ps; 62.9/35.8 ps; 76 to 138 ps; 26.1 to 45.3 ps; 5,061 | `clock_targets.tcl` after the ECO, r17 |
| Clocks | port registers within 5% of the period of the mean; clock-pin slew at TT at most 60 ps | port registers within the bar at every corner (patch registers 45.0 ps before the mean at SS, bar 47.2 ps); clock-pin slew 46.8 ps at TT, 0 of 32,213 pins over | sign-off clocks, r17 |
| Slew, capacitance, port buffers | Liberty and SDC limits | max slew over 0.32 ns at 5 pins at SS (worst 0.350 ns), TT and FF clean; capacitance and fanout clean | sign-off electrical, r17 |
| Utilization | 50% | 50.52% by the own check's definition | r17, `check_floorplan.tcl` |
| Outline | 237.654 x 356.400 um, fixed at RTL freeze | 237.654 x 356.400 um (1.500:1) | r17; sign-off goals |
| Port registers | within a quarter of the port budget of wire (plan, section Port registers) | patch 1.7 um (bound 56), pixel 4.6 um (92), core scan 16.6 um (88), pclk scan 242.4 um (834) | r17, `check_floorplan.tcl` |
| Routing | no marker, nothing above M7 | 0 router markers after the ECO's route; sign-off routing passes (0 opens, shorts or rule violations, 1,382,875 um of wire, 1,820,401 vias) | r17; sign-off routing |
| DRC and LVS | clean | drc passes; lvs passes (SRAMs as black boxes; ASAP7 has no LVS deck, so wires were traced to pins) | sign-off drc, lvs, r17 |
| Equivalence | final netlist equal to the synthesized netlist and to the RTL | equiv and rtl pass | sign-off, r17 |
| Gate-level simulation | synthesized and final netlists | passes, 20 of 20 items | sign-off gatesim, r17 |
| Scan | 16 chains, shift through all | 15 chains of 2,133 or 2,134 flops on `clk` and 216 on `pclk`; two-state (in the run) and four-state (by hand) simulations pass, 0 unknown | r17, `scan_shift.py` |
| Cells | size bar 150,000 (planned cells, corrected at freeze) | 149,068 synthesized; 172,563 in the final design | sign-off size; own check, r17 |
| SLVT share | at most 28% | 1.11% routed | r17 |
| Strap share of M6 and M7 tracks | at most 30% each | 21.9% (M6), 16.9% (M7) | `strap_share.tcl`, r17 views |
| Power and static IR drop | IR drop at most 2.5% per rail, fed at the 108 feed points | 131.5 mW at TT on the workload (leakage 1.6 mW); IR drop 2.27% on VDD (15.9 mV at bank A2) and 2.11% on VSS, fed at the feed points only | sign-off power, ir, r17 |
| Layers | M1 to M7 only | technology LEF without M8, M9, V7, V8; GDS without them | set-up script, `check_gds_layers.py` |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30 and 18 of 20 caught; of the five survivors three proved equivalent, one on its control part, one unproved | sign-off mutants, r17; `tests/mutants/` |
| Coverage | 90% lines and branches | 99.87% lines, 99.82% branches (the inverse Haar's saturation uncovered) | sign-off coverage, r17 |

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
  registers. Hold buffers after the tree fell from 18,546 (r11) to 5,061, and 9,009 in all with
  the ECO's (r11 and its ECO trial: 29,009).
- Port registers: the patch and pixel registers are held at their pins through global placement
  and each core scan chain starts and ends at its pins; the floorplan check holds each to a bound
  from its port budget (`doc/plan.rst`, section Port registers). `patch_feed`'s register, 215 um
  from its pin on r11, is within 2 um.
- `scan_mode` and `scan_en` are free in the flow's sessions, so repair buffers their trees to
  the slew limit before routing (r11: 1.45 ns on the `scan_mode` tree), and placement repairs
  slew and capacitance with a fifth in hand.
- The ECO stage runs under make between detailed routing and fill: extraction, clock figures at
  each corner, upsizing of clock drivers over 55 ps at TT (listed by a TT session), electrical,
  setup and hold repair at SS, TT and FF on extracted parasitics, and a detailed route of every
  net (skipped when it changes no cell).
- Clock figures per clock at SS, TT and FF after the tree, the route and the ECO
  (`flow/scripts/clock_targets.tcl`), one corner a session.
- The M6 and M7 straps centred on the feed points (they stood half a strap west of them up to
  r15); the floorplan check wants each point inside its strap.
- Hand-off views from make (r16 on r11's database, r17 on the final one): GDS, LEF abstract
  checked and placed in a test floorplan, Liberty at SS, TT and FF each from its own session,
  SPEF per corner, netlist, an SDC per mode that reads without the sign-off helper, and the
  measured strap share.

Open:

- Setup at SS (`slack`, sign-off FAIL on r17, now a pending row): -8.4 ps on 52 patch input
  registers. The input registers keep their early clock leaves for their input hold, the hold
  repair still put up to six buffers on each patch input, and sign-off's reference register for
  the port budgets differs from the one in the flow's two-corner sessions, where these paths
  showed met. Next: time the port paths in the flow against sign-off's reference, and trade the
  input registers' clock lead against the hold buffers.
- Slew (`electrical`): 5 pins between 0.32 and 0.35 ns at SS after the ECO's final route; the
  ECO repairs slew on estimated parasitics with a 5% margin.
- Utilization 50.52% against the 50% target (own check fails): the frozen outline was sized on
  r11's cells, and r17 has about 450 um2 more. The 1,694 clock gate copies and their enable
  buffers came in where r11's 4,103 balance and 9,500 hold buffers went out; the ECO's 3,948
  hold buffers at a 15 ps margin (about 345 um2, where the extracted misses were at most 6.2 ps)
  are the clearest excess.
- Clock tree targets missed: the spread of register arrivals (62.9 ps at SS, 35.8 ps at FF
  between the 1st and 99th percentile after the ECO), the lead of the slowest clock gates (138 ps
  at SS) and the hold buffer count after the tree (5,061 against 5,000).
- `make signoff` in one piece with SIGNOFF PASS and every own check passing has not been
  reached. The lock check is N/A in a clone outside the project folder; in the working copy
  `signoff lock` passes.
- Release 1.0 waits for it.

## Known weaknesses

- Five mutants of the sign-off draw survive (27 of 30 and 18 of 20 are caught, above the
  bars). `tests/mutants/prove_mutants.py` (21 minutes on 4 cores, 9 of 9 as expected) checks each
  against the design from a start of zeros with the clock gates as enables:
  - `enable_register` stuck at 1 in `sram_256x128` (bank A5): proved equivalent.
  - The reset of `column_valid[1]` in `dct_inverse` stuck at 0: proved equivalent (with an
    invariant over every register of the unit).
  - The reset value of `inflight_eof` inverted in `band_output`: proved equivalent, assuming that
    `group_done` comes only for a group that `band_output` admitted.
  - `reset || start` stuck at 0 in `stack_threshold`: proved on every control register and
    output except `write_data` and `survivors`; the data part is argued, not proved.
  - `row_issue` stuck at 1 in `dct_inverse`: unproved and not killed. It shows only with a bank
    queue full while the row side waits on transpose buffer 2; directed runs with `pix_ready`
    stalls of up to 90% reached 5 of 6 queue entries at most (measured at LANES 8, one entry
    from the condition).
- The inverse Haar's saturation to 16 bits is implemented but no 10-bit input was found that
  reaches it, so no test covers it.
- Streams outside the fetch block contract (a reference row that jumps by more than 3, or a
  frame whose first group is not at the top) can make the block send wrong rows or stall.
- The four-state run reads the kit's fakeram_256x128 model through a filter that drops one
  specify line that Icarus cannot parse.
- The clock tree builder puts the clock gates and SRAMs on one tree and the free registers on
  another, and aligns the gates' clock pins with the free registers, so gated registers end a
  gate's delay (about 85 ps at SS) later. `clock_balance.tcl` delays the free leaves to the
  median, measured at SS; the spread of register arrivals stays over the plan's target (62.9 ps
  at SS and 35.8 ps at FF between the 1st and 99th percentile after the ECO on r17).
- The SRAM clock pins are moved up the tree by script until each SRAM leads its input registers
  by 45 ps at SS. The pins then hang on trunk nets, and their own slew is up to 88 ps at SS (the
  sign-off clock-pin check counts register pins only).
- The ECO's hold repair works on estimated parasitics for the nets it changes; with its 15 ps
  margin at three corners it added about 3,950 buffers on r17, more than the extracted misses
  needed (-6.2 ps at FF), which put utilization over 50%. Its electrical repair left 5 pins over
  the slew limit after the final route. RSZ-0032 reports far fewer hold buffers than it inserts
  (482 logged, 3,948 inserted on r17), so the clock figures count instances instead.
- The ECO stage's detailed route destroys every wire and routes all nets again from their
  guides, since rerouting only the touched nets stopped twice with DRT-1231 at an untouched pin
  (r13); that costs a full detailed route (26 minutes, 25.7 GB on r17).
- The hand-off SDC keeps the reference register that the sign-off helper chose with three
  corners loaded; read back at SS it gives -9.6 ps of setup on a port path where the project's
  SDC in a one-corner session gives +0.04 ps (r17). OpenSTA passes no clock edge through a clock
  gate whose test enable is held at 1, so the shift read-back leaves 39,929 endpoints untimed
  (r16).
- The scan shift simulation in `make signoff` runs in Verilator, which has two states: an
  unflushed path shows as a mismatch from random initial values, not as an unknown.
  The four-state Icarus run (`make scan-sim-4state`, 17 minutes) is now part of the own checks;
  on r17's final netlist, run by hand outside the one-piece run (whose checkout predates it), it
  passes with 0 unknowns.
- The search for the SRAMs' input registers is written twice, in `cts.tcl` and in
  `clock_targets.tcl` (6 lines, found by the duplicate-code scan).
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
clock tree, global and detailed routing, the ECO stage on the routed database, fill, GDS),
writes the hand-off views and checks them (`build/flow/views/`: GDS, LEF, Liberty at SS, TT and
FF each from its own session, netlist, SPEF per corner, SDC of each mode, strap share; the LEF
check and the SDC read-backs), runs the full `signoff run` with `--record` (which adds the run
to `runs/signoff.csv`), and then the project's own checks: `check_floorplan.tcl` on the final
database (utilization, outline, pins, macros, chains, feed points, strap share, port registers,
SLVT share), `check_gds_layers.py` (no shape on M8, M9, V7 or V8) and the scan shift simulation
through all 16 chains (`flow/scripts/scan_shift.py`). Each own check was seen to fail on a bad
input (`runs/own_checks.rst`, `runs/r15_closure_tree.rst`).

Run r17 (`runs/r17_one_piece.rst`) is `make signoff` in one piece from a clean checkout of
commit 7149d99, with an empty `HOME`: 3 h 43 min in all, 26.4 GB resident in its largest
process (`/usr/bin/time -v`). Synthesis 2.4 minutes, floorplan to global
placement 2.5, placement 7.8, clock tree with balance, scan reorder and hold repair 13.2 (8
threads), clock figures 1.0, global route 4.3, detailed route 26.1 (14 threads, 25.6 GB), the
ECO stage 38 (extraction and clock figures 2.5, repair 9.6 at 4 threads, detailed route of
every net and extraction 26.0 at 14 threads), fill, final database and GDS 5.9, views 17,
the full sign-off run 95 at 14 jobs, and the own checks 9 (the four-state simulation adds 17). Thread counts are pinned per stage in `flow/Makefile` (`NUM_THREADS`,
`ROUTE_THREADS`, `ECO_THREADS`) and `Makefile` (`SIGNOFF_JOBS`), since a stage repeats exactly
only at the same count.

`flow/scripts/freeze_outline.tcl` gives the RTL freeze figures from a final database and the
scan netlist's area (see its header).

Single stages: `make place`, `make cts`, `make global_route`, `make route`, `make eco`, `make final`,
`make gds`, `make views`, `make check-views`, `make check-abstract`, `make strap-share`, `make scan-sim`, `make coverage`, `make xcheck`, `make early`. Every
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
