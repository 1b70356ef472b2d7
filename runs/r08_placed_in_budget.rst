r08: carry-save transforms and registered selects, placed within 5% of the period
=================================================================================

RTL of commit be67180. Flow of the same commit. Build folder ``build/r08``, six threads,
31 minutes from synthesis to the placed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - Synthesized cells
     - 147,994
     - 149,078
   * - Placed cells
     - 150,278
     - 151,387
   * - Utilization
     - 45.4%
     - 45.2%
   * - SS setup WNS / TNS
     - -126.1 ps / -40.8 ns
     - -20.9 ps / -0.43 ns
   * - FF setup, FF hold (ideal clocks)
     - 0, -14.0 ps
     - 0, -14.3 ps
   * - SLVT share
     - 0.9%
     - 0.5%

.. code-block:: text

   scan enable tree: 466 leaf buffers, 27 trunk buffers
   after repair_design ss: setup WNS -625.7 ps TNS -643705.9 ps, hold WNS -7.6 ps TNS -740.8 ps
   placed ss: setup WNS -20.9 ps TNS -433.9 ps, hold WNS -7.6 ps TNS -740.8 ps
   placed ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -14.3 ps TNS -6722.4 ps

The placed SS WNS is within 5% of the 943 ps period (the bar is -47 ps). Worst path
(``build/r08/reports/place_paths_ss.txt``): the ``direction`` register of ``dct_forward``
fans out through six buffers to the transpose select ahead of an 18-bit butterfly.

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                    0.0    0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock network delay (ideal)
                    0.0    0.0    0.0 ^ u_pipeline.u_dct_forward.direction$_SDFFE_PP0P_/CLK (SDFHx3_ASAP7_75t_SL)
        9   21.6  100.9   88.3   88.3 ^ u_pipeline.u_dct_forward.direction$_SDFFE_PP0P_/QN (SDFHx3_ASAP7_75t_SL)
       10   10.8   44.8   71.1  159.4 ^ _144605_/Y (BUFx3_ASAP7_75t_SL)
       10   12.8   72.2   48.4  207.8 ^ _144606_/Y (BUFx2_ASAP7_75t_SL)
       10   12.6   71.0   52.6  260.4 ^ _144607_/Y (BUFx2_ASAP7_75t_SL)
       10   13.5   76.9   52.3  312.8 ^ _144608_/Y (BUFx2_ASAP7_75t_SL)
       10   11.2   74.8   64.7  377.5 ^ _153115_/Y (BUFx2_ASAP7_75t_L)
       10   14.8   97.3   70.0  447.6 ^ _153116_/Y (BUFx2_ASAP7_75t_L)
        1    0.7   33.0   36.6  484.1 v _153118_/Y (NOR2x1_ASAP7_75t_L)
        3   12.4  117.7   73.9  558.0 v _153119_/Y (AO21x1_ASAP7_75t_L)
        4    4.0   29.2   69.6  627.6 v _153187_/Y (XNOR2x2_ASAP7_75t_L)
        2    1.9   35.0   25.1  652.6 ^ _153244_/Y (OAI21x1_ASAP7_75t_L)
        1    1.2   19.0   15.5  668.1 v _153245_/Y (INVx1_ASAP7_75t_L)
        2    1.9   21.6   37.0  705.1 v _153246_/Y (MAJx2_ASAP7_75t_L)
        2    1.9   18.8   37.6  742.7 v _153247_/Y (MAJx2_ASAP7_75t_L)
        2    1.9   21.8   37.0  779.7 v _153248_/Y (MAJx2_ASAP7_75t_L)
        2    2.2   22.3   38.4  818.1 v _153249_/Y (MAJx2_ASAP7_75t_L)
        2    2.0   21.3   38.1  856.2 v _153250_/Y (MAJx2_ASAP7_75t_L)
        1    4.0   31.8   44.8  901.0 ^ _153252_/Y (XNOR2x2_ASAP7_75t_L)
                   32.0    1.6  902.6 ^ u_pipeline.u_dct_forward.column_odd[70]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                902.6   data arrival time
   
                    0.0  943.0  943.0   clock clk (rise edge)
                           0.0  943.0   clock network delay (ideal)
                         -28.0  915.0   clock uncertainty
                           0.0  915.0   clock reconvergence pessimism
                                915.0 ^ u_pipeline.u_dct_forward.column_odd[70]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -33.3  881.7   library setup time
                                881.7   data required time
   -------------------------------------------------------------------------
                                881.7   data required time
                               -902.6   data arrival time

The next worst path is the bank accumulator loop (``stage3_bypass`` to ``sram_written_data``,
-18 to -20 ps), whose one-cycle loop the specification fixes.

Clock tree and global route of r08 (eight threads):

.. code-block:: text

   after tree ss: setup WNS -159.4 ps TNS -88349.9 ps, hold WNS -130.4 ps TNS -115011.5 ps
   repaired ss: setup WNS -26.1 ps TNS -163.8 ps, hold WNS -104.2 ps TNS -28546.1 ps
   repaired ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -83.0 ps TNS -44016.1 ps
   repaired on global routes ss: setup WNS -9.4 ps TNS -19.7 ps, hold WNS -120.9 ps TNS -32210.2 ps
   repaired on global routes ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -95.6 ps TNS -49387.4 ps

Hold repair after the tree inserted 14,625 buffers and stopped with 2,751 endpoints still
failing at FF, the worst being the patch bus inputs into ``patch_input`` (-96 ps): those
registers are clocked about 80 ps after the mean arrival that the port budgets count from.
Global route: no overflow, usage 37% on M2, 41% on M3, under 23% above.

Detailed routing stopped twice:

- in track assignment, with a segmentation fault: the technology LEF still held the kit's V9
  and Pad above the removed M9, so V9 sat on M7 with no via. The set-up script now removes the
  layers above M9 as well.
- in a trial with that LEF (the same database streamed through DEF, build folder
  ``build/drtx``), with DRT-0255: no path to the pins of ``u_coeff_c0`` (for example
  ``wd_in[14]``). The SRAM pins are 24 nm M4 stubs on tracks of 0.048 um counted from 0.012 um
  in the macro, and every macro stood at a height off that grid (311.49 um). The floorplan now
  puts each macro at the nearest height inside the core that brings its pins onto M4 tracks.

Both changes alter the technology and the floorplan, so the next run (r09) starts again from
the floorplan.
