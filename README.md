# bm3d_ht

`bm3d_ht` is the hard-threshold collaborative filter slice of a broadcast restoration
processor. It takes groups of 8x8 luma patches from the trajectory fetch block, keeps the eight
closest, filters them by hard thresholding in a separable 8x8 integer DCT with an 8-point Haar
along the stack, aggregates the weighted estimates into a rolling band of 24 rows held in six
SRAM banks, and sends restored pixels of its 240-pixel stripe to the Wiener stage. It is written
in SystemVerilog and implemented on ASAP7 with metal layers M1 to M7 at 943 ps (1.06 GHz) at
the SS corner, by our own Yosys and OpenROAD flow driven by make.

![placed layout](runs/r09_placed.png)

The block is **not signed off**. The RTL places within 5% of the period at SS (run r08), and
run r09 takes it through detailed routing with no router marker, fill and GDS. The full
sign-off run has not been made on it: sign-off was run in groups (`--only`), and
`signoff/pending` lists every check that does not pass yet, hold and clock skew first.

## Targets and measured results

Placed figures come from run r08 (RTL and flow of commit be67180), clock-tree and global-route
and routed figures from run r09 (RTL of be67180, flow of 26e51b3). Bench, mutant and coverage
figures come from sign-off on the RTL of be67180.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps, placed WNS no worse than -47 ps (5%) | placed WNS -20.9 ps, TNS -0.43 ns (FF setup clean) | r08, placement, ideal clocks |
| Group interval (`bench_group_cycles`) | at most 128 cycles | 110 | bench `workload` |
| Frame change beyond eight groups | at most 2,000 cycles | 1,528 | bench `workload` |
| Setup after the clock tree | as above | SS WNS -38.8 ps, TNS -0.11 ns at global route | r09, estimated from global routes |
| Hold at SS and FF | >= 0 with 8 ps uncertainty | SS -126.9 ps, FF -101.7 ps at global route, after 15,408 hold buffers; routed and extracted: FF -70.1 ps, TT -84.9 ps (func), SS not yet reported | r09; sign-off timing group |
| Slew | Liberty and SDC limits | 2.04 ns at the scan enable trunk buffers' inputs against 0.32 ns (func, FF) | r09; sign-off timing group |
| Clock skew (`clk`, SS) | port registers within 5% of the mean arrival | 413 to 680 ps over all registers and SRAMs | r09, `reports/cts_clocks.txt` |
| Utilization | 50% | 45.2% placed (r08), 47.38% routed (r09) | r08, r09, `check_floorplan.tcl` |
| Routing | no marker, nothing above M7 | 0 router markers after 6 iterations; GDS without V7, M8, V8, M9 | r09 |
| LVS | clean | passes (sign-off `lvs`, SRAMs as black boxes) | r09, `--only` run |
| Scan | 16 chains, shift through all | 16 chains, shift simulation passes on the routed netlist | r09 |
| Outline | 1.5:1, long side north to south | 241.056 x 362.880 um (1.505) | r08, r09 |
| Cells | ceiling 100,000, size bar 150,000 | 149,078 synthesized | r08, synthesis |
| SLVT share | at most 28% | 0.5% placed (r08), 1.25% routed (r09) | r08, r09 |
| Strap share of M6 and M7 tracks | at most 30% each | 21.9% (M6), 16.9% (M7) | r09, `check_floorplan.tcl` |
| Static IR drop | at most 2.5% per rail | not run | |
| Layers | M1 to M7 only | technology LEF without M8, M9, V7, V8 and the V9 and Pad above them | set-up script |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30 and 18 of 20 caught (five survivors, see below) | sign-off mutants on be67180 |
| Coverage | 90% lines and branches | 99.88% lines, 99.82% branches | sign-off coverage on be67180 |

## Status

Done:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table (`doc/design_review.rst`)
  and integration notes (`doc/integration.rst`).
- Bit-exact reference model (`model/`) and the cases it writes (`tests/cases/`).
- Full-size RTL (`rtl/`, one module per file), LANES 8, placed within 5% of the period at SS
  (run r08).
- Self-checking top-level testbench (`tb/`, ten runs), a four-state Icarus run
  (`tests/xcheck/`), mutants and coverage in CI.
- Constraints for the `func` and `shift` modes (`constraints/`) and the flow from the
  seven-layer set-up to GDS and the hand-off views (`flow/`), with the project's own checks.

Open:

- Hold after the clock tree: about 100 to 130 ps at SS and FF at global route (runs r08, r09),
  and a clock spread of 267 ps at SS, so the port registers are not within 5% of the mean.
- The full sign-off run on the routed design (run in groups so far; see `signoff/pending`),
  gate-level simulation and the remaining crossing and structure entries.
- RTL freeze: the outline for 50% utilization and its feed points are measured (run r09,
  `doc/plan.rst`) but not locked, since hold and the full run are still open.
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
- The clock tree builder leaves the branches of `clk` up to about 250 ps apart at SS (by clock
  gate; run r06 has the analysis). Repair after the tree covers most of it with some 14,600
  hold buffers (run r08), and a script that delayed the early branches made it worse and was
  dropped.
- The scan enable tree ends in 26 trunk buffers that the port drives directly across the die:
  since `scan_en` is held at 0 in `func`, electrical repair left that net alone, and its slew
  is 2.04 ns (run r09). The tree needs a root level.
- `dct_forward` and `dct_inverse` each hold the same coefficient tables and carry-save helper
  functions (about 90 lines, found by the duplicate-code scan); one shared package would serve
  both.
- The scan shift simulation runs in Verilator, which has two states: an unflushed path shows as
  a mismatch from random initial values, not as an unknown. The Icarus variant
  (`python3 flow/scripts/scan_shift.py NETLIST --simulator icarus`, about 20 minutes) is not
  part of `make signoff`.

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
clock tree, global and detailed routing, fill, GDS), writes the hand-off views
(`build/flow/views/`: GDS, LEF, Liberty at SS and FF each from its own session, netlist, SPEF,
SDC of each mode), runs the full `signoff run` with `--record` (which adds the run to
`runs/signoff.csv`), and then the project's own checks:
`check_floorplan.tcl` on the final database (utilization, outline, pins, macros, chains, strap
share, SLVT share), `check_gds_layers.py` (no shape on M8, M9, V7 or V8) and the scan shift
simulation through all 16 chains (`flow/scripts/scan_shift.py`). Each own check was seen to fail
on a bad input (`runs/own_checks.rst`).

Times of run r11's stages (`runs/r11_balanced_tree.rst`): synthesis 4 minutes, floorplan to
global placement 3, placement 8, clock tree with balancing and hold repair 28 (8 threads),
global route and repair 9, detailed routing 20 (14 threads, peak 25.5 GB), fill and final
database 1.5, GDS 1, views @VIEWS_MIN@; the full sign-off run @SO_MIN@ minutes at 14 jobs (peak
@SO_MEM@ GB resident in its own process). `make signoff` has not been timed in one piece from a
clean checkout; from these stages it takes about @TOTAL_MIN@ minutes.

`flow/scripts/freeze_outline.tcl` gives the RTL freeze figures from a final database and the
scan netlist's area (see its header).

Single stages: `make place`, `make cts`, `make global_route`, `make route`, `make final`,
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
