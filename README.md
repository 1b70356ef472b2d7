# bm3d_ht

`bm3d_ht` is the hard-threshold collaborative filter slice of a broadcast restoration
processor. It takes groups of 8x8 luma patches from the trajectory fetch block, keeps the eight
closest, filters them by hard thresholding in a separable 8x8 integer DCT with an 8-point Haar
along the stack, aggregates the weighted estimates into a rolling band of 24 rows held in six
SRAM banks, and sends restored pixels of its 240-pixel stripe to the Wiener stage. It is written
in SystemVerilog and implemented on ASAP7 with metal layers M1 to M7 at 943 ps (1.06 GHz) at
the SS corner, by our own Yosys and OpenROAD flow driven by make.

![final layout of release 1.3, runs r32 and r33](runs/r32_final.png)

Release 1.3's final database, drawn from run r32's final DEF (`make layout-picture`), which r33's
equals: SRAM macros
in gold, the area that standard cells cover in green, VDD and VSS straps on M6 and M7 in red and
blue, no signal routing.

## Releases

| Release | Change | Commit | Run | Verdict |
|---|---|---|---|---|
| 1.0 | first signed-off design | 3f77fad | r21 | SIGNOFF PASS, every own check passing |
| 1.1 | clock power recovery | a4e7d35 | r27 | SIGNOFF PASS in release mode; own checks open on three listed clock tree targets |
| 1.2 | DC value kept through the threshold, as a functional ECO on 1.1's layout | c10a434 | r30 | SIGNOFF PASS in release mode (`bm3d_ht_eco`); own checks open on the same three targets |
| 1.3 | reset handshakes mended, as a functional ECO on 1.2's layout | e90db7b | r33 | SIGNOFF PASS in release mode (`bm3d_ht_eco13`), 30 passed; own checks open on the same three targets |

Release 1.3 mends two faults of the handshakes between `clk` and `pclk`. When both resets
overlap, the core no longer takes a configuration transfer that started before the APB side's
reset acted, so its first frame uses the reset values. While the core is held in reset, `STATUS`
and the counters read 0. The core samples `presetn` itself for this, and the counter copy runs
in reset; `ID` reads 0x0B3D0102. It is a functional ECO on 1.2's routed database, made as 1.2's
was: patches in `eco/1.3/` on the frozen sources, the changed cones brought in with every start
cell in place, only the touched nets routed. Run r32 (`runs/r32_eco.rst`) built it first, in
steps, and gave SIGNOFF PASS in record mode. Run r33 (`runs/r33_one_piece.rst`), `make signoff SIGNOFF_MODE=--release` in
one piece from a clean clone of e90db7b, rebuilt the base, 1.2 and 1.3 equal to r32's by digest
and gave SIGNOFF PASS in release mode with 30 checks passed (setup at SS +3.8 ps, hold at FF
+6.3 ps, 112.40 mW, IR 2.23%, 0 start cells moved). The three clock tree targets that 1.1
and 1.2 missed stay listed in `signoff/pending`, so no release since 1.0 is signed off on its
own checks. Release notes: `doc/releases.rst`.

## Targets and measured results

Release 1.2 on run r30 and release 1.3 on run r33 (`runs/r30_one_piece.rst`,
`runs/r33_one_piece.rst`); release 1.1's figures (run r27) are in `doc/releases.rst`. The throughput row is
from `tests/throughput/measure.py` (run r34), whose spans cover 48 cases a height.

| Target | Specification | 1.2, r30 | 1.3, r33 | Source |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps | setup +3.8 ps | setup +3.8 ps | sign-off slack |
| Group interval, frame change | at most 128, 2,000 cycles | 110; 1,796 to 1,806 cycles at H = 32 and 38 (r34) | 110; 1,796 to 1,806 cycles at H = 32 and 38 (r34) | bench `workload`; `tests/throughput/measure.py` over 48 cases a height, r34 |
| Hold at SS / TT / FF, 8 ps uncertainty | at least 0 (release target at FF: 5 ps) | +20.0 / +12.2 / +6.2 ps | +20.0 / +12.2 / +6.3 ps | sign-off slack |
| Power at TT on the workload | at most 115 mW (release goal) | 112.38 mW (clock 15.53) | 112.40 mW (clock 15.53) | sign-off power |
| Static IR drop | at most 2.5% per rail | 2.23% | 2.23% | sign-off ir |
| Register arrival spread SS / FF | at most 35 / 22 ps | **64.7 / 41.9 ps, missed** | **64.8 / 41.9 ps, missed** | `clock_targets.tcl` |
| SRAM lead at FF | at least 25 ps | **21.8 ps at C0, missed** | **21.8 ps at C0, missed** | `clock_targets.tcl` |
| Insertion and gate lead at SS, hold buffers after the tree | 560 ps, 100 ps, 5,000 | 471.1 ps, 64.8 ps, 2,898 | 471.2 ps, 64.8 ps, 2,898 | `clock_targets.tcl` |
| Clock-pin slew at TT | at most 60 ps | 49.3 ps (SRAMs 27.3) | 49.3 ps (SRAMs 27.3) | `clock_targets.tcl` |
| Port register skew, electrical limits | 5% of the period; Liberty and SDC limits | 29.6 ps; none over | 29.8 ps; none over | sign-off clocks, electrical |
| Utilization, outline | 50%, 237.654 x 356.400 um | 48.46% | 48.47% | sign-off placement |
| Routing, DRC, LVS, layers | clean, M1 to M7 only | pass, no shape above M7 | pass, no shape above M7 | sign-off, `check_gds_layers.py` |
| Strap share M6 / M7, SLVT share | at most 30% each, 28% | 21.9% / 16.9%, 1.50% | 21.9% / 16.9%, 1.50% | `strap_share.tcl`, `check_floorplan.tcl` |
| Frozen base, spare cells | tree and placement kept; registers within 25 um of a cluster | 0 start cells moved, 131 removed, 1 flop added; 87 clusters, farthest 23.98 um | 0 start cells moved, 569 removed, 3 flops added; 87 clusters, farthest 23.98 um | sign-off frozen, `check_floorplan.tcl` |
| Equivalence, gate-level simulation | pass | equiv, rtl, gatesim pass | equiv, rtl, gatesim pass | sign-off |
| Hand-off views and SDC read-back | built by make, within 1 ps of sign-off | within 0.2 ps in both modes | within 0.1 ps in both modes | `check_readback.py` |
| Scan | 16 chains, shift through all | two- and four-state pass | two- and four-state pass; chain 14 now 2,137 flops | own checks |
| Mutants, coverage | 85% of 30, 70% of 20; 90% of lines and branches | 28/30, 18/20; 99.87%, 99.82% | 28/30, 18/20; 99.87%, 99.82% | sign-off |

