r14: clock tree trials on the frozen outline
============================================

Run r11's tree needed 4,103 balance buffers and 18,546 hold buffers, and its clock gates led
their registers by up to 324 ps. These trials rebuilt the tree at the clock tree stage of a
development build (``build/ct_dev``), from the RTL of the freeze commit (synthesized netlist
byte for byte r11's) on the frozen 237.654 x 356.400 um die, with the patch and pixel port
registers held at their pins through global placement. Placement met setup at both corners in
the flow's estimate (WNS 0.0 ps at SS, against -19.7 ps on r11). Each trial was read at the
clock tree stage and none was routed. The figures come from ``flow/scripts/clock_targets.tcl``,
one corner a session, on placement estimates.

Trial 1: clock gates split
--------------------------

``clone_clock_gates.tcl`` split the 133 clock gates into 1,827 gates of at most 16 registers,
each at the centre of its registers, with the tool's own tree and no balance buffers. The tree
builder put the gates and the SRAMs on one tree and the 3,707 free registers on another, and
aligned the gates' clock pins with the free registers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 1837 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3707 sinks.
   corner ss
   clk registers 31997 insertion_min_ps 447.0 insertion_mean_ps 529.5 insertion_max_ps 566.7 spread_ps 119.7 spread_p1_p99_ps 58.2
   clock_gates 1827 lead_min_ps 76.9 lead_mean_ps 82.7 lead_max_ps 95.5

Gated registers therefore came a gate's delay (about 80 ps at SS) after the free ones. Hold
repair after the tree found 12,437 endpoints and inserted 13,742 buffers, and still left
-51.2 ps.

Trial 2: free leaves balanced to the median
-------------------------------------------

``clock_balance.tcl`` now aims at the median leaf instead of the 95th percentile, and adds a
buffer only where a leaf ends half a buffer's delay early. It added 419 buffers (against 4,103
on r11), and the leaves then spread from 517 to 566 ps at SS. Hold repair still found 12,598
endpoints and inserted 13,541 buffers, leaving -20.3 ps at SS and -42.3 ps at FF. Of the
4,400 endpoints that missed hold at FF after the tree, 3,937 were scan inputs: the chains were
stitched by location before the tree, and a shift step crossed from one clock leaf to another
21,589 times.

A scan reorder on trial 2's tree (``scan_reorder.tcl``, in a separate session) grouped each
chain's flops by leaf. Leaf crossings fell from 21,589 to 4,868, the endpoints that missed hold
at FF from 4,400 to 1,735 (scan inputs from 3,937 to 1,241), and hold TNS at FF from -54.7 to
-27.1 ns.

The worst hold paths left were the patch inputs (-67.5 ps at FF): their input delay counts
from the register nearest the mean arrival, timed early, while the balance had put the input
registers 70 ps after it, timed late.

The SRAMs stayed on the gates' tree, level with their input registers (-7.6 to +12.2 ps at FF),
which leaves their 50 ps input hold to buffers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (``clk``)
     - r11
     - Trial 1
     - Trial 2
   * - Insertion delay, mean at SS
     - 649.4 ps
     - 529.5 ps
     - 534.6 ps
   * - Spread, 1st to 99th percentile, SS / FF
     - 36.0 / 30.6 ps
     - 58.2 / 36.8 ps
     - 31.9 / 20.7 ps
   * - Clock gate lead at SS
     - 95 to 324 ps (mean 160)
     - 77 to 96 ps
     - 77 to 138 ps
   * - SRAM lead over its earliest input register at FF
     - -52.7 to +14.7 ps
     - -25.0 to -3.0 ps
     - -7.6 to +12.2 ps
   * - Balance buffers
     - 4,103
     - 0
     - 419
   * - Hold buffers after the tree
     - 18,546
     - 13,742
     - 13,541

The r11 column was measured on r11's clock tree database with the same script. Both trials
left the hold buffer count far above the plan's target of 5,000. The next run (r15) adds the
scan reorder, keeps the input port registers on their early leaves, and moves each SRAM clock
pin up the tree until the SRAM leads its input registers.
