Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who worked
concrete cases through it. A second set of cases came later from a reading of the plan and the
requirements. Each finding below has its fix and the test or run that covers it. Bench runs are
named by their ``+test=`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Candidates allowed 8 rows above and below the reference keep all 24 band rows live, so a
       row change waits for retirement and a group takes 180 to 260 cycles.
     - high
     - Current-frame candidates keep their top row within ``ref_y - 6`` to ``ref_y + 6``. The
       live band is 20 rows, and new rows reuse slots retired a reference row earlier.
     - ``workload`` (candidates at ``ref_y + 6`` in the first groups of each row,
       ``group_cycles`` at most 128)
   * - R2
     - At a frame change 28 rows need 24 slots, and the stall shows at the sixth or seventh group
       of the new frame.
     - medium
     - ``group_cycles`` leaves out the first eight groups of each frame, and the bench asserts a
       frame change costs at most 2,000 cycles more than eight groups.
     - ``workload`` (two frames of alternating feeds, with the assertion)
   * - R3
     - A register behind a clock gate that is off at power-up sees no edge during reset, so stale
       valid bits write garbage later.
     - high
     - Every gate enable is the OR of its valid bits and the synchronized reset. The input, skid
       and output registers are not gated.
     - gate-level simulation from random starts (sign-off ``gatesim``), ``core_reset``
   * - R4
     - Settings taken from the live feed or the live shadow mix two feeds or change inside a
       group, and a core reset alone leaves the core on reset values.
     - high
     - The descriptor carries the frame's settings, latched at ``patch_sof``. After a core reset
       the configuration is transferred again before ``patch_ready`` rises.
     - ``feeds``, ``core_reset``, ``reset_transfer``
   * - R5
     - Bounds only by the live band send rows past the image, wrap negative rows and let a patch
       at ``x`` 252 write another row's words.
     - high
     - Aggregation is limited to image rows and stripe columns, out-of-window patches are
       counted and not aggregated, and the reference grid covers every output pixel.
     - ``edges``
   * - R6
     - No 32-bit split holds hundreds of contributions, and ``1/N`` rounds to 0 or is undefined.
     - medium
     - Sum field 10 bits wider than the weight field, estimates clamped, ``w`` at least 1 with
       ``N = 0`` taken as 1, and a pixel whose weight would overflow stops accumulating.
     - ``thresholds`` (threshold 0, maximum threshold, repeated positions)
   * - R7
     - With VSS fed only from ``x = 40`` on, the west strip sees 18 mV on VSS.
     - high
     - Feed points VDD at ``x = 10 + 40i``, VSS at ``x = 30 + 40i``, ``y = 20 + 40j``.
     - sign-off ``ir`` on run r21: VSS 14.4 mV (2.06%) at its worst, at SRAM B0 in the west
       strip, VDD 15.8 mV (2.25%)
   * - R8
     - An outline sized from the synthesized area is already over 50% before hold buffers,
       taps and the tree.
     - medium
     - The outline is fixed at RTL freeze from the growth measured in the first full pass.
       SRAM clock pins hang on the register tree.
     - utilization check on run r21's final database: 49.69%

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A long stall of ``pix_ready`` lets new rows accumulate into band slots whose old rows are
       not yet sent, corrupting both.
     - high
     - A group enters the inverse stage only when every slot of its live band is free or holds
       the same row, so the stall reaches ``patch_ready``.
     - ``backpressure`` (a stall longer than a reference row)
   * - S2
     - The last reference row of a 2160-row frame is one row down, so retiring three rows per
       step sends rows that still get updates.
     - high
     - Rows become due from the reference row of the group that enters the inverse stage
       (below ``Y - 6``), whatever the step.
     - ``workload`` and ``backpressure`` at ``H = 24`` (same remainder as 2160)
   * - S3
     - An update written back one cycle before the next same-word add is no longer in flight,
       so the bypass misses it.
     - high
     - The bypass covers every earlier operation whose write has not reached the array when the
       read samples it, newest first.
     - ``thresholds`` (repeated positions, same-word updates in adjacent cycles)
   * - S4
     - After a core reset alone the block may misalign groups or take a partial frame.
     - medium
     - After a core reset the block discards beats until one has both ``patch_start`` and
       ``patch_sof``, and sends no pixel of the cut frame.
     - ``core_reset``

Release 1.2
-----------

This case follows from the plan's threshold and weight rules as release 1.1 implemented them.
It changes the function, so release 1.2 fixes it as an ECO on release 1.1's layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Eight flat patches of value ``m`` give ``F[0][0] = 16m`` in every slot, ``c = 128m`` at
       position (0, 0) and every other value 0. At ``sigma`` 100 and ``lambda`` 43, ``T3`` is
       1510, so for ``m`` of 11 or less nothing survives. ``N = 0`` gives ``w = 128`` and
       estimates of 0, and the area is sent as 0 instead of ``m``. At ``sigma`` 1023 the same
       happens up to ``m = 120``.
     - high
     - ``c`` at position (0, 0) is kept at every threshold and counted in ``N``, so the case gives
       ``N = 1``, ``w = 128`` and ``e = m``. A flag register marks the beat of Haar unit 0 that
       carries the position, and an OR after the compare keeps ``c``. ``ID`` reads 0x0B3D0101.
     - ``flat_areas`` in release 1.2's bench (flat areas of value 11 and 12 at ``sigma`` 100, a
       dark textured area, threshold 0, an ``ID`` read)

Release 1.3
-----------

These cases follow from the reset rules of the interface as releases 1.0 to 1.2 implemented
them. Release 1.3 fixes them as an ECO on release 1.2's layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E2
     - ``FEED0_NOISE`` is 100 and no transfer is busy. ``rst_n`` is low for 16 cycles and
       ``presetn`` falls 11 ns after it. The core asks for a transfer in reset, and the APB side
       answers before its own reset acts two or three ``pclk`` cycles later, with the old
       registers. The core takes that transfer two cycles after its release and is ready 262
       cycles later, 9.7 us before ``presetn`` rises. The registers then read their reset values,
       but the first frame is filtered at ``sigma`` 100 and no transfer follows. At power-up the
       core can take a snapshot that was never written.
     - high
     - The core also samples ``presetn`` on ``clk``. It sees the fall in two or three cycles,
       one stage before its own reset's release, and takes no transfer until it has seen the
       pin high for two cycles, by which time a request that the APB reset cleared has left its
       synchronizer.
     - ``reset_overlap`` in release 1.3's bench
   * - E3
     - After two frames, ``rst_n`` is held low for 10 us. ``STATUS`` reads 0x3 and ``FRAMES`` 2
       for the whole reset, since the counter copy's request is held at 0 in core reset.
     - medium
     - The copy handshake runs in core reset too, and its snapshot carries ``CORE_READY`` 0 and
       the cleared counters.
     - ``reset_overlap`` in release 1.3's bench