## Closed and open

Closed (detail by release in `doc/releases.rst`):
- Documents, bit-exact model, RTL frozen at commit be67180, testbench, mutants, coverage.
- The flow to GDS and hand-off views under make, with own checks each seen to fail on a bad input
  (`runs/own_checks.rst`).
- Releases 1.0 (r21), 1.1 (r27) and 1.2 (r30), each by `make signoff` in one piece from a clean
  clone; 1.2's change, ECO stage, spare cells and bench run `flat_areas` (fails on 1.1's RTL),
  the `shift` SDC's read-back within 1 ps of sign-off, the own misses in `signoff/pending`.
- Release 1.3's change (bench run `reset_overlap` fails on 1.2's RTL), its ECO (r32) and its
  documents: reset bounds, `ID` 0x0B3D0102, release 1.3's scan chain lengths (integration notes,
  section Test), throughput spans over seeds and `pclk` phases (r34).
- Release 1.3 by `make signoff` in one piece from a clean clone, in release mode (r33).

Open:
- Register arrival spread at SS and FF, missed by five trees, since routes move the ungated
  registers about 20 ps earlier than the gated ones (`runs/r27_one_piece.rst`).
- SRAM lead at FF, missed by four trees, by the same move of the ungated leaves.

## Known weaknesses

Detail in `doc/releases.rst`, `runs/r28_eco.rst`, `runs/r30_one_piece.rst` and `runs/r32_eco.rst`:
- Four mutants of 1.2's sign-off draw survive. `tests/mutants/prove_mutants.py` proves two
  equivalent and two under assumptions on their unit's inputs.
- No test reaches the inverse Haar's saturation to 16 bits. Streams outside the fetch block
  contract can make the block send wrong rows or stall.
- The flow's three-corner sessions time the port budgets' reference register differently from
  sign-off, so the fill stage's swaps carry extra uncertainty (`runs/r25_hold_swaps.rst`).
- The functional ECO's incremental route stops with DRT-1231 at five untouched register pins of
  the base unless started from them; the ECO stage has no timing repair of its own.
- The spare clusters hold no flop, since a flop with its clock tied is an unclocked register to
  sign-off's `constrained` check.
- Sign-off's drc runs the deck on a sample of the die's windows.
- Release 1.3: the bench's `reset_overlap` cases compare the first 32 rows of the frame at reset
  values, not the whole frame. The frozen SDC bounds `presetn`'s path to the core's new
  synchronizer on `clk` by 10 ns only (45.3 ps in r32's layout, integration notes, section
  Resets).
- Throughput figures are spans over 48 cases a height (r34); other frames may take a few cycles
  more.

## Building and testing

The test command, which `.ci/run` calls, takes about 20 minutes on 15 cores:

```
make ci
```

It runs the model's self-check and case comparison, the bench, mutants and coverage under
sign-off, the patched benches in the ECO configurations (`make eco-function`, `eco13-function`), the four-state run,
the flow through global placement with its checks, and early sign-off.

`make signoff` signs off release 1.3: 1.1's base by 1.1's stages (`build/flow/`), its digests
against r27's (`make base-digest`), 1.2's ECO (`build/eco/`), 1.3's on it (`build/eco13/`), then
`signoff run signoff/bm3d_ht_eco13.toml` with the ECO's views and own checks beside it, the power
breakdown and the SDC read-backs. Its last line says OWN CHECKS PASS, OPEN (only listed misses)
or FAIL. For 1.3 it took 4 h 46 min on 15 cores with other work beside it
(run r33). `make signoff-1.2` signs off 1.2 as released (3 h 13 min, run r30), and
`make signoff-base` the base as 1.1 was.
`SIGNOFF_MODE=--record` (the default) adds the run to `runs/signoff.csv`; `--release`, from a
clone beside the project folder, judges `lock`. Single stages (`make synth`, `place`, `cts`,
`route`, `final`, `views`, `scan-sim`, `check-clock`) rerun when their inputs' content changes;
thread counts are pinned per stage.

## Tools

- `signoff`, the machine's sign-off command. Only its verdict SIGNOFF PASS counts as signed off.
- OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout with its Python
  module, and Python 3 with NumPy.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, read in place.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `tests/` | the design, the testbench with its SRAM model, generated cases and other tests |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their Makefiles |
| `eco/` | patches of release 1.2's change (`build/eco/src`) and of 1.3's (`eco/1.3/`, `build/eco13/src`), applied by make to copies |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `doc/` | specification, interface, review table, integration notes and releases |
| `runs/` | table of runs and a record of each run that decided something |
| `build/` | build output, not committed, which may be a link to a cache folder |
