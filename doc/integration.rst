Integration notes
=================

These notes are for the chip team that places ``bm3d_ht`` in the processor. The ports,
registers and resets are in the interface document.

Placement and pins
------------------

- The outline is 1.5:1 with the long side north to south. The patch bus (187 pins) is on the
  west edge on M6, placed between the M6 straps. The pixel bus and APB are on the east edge,
  between the two groups of accumulator macros. Scan is on the south edge, and ``clk`` and
  ``rst_n`` are on the north edge.
- The block uses M1 to M7 only. Power is fed at points on M7: VDD at ``x = 10 + 40i`` um and
  VSS at ``x = 30 + 40i`` um, both at ``y = 20 + 40j`` um from the lower-left corner of the die.
  The package bumps must land on these points.

Timing at the boundary
----------------------

- The fetch block launches patch data and valid 613 ps after the clock edge and samples
  ``patch_ready`` with 613 ps to spare. Inside the block, a patch input has 302 ps to its first
  flop, so the fetch block must not add delay beyond its budget.
- The pixel bus has 424 ps outside the block in each direction. APB has 4.5 ns each way on
  ``pclk``.
- Every output comes from a flop. Budgets count from the mean clock arrival at the block's
  registers.

Clocks and resets
-----------------

- ``clk`` and ``pclk`` are asynchronous. No path between them needs timing at the top level
  beyond the bounds written in the block's constraints.
- ``rst_n`` must stay low for at least 16 ``clk`` cycles and ``presetn`` for at least 4
  ``pclk`` cycles. ``clk`` must run while ``rst_n`` is low, and ``pclk`` while ``presetn`` is low,
  because both resets are synchronous inside the block.
- After ``rst_n`` the block needs 256 cycles to clear its band and a configuration transfer from
  the APB side before ``patch_ready`` rises.

Test
----

- Scan has 16 chains: 15 on ``clk`` and chain 15 on ``pclk``. ``scan_en`` selects shift and
  ``scan_mode`` holds the SRAMs disabled. Both are 0 in functional mode.
- Scan flops are ASAP7 SDFH cells, whose output is inverted, so each chain inverts data an odd
  or even number of times according to its length. The chain lengths come with the netlist.
