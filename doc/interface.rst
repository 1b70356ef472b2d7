Interface of bm3d_ht
====================

The block has one core clock (``clk``), one register clock (``pclk``) and two asynchronous
reset inputs. Everything below is seen at the ports and in the registers, and is enough to
build a testbench from. Numbers that the arithmetic needs are in the plan, section Function.

The block is specified for any ``clk`` up to 1.06 GHz and any ``pclk`` up to 100 MHz, with
``clk`` at least half as fast as ``pclk`` while both run. The two clocks are asynchronous. Either
clock may stop while its own reset is not applied, and the transfers and copies between the
domains then wait for it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps in functional mode
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``patch_data``
     - in
     - 160
     - clk
     - 16 pixels of 10 bits, two patch rows
   * - ``patch_valid``
     - in
     - 1
     - clk
     - beat valid
   * - ``patch_ready``
     - out
     - 1
     - clk
     - beat accepted when both are high
   * - ``patch_start``
     - in
     - 1
     - clk
     - first beat of a group
   * - ``patch_x``
     - in
     - 8
     - clk
     - left column of the patch in the stripe (0 to 248)
   * - ``patch_y``
     - in
     - 12
     - clk
     - top row of the patch in the image
   * - ``patch_current``
     - in
     - 1
     - clk
     - patch is from the current frame
   * - ``patch_sof``
     - in
     - 1
     - clk
     - group is the first of a frame
   * - ``patch_eof``
     - in
     - 1
     - clk
     - group is the last of a frame
   * - ``patch_feed``
     - in
     - 1
     - clk
     - feed of the group (0 or 1)
   * - ``pix_data``
     - out
     - 40
     - clk
     - four restored pixels of 10 bits
   * - ``pix_valid``
     - out
     - 1
     - clk
     - beat valid
   * - ``pix_ready``
     - in
     - 1
     - clk
     - beat taken when both are high
   * - ``pix_line_start``
     - out
     - 1
     - clk
     - first beat of an image row
   * - ``pix_frame_end``
     - out
     - 1
     - clk
     - last beat of a frame
   * - ``pix_feed``
     - out
     - 1
     - clk
     - feed of the frame being sent
   * - ``pclk``
     - in
     - 1
     -
     - register clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - register reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address (bits 1 and 0 are ignored)
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - high outside reset (no wait states)
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - error on an unmapped address or a write to a read-only register
   * - ``scan_en``
     - in
     - 1
     - clk, pclk
     - shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - static test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - clk, pclk
     - chain inputs (chain 15 on pclk)
   * - ``scan_out``
     - out
     - 16
     - clk, pclk
     - chain outputs, tied low in the RTL

Every output comes straight from a flip-flop.

Patch bus
---------

A beat is transferred on a rising edge of ``clk`` where ``patch_valid`` and ``patch_ready`` are
both high. The fetch block must hold a beat and its side signals until it is taken.

A group is 64 beats: 16 patches of four beats each. Patch 0 is the reference patch and patches
1 to 15 are its candidates. Beat ``k`` of a patch (0 to 3) holds rows ``2k`` and ``2k + 1`` of
the patch. Pixel ``i`` of a beat (0 to 15) is ``patch_data[10i+9:10i]``, in patch row
``2k + i / 8`` and patch column ``i mod 8``. Pixels are unsigned.

``patch_x``, ``patch_y`` and ``patch_current`` are sampled on beat 0 of each patch.
``patch_start``, ``patch_sof``, ``patch_eof`` and ``patch_feed`` are sampled on the first beat
of each group. The values on other beats are ignored.

The block counts 64 beats per group. ``patch_start`` is only looked at when the block is
resynchronizing (after a core reset, see Resets). Outside that state the fetch block must
assert it on the first beat of every group, and the block does not check it.

Fetch block contract
~~~~~~~~~~~~~~~~~~~~

The output of the block is defined for streams that keep these rules.

- The stripe is 256 pixels wide. Columns 8 to 247 are the slice's own pixels and the rest are
  margins.
- Reference patches lie on a grid. ``ref_x`` takes the values ``8 + 3i`` for ``i`` from 0 to 79.
  ``ref_y`` takes the values ``3j`` with ``3j <= H - 8``, and also ``H - 8`` when ``H - 8`` is not
  a multiple of 3, where ``H`` is the frame height. Groups come in raster order of
  (``ref_y``, ``ref_x``), one group per grid point.
- A current-frame candidate has its top row between ``max(0, ref_y - 6)`` and
  ``min(H - 8, ref_y + 6)`` and ``patch_x`` at most 248.
- Candidates from adjacent frames (``patch_current`` low) may lie anywhere in the stripe.
- The first group of a frame has ``patch_sof`` and the last has ``patch_eof``. A frame of one
  group has both.
