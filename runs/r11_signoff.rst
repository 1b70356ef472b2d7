r11: full sign-off run
======================

``signoff run signoff/bm3d_ht.toml -j 14 --record --out build/so/full_r11`` on run r11's final
database (``build/flow`` linked to ``build/r11``; RTL be67180, flow 96fe5ee), both modes and
all corners, 07:58 to 09:57 (7,107 s; largest process 20.8 GB resident by ``/usr/bin/time
-v``). It wrote ``runs/signoff.csv``. The pending file then held rows for rtl, slack, clocks,
electrical and record from the run on r09; rtl and record failed only on those rows and the
rows were removed after the run. The tool's lines (notes and ``[open: ...]`` remarks left out,
each line cut at 260 characters):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 43 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  bench        14 of 14 items passed, 74 s
   PASS  structure    7 of 7 items passed, 78 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  mutants      2 of 2 items passed, 392 s
   PASS  gatesim      20 of 20 items passed, 661 s
   FAIL  rtl          6 of 7 items passed, 699 s
           fail pending/*: nothing fails under the pending row bm3d_ht:rtl: remove the row
   PASS  drc          3 of 3 items passed, 1051 s
   PASS  grid         7 of 7 items passed, 1170 s
   PASS  placement    4 of 4 items passed, 1187 s
   PASS  macros       11 of 11 items passed, 1336 s
   PASS  lvs          7 of 7 items passed, 1823 s
   PASS  crossings    6 of 6 items passed, 2627 s
   OPEN  electrical   7 of 13 items passed, 2964 s
           fail slew/func/SS: 281 pins over; worst _254279_/B 1.451 ns (at most 0.32), _256966_/B 1.442 ns (at most 0.32)
           fail slew/func/TT: 16 pins over; worst _254279_/B 1.316 ns (at most 0.32), _256966_/B 1.307 ns (at most 0.32)
           fail slew/func/FF: 11 pins over; worst _254279_/B 1.252 ns (at most 0.32), _256966_/B 1.241 ns (at most 0.32)
           fail slew/shift/SS: 281 pins over; worst _254279_/B 1.451 ns (at most 0.32), _256966_/B 1.442 ns (at most 0.32)
           fail slew/shift/TT: 16 pins over; worst _254279_/B 1.316 ns (at most 0.32), _256966_/B 1.307 ns (at most 0.32)
           fail slew/shift/FF: 11 pins over; worst _254279_/B 1.252 ns (at most 0.32), _256966_/B 1.241 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 2970 s
   OPEN  slack        29 of 36 items passed, 2976 s
           fail setup/func/SS: -0.075619 ns (at least 0), u_pipeline.u_stack_threshold.pick[15]$_SDFF_PN0_/QN to u_pipeline.stack_write_data[229]$_DFF_P_/D; 21 of 66293 endpoints miss, by 0.4006 ns in all
           fail hold/func/SS: -0.059628 ns (at least 0), gen_core_reset[3].u_reset_register.u_cell/QN to u_pipeline.u_stack_threshold.block[1][109]$_DFFE_PP_/SI; 635 of 66286 endpoints miss, by 6.495 ns in all
           fail hold/func/TT: -0.057749 ns (at least 0), gen_core_reset[3].u_reset_register.u_cell/QN to u_pipeline.u_stack_threshold.block[1][109]$_DFFE_PP_/SI; 1580 of 66286 endpoints miss, by 15.56 ns in all
           fail hold/func/FF: -0.054179 ns (at least 0), gen_core_reset[3].u_reset_register.u_cell/QN to u_pipeline.u_stack_threshold.block[1][109]$_DFFE_PP_/SI; 3092 of 66286 endpoints miss, by 32.57 ns in all
           fail hold/shift/SS: -0.059628 ns (at least 0), gen_core_reset[3].u_reset_register.u_cell/QN to u_pipeline.u_stack_threshold.block[1][109]$_DFFE_PP_/SI; 635 of 66276 endpoints miss, by 6.495 ns in all
           fail hold/shift/TT: -0.057749 ns (at least 0), gen_core_reset[3].u_reset_register.u_cell/QN to u_pipeline.u_stack_threshold.block[1][109]$_DFFE_PP_/SI; 1580 of 66276 endpoints miss, by 15.56 ns in all
           fail hold/shift/FF: -0.054179 ns (at least 0), gen_core_reset[3].u_reset_register.u_cell/QN to u_pipeline.u_stack_threshold.block[1][109]$_DFFE_PP_/SI; 3092 of 66276 endpoints miss, by 32.57 ns in all
   PASS  corners      11 of 11 items passed, 2976 s
   PASS  exceptions   3 of 3 items passed, 4862 s
   PASS  constrained  19 of 19 items passed, 4862 s
   OPEN  clocks       14 of 16 items passed, 4862 s
           fail slew/func/TT: 84.911 ps (at most 60), u_pipeline.u_coeff_c1.write_data_register[43]$_DFF_P_/CLK; 43 of 32213 pins over
           fail slew/shift/TT: 84.911 ps (at most 60), u_pipeline.u_coeff_c1.write_data_register[43]$_DFF_P_/CLK; 43 of 32213 pins over
   PASS  sdc          21 of 21 items passed, 4863 s
   PASS  power        4 of 4 items passed, 5085 s
   PASS  ir           2 of 2 items passed, 6923 s
   PASS  routing      6 of 6 items passed, 7107 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row bm3d_ht:record: remove the row
   figures: bench_group_cycles=110 bench_frame_change_cycles=1528 bench_cycles=1.709e+05 synth_cells=1.4907e+05 die_area_um2=87474 core_area_um2=87188 cell_area_um2=27251 wire_length_um=1.3797e+06 power_mw=116.06 period_ns=0.943 setup_slack_ns=-0.075619 hold_slac
   SIGNOFF FAIL bm3d_ht (not signed off): 24 passed; failed: rtl, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Figures from ``report.json``: mutants 27 of 30 and 18 of 20 caught; coverage 99.876% of lines
and 99.819% of branches (``dct_inverse.sv`` lines 470 and 471 uncovered, the inverse Haar's
saturation); power 116.1 mW at TT on the workload (SRAMs 56.6 mW, clock 18.9 mW, leakage
1.5 mW); IR drop 1.32% on VDD (9.27 mV at ``input682``) and 0.77% on VSS, with the supplies over
their M7 pin shapes; routing 0 opens, 0 shorts, 0 rule violations, 1,379,652 um of wire and
1,823,197 vias; drc on 185 of the die's 925 windows; size 149,068 synthesized cells (139,374
without buffers and ties).

Causes of what is open, from the reports under ``build/so/full_r11``:

- Hold: the worst paths end at scan inputs of ``stack_threshold``'s block registers. At FF the
  launching register (``dct_forward.second_word[0]``, one balance buffer) is clocked at 324.8
  ps and the capturing one (four balance buffers behind the block clock gate) at 406 ps: the
  balance was measured at SS only, where the two agree.
- Setup: 21 endpoints at SS, the five worst ``stack_write_data`` registers fed from
  ``stack_threshold``'s pick (-75.6 to -30.7 ps); the other 16 were not read.
- Slew: 11 of the 281 pins at SS, the worst (1.45 ns), are on the ``scan_mode`` buffer tree,
  which the flow's repair skips because the functional SDC holds ``scan_mode``; the other pins
  are between 0.32 and 0.5 ns after routing (5 above 1 ns in all, 6 between 0.5 and 1).
- Clock-pin slew at TT: 84.9 ps at 43 pins, the worst at ``coeff_c1``'s write-data registers,
  behind a last balance buffer (BUFx4) placed at the centre of registers spread along the
  SRAM's pins.
