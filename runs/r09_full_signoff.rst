r09: first full sign-off run
============================

``signoff run signoff/bm3d_ht.toml -j 8 --out build/so/full_r09`` on run r09's routed database
(RTL be67180, flow 26e51b3), both modes and all corners, without ``--record``; 7,607 s from
04:13 to 06:20. Each check whose only failing item was its stale row in ``signoff/pending``
passed everything else; those are marked so below. The tool's lines for the checks that
failed on the design (``[open: ...]`` pending remarks cut):

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 1494 s
           fail registers: 210 of 30946 registers' next states differ from the RTL: u_pipeline.distance[0], ... and 205 more
   OPEN  electrical   6 of 13 items passed, 4670 s
           fail slew/func/SS: 25966 pins over; worst scan_enable_trunk_5476/A 2.275 ns (at most 0.32), scan_enable_trunk_12483/A 2.272 ns (at most 0.32)
           fail slew/func/FF: 5418 pins over; worst scan_enable_trunk_5476/A 2.043 ns (at most 0.32), scan_enable_trunk_12483/A 2.039 ns (at most 0.32)
           (shift mode alike; TT 14040 pins over)
           fail port_buffers: 41 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], apb_paddr[3], apb_paddr[4], apb_paddr[5] and 36 more
   OPEN  slack        29 of 36 items passed, 4681 s
           fail setup/func/SS: -0.018839 ns (at least 0), u_pipeline.u_stack_threshold.pick[13]$_SDFF_PN0_/QN to u_pipeline.stack_write_data[207]$_DFF_P_/D; 13 of 66293 endpoints miss, by 0.09128 ns in all
           fail hold/func/SS: -0.10991 ns (at least 0), gen_bank[5].u_bank_controller.last_address[0]$_DFFE_PP_/QN to gen_bank[5].u_bank_controller.stage3_address[0]$_DFF_P_/SI; 1131 of 66286 endpoints miss, by 29.81 ns in all
           fail hold/func/TT: -0.084865 ns (at least 0), (same path); 2002 of 66286 endpoints miss, by 37.03 ns in all
           fail hold/func/FF: -0.070055 ns (at least 0), (same path); 3028 of 66286 endpoints miss, by 48.68 ns in all
           (shift mode alike)
   OPEN  clocks       13 of 16 items passed, 6890 s
           fail port_skew/func/SS/clk: 0.051266 ns (at most 0.04715), gen_bank[4].u_bank_controller.product_carry[22]$_DFF_P_/CLK at 0.5774, mean 0.5261; 24 of 271 port registers over
           fail slew/func/TT: 148.5 ps (at most 60), u_bank_a4.read_returning$_SDFF_PP0_/CLK; 6 of 32213 pins over
           fail slew/shift/TT: 148.5 ps (at most 60), u_bank_a4.read_returning$_SDFF_PP0_/CLK; 6 of 32213 pins over
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bm3d_ht: run once with --record, and commit it
   SIGNOFF FAIL bm3d_ht (not signed off): 11 passed; failed: gatesim, structure, crossings, macros, grid, routing, ir, drc, corners, parasitics, sdc, constrained, exceptions; open: rtl, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Passed outright: lock, size, design, bench, coverage, equiv, lvs, placement, mutants, power
(110.52 mW), goals. Failed only on their stale pending rows, every other item passing:
structure and crossings (with the new [[allow]] and [[crossing]] entries), grid, gatesim
(synthesized and final netlists), drc (the deck on 185 of the die's 925 windows), macros,
parasitics, corners, ir (static, the supplies over their 87 pin shapes on M7), sdc,
constrained, exceptions and routing. Not applicable: frozen, antenna (the kit has no antenna
rules), rebuilt, levels, faults.

Causes, from the reports under ``build/so/full_r09``:

- rtl: ``rtl/points.txt`` lists 2,026 registers of the RTL and 1,998 of the final netlist with
  no partner, all in unpacked arrays: synthesis reads with ``--no-implicit-memories`` and names
  an array's registers by their flat bit (``u_distance_engine.square[103]``), while the check
  reads the arrays as memories and names them by word and bit (``square[15][19]``). One-bit
  arrays kept a name but with the order of their words reversed, so ``tag_valid[1]`` was paired
  with another register; the 99 registers reported different and 7 undecided are fed by these.
- electrical: the scan enable port drove its 26 trunk buffers unbuffered, since the functional
  SDC holds ``scan_en`` and repair skipped it; 41 input ports met logic directly, since the flow
  had no port buffers.
- slack and clocks: the tree's branches spread 150 ps at SS at the registers (r06, r09), so
  hold repair left over a thousand endpoints; the SRAM clock pins hung directly on register
  leaves slowed those leaves to 148.5 ps of clock slew at TT.

These made run r10 (``r10_clock_balance.rst``) and r11.