- A frame may end before its last grid point, by ``patch_eof`` or by the next ``patch_sof``. All
  ``H`` rows are still sent, and a pixel that no group reached is sent as 0 and counted in
  ``ZERO_WEIGHT``.

A current-frame patch that breaks the window or column rule is still transformed with its group,
but is not aggregated. Each slot (selected patch) that holds one is counted in ``SKIPPED``. A group with ``patch_sof`` ends any frame
that is still open, as if that frame's last group had carried ``patch_eof``.

Throughput
~~~~~~~~~~

With ``patch_valid`` and ``pix_ready`` held high, the interval between the first beats of two
successive groups of one frame is at most 128 ``clk`` cycles, leaving out the first eight
groups of each frame. A frame change costs at most 2,000 cycles more than eight such groups,
measured from the first beat of the old frame's last group to the first beat of the new frame's
ninth group, less 8 x 128 cycles.

These bounds are those of the LANES 8 build, which is the one signed off. The frame change moves
by a few cycles from one frame pair to another with the frames' candidate positions. A LANES 4
build takes 154 cycles a group, and its frame change between two frames of ``H = 32`` took 3,256
to 3,258 cycles in 48 runs, 2,024 to 2,026 more than eight groups of 154
(``tests/throughput/measure.py``, run r34); other frames may take a few cycles more.

Pixel bus
---------

A beat is transferred on a rising edge of ``clk`` where ``pix_valid`` and ``pix_ready`` are both
high. Once ``pix_valid`` is high, the beat and its side signals hold until it is taken.

Each frame is sent as rows 0 to ``H - 1`` in order, each row as 60 beats. Beat ``b`` holds
columns ``8 + 4b`` to ``8 + 4b + 3``, and pixel ``m`` of a beat is ``pix_data[10m+9:10m]`` at
column ``8 + 4b + m``. ``pix_line_start`` is high on beat 0 of each row and ``pix_frame_end`` on
the last beat of row ``H - 1``. ``pix_feed`` is the frame's feed on every beat. Frames are sent
in the order in which they arrived.

Pixel values follow the plan, section Function. In release 1.2 the DC value of each group is
kept at every threshold, so a flat area comes out at its own value. Release 1.1 gave a group in
which no coefficient survived estimates of 0 at the largest weight, so such an area was sent as
0 (a flat area of value 11 or less at ``sigma`` 100 and ``lambda`` 43, for example). The two
releases differ only in pixels aggregated from a group whose DC value was below ``T3``.

The block never needs ``pix_ready`` to make progress on the patch bus for long. When the pixel
bus is held off long enough that the band has no free row slot for the next group, the group
waits before the inverse stage and ``patch_ready`` falls once the buffers ahead of it are full.
How many groups the block takes beyond those whose rows the band can hold is free.
No pixel is lost or corrupted by back-pressure of any length.

Registers
---------

Registers are 32 bits wide, on ``pclk``. Unused bits read as 0 and ignore writes. An access to an
address not in the table, or a write to a read-only register, completes with ``apb_pslverr``
high and changes nothing. A read of an unmapped address returns 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0B3D0102
     - block identity and release. Release 1.3 reads 0x0B3D0102, release 1.2 read 0x0B3D0101,
       release 1.1 0x0B3D0100.
   * - 0x004
     - ``CONTROL``
     - W1
     - 0
     - bit 0 ``COUNT_CLEAR``: the core clears its four counters when it takes the next
       configuration transfer. A write of 0 does not cancel a pending clear. Reads as 0.
   * - 0x010
     - ``FEED0_NOISE``
     - RW
     - 16
     - [9:0] noise level sigma of feed 0, in pixel units
   * - 0x014
     - ``FEED0_LAMBDA``
     - RW
     - 43
     - [7:0] threshold factor of feed 0, in units of 1/16
   * - 0x018
     - ``FEED0_HEIGHT``
     - RW
     - 2160
     - [11:0] frame height of feed 0. A write below 8 stores 8.
   * - 0x020
     - ``FEED1_NOISE``
     - RW
     - 16
     - as feed 0
   * - 0x024
     - ``FEED1_LAMBDA``
     - RW
     - 43
     - as feed 0
   * - 0x028
     - ``FEED1_HEIGHT``
     - RW
     - 2160
     - as feed 0
   * - 0x040
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``CORE_READY``: the core is out of reset, its band is clear and it holds a
       configuration. Bit 1 ``TRANSFER_BUSY``: a configuration transfer is pending or in flight.
   * - 0x044
     - ``FRAMES``
     - RO
     - 0
     - [15:0] frames whose last row has been sent
   * - 0x048
     - ``SATURATED``
     - RO
     - 0
     - [15:0] pixel updates dropped because the weight field would overflow
   * - 0x04C
     - ``SKIPPED``
     - RO
     - 0
     - [15:0] current-frame slots not aggregated (window or column rule)
   * - 0x050
     - ``ZERO_WEIGHT``
     - RO
     - 0
     - [15:0] output pixels of weight 0, which are sent as 0, counted when read from the band

