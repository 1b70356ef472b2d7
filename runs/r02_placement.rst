r02: placement after pipelining
===============================

RTL of commit d542f0b (transform, threshold, divider and distance stages pipelined after
r01), flow of the commit that adds this record: Han-Carlson adders in synthesis, global
placement without timing-driven mode, then ``repair_design`` and ``repair_timing`` limited to
five passes. Eight threads. Build folder ``build/flow``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r01 (global placement)
     - r02 (placed)
   * - Synthesized cells
     - 156,102
     - 171,224
   * - Flops
     - 26,166
     - 32,961
   * - Placed cells
     - 167,919
     - 173,936
   * - Die (um)
     - 238.464 x 358.560
     - 249.264 x 375.840
   * - Utilization (cells, taps and macros over the core)
     - 46.2%
     - 45.1%
   * - SS setup WNS / TNS
     - -567 ps / -270 ns
     - -144 ps / -123 ns
   * - FF hold WNS (no tree yet)
     - -14.0 ps
     - -13.7 ps
   * - SLVT share of cells
     - 0%
     - 1.3%
   * - Run time to placement
     - 40 min to global placement
     - 28 min from synthesis to the placed database

The stage's own lines:

.. code-block:: text

   global placement ss: setup WNS -1255.7 ps TNS -1511931.8 ps, hold WNS -7.7 ps TNS -885.9 ps
   after repair_design ss: setup WNS -645.7 ps TNS -1155797.7 ps, hold WNS -7.7 ps TNS -883.8 ps
   placed ss: setup WNS -144.4 ps TNS -123003.1 ps, hold WNS -7.7 ps TNS -883.8 ps
   placed ff: setup WNS -109.0 ps TNS -109.0 ps, hold WNS -13.7 ps TNS -5877.4 ps

Diagnosis
---------

Violating endpoints at SS by unit, from a fresh timing session on the placed database:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst (ps)
   * - dct_inverse
     - 1,748
     - -128
   * - group_control
     - 499
     - -66
   * - bank controllers
     - 290
     - -129
   * - dct_forward
     - 162
     - -127
   * - patch_selector
     - 124
     - -78
   * - band_output
     - 69
     - -96
   * - scan_out[14]
     - 1
     - -144

- ``scan_out[14]`` misses its functional-mode budget because the chains are cut from one
  serpentine over the whole die, so chain 14 ends in the north band, about 370 um from its pin
  on the south edge. The chains should run as columns that start and end at the south edge.
- The transforms' product stages (``row_in`` to ``product``) and the bank controllers' weight
  multiply still hold a 28-bit add or a multiply in one cycle.
- Five passes of ``repair_timing`` left 123 ns of TNS. The SLVT share is 1.3% of an allowed 28%,
  so Vt swapping has room.

The placed WNS of -144 ps is short of the -47 ps target. The next steps are the scan column
order, a smaller netlist (the synthesized netlist is over the cell ceiling, below) and more
repair passes with SLVT.

Cell count
----------

The synthesized netlist has 171,224 cells, of which 12,255 are BUFx2 buffers. Without buffers
and ties that is about 159,000, over sign-off's size bar of 150,000 (1.5 times the
specification's ceiling of 100,000), and three times the plan's estimate of 50,000 instances.
The flops alone are 32,961 against the plan's 18,000: the S3 register blocks (4,096), the three
S4 transpose buffers (3,456), the product registers added for timing, the SRAM wrapper registers
(3,584) and the bank queues.

Not run: clock tree, hold repair, routing, IR drop, the full sign-off.
