Run r22: power of release 1.0 by group
======================================

Release 1.1 recovers power, so we first measured where release 1.0 spends it. Run r22 is
``flow/scripts/power_breakdown.tcl`` (``make power-breakdown``) on run r21's final database, with
sign-off's TT parasitics and the activity of the bench's sustained workload that sign-off wrote
in the same r21 run. It found all 610,926 pin names of the activity file in the design, and its
total equals sign-off's ``power_mw`` of 123.04 mW to 0.01 mW. It ran in 3 minutes and 5.6 GB on
4 threads. The same script on r21's clock tree database with placement estimates gives 123.5 mW,
so trials can be judged at the tree stage.

.. list-table:: Power at TT on the workload, run r21's final database (mW)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - clock trunk buffers
     - 918
     - 4.269
     - 4.799
     - 0.003
     - 9.070
   * - buffers below clock gates
     - 5,481
     - 5.620
     - 4.588
     - 0.011
     - 10.219
   * - clock gates
     - 1,827
     - 1.603
     - 0.282
     - 0.001
     - 1.885
   * - balance buffers
     - 725
     - 0.772
     - 1.573
     - 0.001
     - 2.346
   * - dummy loads of the tree builder
     - 1,596
     - 2.718
     - 0.000
     - 0.007
     - 2.725
   * - clock network, all of the above
     - 10,547
     - 14.981
     - 11.241
     - 0.022
     - 26.245
   * - registers
     - 32,213
     - 23.248
     - 2.300
     - 0.089
     - 25.638
   * - hold buffers
     - 7,200
     - 0.358
     - 0.173
     - 0.002
     - 0.533
   * - other combinational cells
     - 121,130
     - 6.170
     - 7.688
     - 0.137
     - 13.995
   * - SRAMs (Liberty, typical only)
     - 10
     - 28.607
     - 0.733
     - 1.289
     - 30.629
   * - SRAM array power (specification figure)
     -
     -
     -
     -
     - 26.000
   * - total
     - 171,100
     - 73.364
     - 22.136
     - 1.539
     - 123.039

Of the clock network's switching power, 5.83 mW charges the register and SRAM clock nets: 4.27 mW
their pins and 1.56 mW their wire. Leakage is 1.54 mW in all. The SRAM figures are estimates,
since the SRAM models are typical only.

What the table shows:

- The buffers that the tree builder put below each clock gate copy, three under every copy of 16
  registers at most, take 10.2 mW, more than the trunk. A copy of the right size drives its
  registers alone.
- The dummy loads that the tree builder adds to even out its branches take 2.7 mW and clock
  nothing.
- The balance buffers (2.3 mW) make up for the gated registers ending a gate and its subtree
  after the free ones.
- Registers take 25.6 mW, mostly internal power at their clock pins, and their clock nets 5.8 mW.
  Only finer enables would cut that part.

Enable rates
------------

The enable rate of a gate is the toggle rate at its output over that at its clock pin, on the
same workload. 3,923 registers have no gate.

.. list-table::
   :header-rows: 1

   * - Enable rate
     - Gate copies
     - Registers
   * - under 1%
     - 0
     - 0
   * - 1 to 5%
     - 391
     - 5,685
   * - 5 to 20%
     - 333
     - 5,106
   * - 20 to 50%
     - 306
     - 4,802
   * - 50 to 80%
     - 655
     - 10,431
   * - 80 to 100%
     - 142
     - 2,266

.. list-table:: The largest gates of the RTL, with their copies
   :header-rows: 1

   * - Gate
     - Registers
     - Enable rate
     - Clock power below (mW)
   * - ``u_stack_threshold.u_block_gate``
     - 4,096
     - 66.4%
     - 3.53
   * - ``u_stack_threshold.u_haar_gate``
     - 2,266
     - 96.4%
     - 2.71
   * - ``u_dct_forward.u_datapath_gate``
     - 1,653
     - 73.4%
     - 1.56
   * - ``u_distance_engine.u_data_gate``
     - 1,254
     - 58.4%
     - 0.95
   * - ``u_dct_forward.u_transpose_gate``
     - 1,088
     - 63.7%
     - 0.86
   * - ``u_dct_inverse.u_row_gate``
     - 1,037
     - 75.2%
     - 1.02
   * - ``u_group_control.u_descriptor_gate``
     - 910
     - 10.6%
     - 0.15
   * - ``u_dct_inverse.u_column_gate``
     - 901
     - 75.2%
     - 0.89

Half of the gated registers sit behind gates that are open more than half of the time, so a
finer enable in the stack and transform units is the next lever after the tree. It is an RTL
change and was not tried in this release.

How the script works
--------------------

The groups are found by structure: the clock network is traced from ``clk`` and ``pclk``
through buffers, inverters and the clock pins of clock gates. Balance buffers and hold buffers
are found by name. The activity is applied pin by pin with ``set_power_activity``. OpenSTA's
activity search does not cross the SRAMs' clock-to-output arcs, so the SRAM output nets' switching
power (0.733 mW) is added from the file's density and each net's capacitance. Clock trunk pins
keep the SDC clock's activity, which differs from the file's by under 0.001%.

The script stops with an error on a missing or empty activity file, an activity file that names
no pin of the design, or an SDC without a clock (each tried once):

.. code-block:: text

   Error: power_breakdown.tcl, 7 missing input file .../no_such_activity.tcl
   Error: power_breakdown.tcl, 20 no activity in .../empty_activity.tcl
   Error: power_breakdown.tcl, 93 no pin of the design is named in .../unmatched_activity.tcl
   Error: power_breakdown.tcl, 49 no clock in .../no_clock.sdc