The four counters live in the core, stop at 0xFFFF, and are cleared by a core reset and by
``COUNT_CLEAR``. The APB side holds a copy that the core refreshes continuously, also while the
core is in reset, so a counter read is at most 13 ``pclk`` cycles plus 10 ``clk`` cycles old
(139.4 ns at the rated clocks). ``CORE_READY`` comes over the same path.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The core never reads the APB registers directly. It keeps a shadow copy of the six feed
registers, filled by a transfer over a request and acknowledge handshake.

- A write to any feed register or to ``CONTROL`` marks a transfer as pending. A pending transfer
  starts when the previous one has completed, and carries the register values as they are when it
  starts. A write during a transfer is carried by the next one.
- A transfer completes when the core's acknowledge has been withdrawn, after an APB reset too.
  Until then the APB side holds the values that the transfer carries, and ``presetn`` does not
  change them.
- After a core reset the core asks for a transfer itself, so the APB side sends one even if no
  register was written.
- With both clocks running and the core out of reset, the core takes a transfer within 4 ``clk``
  cycles of its start, and the transfer completes (``TRANSFER_BUSY`` falls unless another is
  pending) within 8 ``clk`` cycles plus 8 ``pclk`` cycles of its start. A pending transfer starts
  within one ``pclk`` cycle of the previous one's completion. After an APB reset the core takes
  none until it has seen ``presetn`` high (section Resets).
- A frame takes the settings of its feed from the shadow when its first group (``patch_sof``) is
  accepted. Every group of the frame then uses those settings, whatever later transfers bring.
  If the shadow is written in the same cycle as a ``patch_sof`` beat is accepted, the frame takes
  the old values.

Resets
------

Both resets are asynchronous inputs. Each is synchronized in its own domain, so assertion and
release take effect two or three cycles of that domain's clock later for the APB side, and three
or four ``clk`` cycles later for the core. The core also samples ``presetn`` on ``clk``. It sees
it fall two or three ``clk`` cycles later and rise three or four cycles later, and takes no
configuration transfer in between. The minimum lengths are 16 ``clk`` cycles for ``rst_n`` and
4 ``pclk`` cycles for ``presetn``. A shorter pulse has an undefined effect.

Core reset (``rst_n``) alone:

- ``patch_ready`` and ``pix_valid`` fall and stay low. Every group in the block and every row of
  the band is dropped. A row that was being sent is cut off.
- After release the core clears the six accumulator banks (256 cycles) and waits for a
  configuration transfer. The counters are zero.
- ``patch_ready`` then rises. The block accepts and discards beats until one has both
  ``patch_start`` and ``patch_sof``, and takes that beat as the first of a group. No pixel of
  a frame that was cut by the reset is sent.
- The APB registers keep their values. A transfer in flight when the reset hits is either taken
  whole or not at all, and the core's own request after reset is always answered.
- ``STATUS.CORE_READY`` and the four counters read 0 once the copy has been refreshed in reset,
  at most 13 ``pclk`` cycles plus 10 ``clk`` cycles after the reset takes effect, and for as long
  as it is applied.

APB reset (``presetn``) alone:

- ``apb_pready`` is low while the reset is in effect, and the registers return to their reset
  values.
- The core keeps its shadow configuration and goes on working. It sees no transfer until a
  register is written again or the core itself is reset.
- A transfer in flight is either taken whole by the core or not at all. The counter copies on
  the APB side read 0 until the core next refreshes them.

Both resets together (both low at one time, in either order): the block starts as after
power-up. The core takes no transfer that started before the APB side's reset took effect. It
waits for the transfer that it asks for once the APB side is out of reset, so its first frame
uses the registers' reset values unless software has written them by then. ``patch_ready`` and
``CORE_READY`` stay low until that transfer has been taken.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two updates to one accumulator word in adjacent or nearby cycles
     - Both are applied in the order of their groups and patches. Saturation is judged in that
       order.
   * - Retirement and aggregation on one word
     - A row is retired only after every group that can touch it has been aggregated. Its words
       hold every update when read.
   * - A new row needs a band slot whose old row is not yet retired
     - The group waits before the inverse stage until the old row has been read and cleared.
   * - APB write while the core loads its shadow
     - The write is carried by the next transfer, and applies from the feed's next
       ``patch_sof`` after that.
   * - ``patch_sof`` accepted in the cycle the shadow changes
     - The frame takes the old values.
   * - APB read of a counter while the core refreshes it
     - The read returns the old or the new value, never a mix. The order is free.
   * - Core reset in the middle of a configuration transfer
     - The transfer is taken whole or not at all, and the core's own request is answered after.
   * - APB reset in the middle of a configuration transfer
     - The transfer is taken whole or not at all. The core keeps its shadow otherwise.
