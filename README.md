# bm3d_ht

`bm3d_ht` is the hard-threshold collaborative filter slice of a broadcast restoration
processor. It takes groups of 8x8 luma patches from the trajectory fetch block, keeps the eight
closest, filters them by hard thresholding in a separable 8x8 integer DCT with an 8-point Haar
along the stack, aggregates the weighted estimates into a rolling band of 24 rows held in six
SRAM banks, and sends restored pixels of its 240-pixel stripe to the Wiener stage. It is written
in SystemVerilog and implemented on ASAP7 with metal layers M1 to M7 at 943 ps (1.06 GHz) at
the SS corner, by our own Yosys and OpenROAD flow driven by make.

![placed layout](runs/r04_placed.png)

The block is **not signed off**. It has been taken through placement only. Routing, the
clock tree and the full sign-off run are still to come.

## Targets and measured results

Figures come from run r04 (RTL commit 1f894a5, flow of the commit that records it). Commit
8576cde then registers each bank's retired word to cut r04's worst path; it passes the bench,
mutants and CI, but has not been placed yet. Bench, mutant and coverage figures come from
sign-off on the RTL named in each row. Nothing here is from a routed design.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps, setup WNS >= 0 | placed WNS -154.5 ps, TNS -9.9 ns (FF setup clean) | r04, placement |
| Group interval (`bench_group_cycles`) | at most 128 cycles | 108 | bench `workload` |
| Frame change beyond eight groups | at most 2,000 cycles | 1,506 | bench `workload` |
| Hold at SS and FF | >= 0 with 8 ps uncertainty | not judged (no clock tree) | |
| Utilization | 50% | 45.4% at placement, growth to routing not yet measured | r04 |
| Outline | 1.5:1, long side north to south | 238.896 x 358.560 um (1.501) | r04 |
| Cells | ceiling 100,000, size bar 150,000 logic cells | 146,425 synthesized, 136,707 without buffers and ties | r04, synthesis |
| SLVT share | at most 28% | 1.6% | r04 |
| Strap share of M6 and M7 tracks | at most 30% each | 22.0% (M6), 17.1% (M7) | floorplan check on r04's netlist (CI run of 1f894a5) |
| Static IR drop | at most 2.5% per rail | not run | |
| Layers | M1 to M7 only | technology LEF without M8, M9, V7, V8; no GDS yet | set-up script |
| Patch bus port budget | 613 ps in and out | in the SDC; early sign-off passes | early sign-off in the CI run of 1f894a5 |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30 and 20 of 20 caught (two survivors, see below) | sign-off mutants on 1f894a5 |
| Coverage | 90% lines and branches | 99.86% lines, 99.78% branches | sign-off coverage on 1f894a5 |

## Status

Done:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table (`doc/design_review.rst`)
  and integration notes (`doc/integration.rst`).
- Bit-exact reference model (`model/`) and the cases it writes (`tests/cases/`).
- Full-size RTL (`rtl/`, one module per file), LANES 8.
- Self-checking top-level testbench (`tb/`, ten runs) and a four-state Icarus run
  (`tests/xcheck/`).
- Constraints for the `func` and `shift` modes (`constraints/`), the seven-layer set-up and the
  flow through placement (`flow/`).

Open:

- Timing closure at placement (see the table and `runs/`).
- Clock tree, routing, fill, GDS, hand-off views and the full sign-off run.
- The netlist is within the size bar but nearly three times the plan's 50,000 instances.
- Gate-level simulation, equivalence and crossings have not been run, because they need the
  routed netlist.

## Known weaknesses

- Two mutants survive the sign-off draw. `row_issue` stuck at 1 in `dct_inverse` shows only if
  the estimate stream stalls while the row side works on slot 2 or 5, which no stimulus within
  the fetch block contract has produced (not proved unreachable). `reset || start` stuck at 0 in
  `stack_threshold` changes no output, by reasoning over the RTL (not proved).
- The inverse Haar's saturation to 16 bits is implemented but no 10-bit input was found that
  reaches it, so no test covers it.
- Streams outside the fetch block contract (a reference row that jumps by more than 3, or a
  frame whose first group is not at the top) can make the block send wrong rows or stall.
- The four-state run reads the kit's fakeram_256x128 model through a filter that drops one
  specify line that Icarus cannot parse.

## Running

The test command, which `.ci/run` calls:

```
make ci
```

It runs the model's self-check, regenerates the cases and checks that they equal the committed
ones, runs the bench and mutants under sign-off, the four-state run, the flow through global
placement with its constraint and floorplan checks, and early sign-off on the placed database.
It takes about 15 minutes on 15 cores.

Other targets: `make place` (flow through placement, about 30 minutes), `make coverage`,
`make xcheck`, `make early`. Every stage reruns when the content of its inputs changes.
Build output goes to `build/`, which may be a link to a cache folder.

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
| `tests/` | generated cases and the four-state run |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their Makefile |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
