bm3d_ht specification
=====================

``bm3d_ht`` is one slice of a broadcast restoration processor. It takes groups of 8x8 luma
patches from the trajectory fetch block, finds the closest patches of each group, filters them
by hard thresholding in a 3D transform, aggregates the estimates into a rolling band of rows and
sends restored pixels of its 240-pixel stripe to the Wiener stage. The ports, registers and
resets are in the interface document. This document fixes the arithmetic, the pipeline, the
memories, the clocks and the floorplan.

The block is implemented flat as one level, ``bm3d_ht``, on ASAP7 with metal layers M1 to M7,
at 943 ps (1.06 GHz) at the SS corner. The flow's technology LEF is the kit's without M8, M9, V7
and V8, and without the layers above M9 (V9 and Pad), which are reached only through M9.

Throughput
----------

The processor restores two UHD 60p feeds in turn, so each slice sees 120 frames a second. A
frame gives 80 x 720 = 57,600 reference patches per slice, 6.91 million groups a second, which
at 1.06 GHz leaves 153 cycles per group. We budget 128 cycles per group and keep the rest (16%)
for row and frame overhead.

The testbench reports ``FIGURE group_cycles N``: the largest number of ``clk`` cycles between the
first beats of two successive groups of one frame, with ``patch_valid`` and ``pix_ready`` high,
leaving out the first eight groups of each frame. The limit is 128. The testbench also asserts
that a frame change costs at most 2,000 cycles more than eight groups.

Function
--------

All arithmetic is integer. ``>>>`` is an arithmetic shift right (rounding toward minus
infinity). The bit-exact model in ``model/`` follows this section and writes the testbench's
expected outputs.

Distance and selection
~~~~~~~~~~~~~~~~~~~~~~

For each candidate ``p`` (1 to 15), ``D(p)`` is the sum over the 64 pixels of
``(x_p - x_0)^2``, where ``x_0`` is the reference patch. ``D`` fits 26 bits. Slot 0 is always
patch 0. Slots 1 to 7 are the seven candidates with the smallest ``D``, in increasing order of
``D``, ties going to the lower patch number.

Forward 2D transform
~~~~~~~~~~~~~~~~~~~~

``T`` is the 8-point integer DCT matrix with rows:

.. code-block:: text

   row 0:  64  64  64  64  64  64  64  64
   row 1:  89  75  50  18 -18 -50 -75 -89
   row 2:  83  36 -36 -83 -83 -36  36  83
   row 3:  75 -18 -89 -50  50  89  18 -75
   row 4:  64 -64 -64  64  64 -64 -64  64
   row 5:  50 -89  18  75 -75 -18  89 -50
   row 6:  36 -83  83 -36 -36  83 -83  36
   row 7:  18 -50  75 -89  89 -75  50 -18

For a patch ``x[i][j]`` (row ``i``, column ``j``):

- rows: ``R[i][u] = (sum_j T[u][j] * x[i][j] + 4) >>> 3`` (17 bits signed)
- columns: ``F[v][u] = (sum_i T[v][i] * R[i][u] + 1024) >>> 11`` (16 bits signed)

Stack transform and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each coefficient position ``(v, u)`` the eight values ``h0`` to ``h7`` of slots 0 to 7 go
through an unnormalized 8-point Haar transform:

- level 1: ``a_k = h_2k + h_2k+1``, ``d1_k = h_2k - h_2k+1`` for ``k`` from 0 to 3
- level 2: ``b_k = a_2k + a_2k+1``, ``d2_k = a_2k - a_2k+1`` for ``k`` from 0 to 1
- level 3: ``c = b_0 + b_1``, ``d3 = b_0 - b_1``

The thresholds come from the frame's settings, noise level ``sigma`` and factor ``lambda``:

- ``T_base = (lambda * sigma) >> 3``
- ``T1 = (T_base * 23) >> 4`` for ``d1``
- ``T2 = (T_base * 32) >> 4`` for ``d2``
- ``T3 = (T_base * 45) >> 4`` for ``c`` and ``d3``

The factors 23/16, 32/16 and 45/16 approximate the gains sqrt(2), 2 and sqrt(8) of the
unnormalized levels. A value is kept when its magnitude is at least its threshold, and set to 0
otherwise. The one exception is ``c`` at position (0, 0), the sum of the slots' DC
coefficients, which is kept at every threshold. The survivor count ``N`` is the number of kept
values over the 512 of the group, that ``c`` included, so ``N`` is at least 1 and is 512 at a
threshold of 0.

Release 1.1 thresholded ``c`` at (0, 0) like every other ``c``. A group in which nothing
survived then had ``N = 0``, ``w = 128`` and estimates of 0, so a flat area below the threshold
was sent as black (design review, section Release 1.2). Release 1.2 keeps that ``c``. Eight
flat patches of value ``m`` then give ``N = 1``, ``w = 128`` and ``e = m`` at any threshold
above 0.

The inverse transform is:

- ``b_0 = (c + d3) >>> 1``, ``b_1 = (c - d3) >>> 1``
- ``a_2k = (b_k + d2_k) >>> 1``, ``a_2k+1 = (b_k - d2_k) >>> 1``
- ``h_2k = (a_k + d1_k) >>> 1``, ``h_2k+1 = (a_k - d1_k) >>> 1``

and each ``h`` is saturated to 16 bits signed (-32768 to 32767) before it is stored.

Inverse 2D transform
~~~~~~~~~~~~~~~~~~~~

For the filtered coefficients ``G[v][u]`` of one slot:

- columns: ``Q[i][u] = (sum_v T[v][i] * G[v][u] + 64) >>> 7`` (18 bits signed)
- rows: ``y[i][j] = (sum_u T[u][j] * Q[i][u] + 256) >>> 9``
- estimate: ``e[i][j] = min(1023, max(0, y[i][j]))``

Weight and aggregation
~~~~~~~~~~~~~~~~~~~~~~

The group weight is ``w = max(1, 128 / max(N, 1))`` with integer division, so ``w`` lies in 1
to 128. A slot is aggregated when its patch is from the current frame, its top row lies in
``max(0, Y - 6)`` to ``min(H - 8, Y + 6)``, where ``Y`` is the reference's top row, and its
``x`` is at most 248. Other current-frame slots are counted in ``SKIPPED``.

Every pixel keeps a weighted sum of 21 bits and a weight of 11 bits. For each pixel of an
aggregated slot, in slot order and row order, ``sum += e * w`` and ``weight += w``, unless
``weight + w`` exceeds 2047. Then both fields hold and the update is counted in ``SATURATED``.
The sum field cannot overflow, because ``1023 * 2047`` is below ``2^21``.

Output
~~~~~~

A row is sent when no later group can touch it. The pixel is
``(sum + (weight >> 1)) / weight`` with integer division, or 0 when the weight is 0, which is
counted in ``ZERO_WEIGHT`` (own columns only). Every word of the row, margins included, is then
cleared.

Band movement
~~~~~~~~~~~~~

The live band of a group is rows ``Y - 6`` to ``Y + 13``, clipped to the image. The band store
holds 24 rows in slots, row ``r`` in slot ``r mod 24``.

- When a group with reference row ``Y`` enters the inverse stage, every row of its frame below
  ``Y - 6`` that is not yet retired becomes due. This holds for every step of ``Y`` that the
  reference grid allows (3 rows, or 1 or 2 rows to the last reference row of a frame). Larger
  steps are outside the fetch block contract, and the block may then send wrong rows or stall.
- When the last group of a frame has entered the inverse stage, all its remaining rows up to
  ``H - 1`` become due.
- Due rows are retired oldest first, one at a time, word by word.
- A group may enter the inverse stage only when every slot of its live band is free or already
  holds the same row of the same frame. Otherwise it waits, and the wait reaches ``patch_ready``
  once the buffers ahead are full. This covers a long stall of ``pix_ready`` and the overlap of
  two frames at a frame change.

At a frame change the old frame's last 14 rows and the new frame's first 14 need 28 slots of 24,
so the first groups of the new frame wait for the old rows whose slots they need. The old row
``H - 14 + k`` lies in slot ``(H - 14 + k) mod 24``, so the count depends on ``H mod 24``:

- ``H = 2160`` (a multiple of 24): the old rows in slots 10 to 13 must go first, four rows of
  about 133 cycles each.
- ``(H - 1) mod 24`` at most 13: all 14 old rows must go first. This is the worst case, about
  1,860 cycles of retirement, part of which overlaps the old frame's last groups. The frame
  change measured as the interface states (section Throughput) took 1,796 to 1,802 cycles
  between two frames of ``H = 32`` and 1,796 to 1,806 between two of ``H = 38``, against 1,528
  to 1,536 between two of ``H = 40`` (48 runs each, ``tests/throughput/measure.py``, run r34).
  The figure moves with the frames' candidate positions, so other frames may take a few cycles
  more; the 2,000-cycle bound held in every run.

Pipeline
--------

A group passes four stages, each on its own buffer half, so up to four groups are in flight.
``group_control`` hands buffer halves from stage to stage and carries the group descriptor.

.. list-table::
   :header-rows: 1

   * - Stage
     - Units
     - Reads
     - Writes
     - Cycles per group (LANES 8)
   * - S1 input
     - ``patch_input``, ``distance_engine``, ``patch_selector``
     - patch bus
     - B0 or B1
     - 64 plus selection
   * - S2 forward
     - ``dct_forward``
     - B (8 slots, 32 words)
     - C0 half
     - 64 plus pipeline
   * - S3 stack
     - ``stack_threshold``
     - C0 half
     - C1 half
     - 64 plus pipeline
   * - S4 inverse
     - ``dct_inverse``, ``aggregation``
     - C1 half
     - A0 to A5
     - 64 plus bank stalls

A stage finishes a group before it starts the next, so its occupancy is its compute cycles plus
its pipeline depth. At LANES 8 the compute takes 64 cycles, which leaves 64 for pipeline depth
and bank stalls. At LANES 4 it takes 128, so any depth at all exceeds the budget. LANES 8 is
therefore the default and the figure we sign off. LANES 4 is kept for the cell count comparison.

Units
~~~~~

- ``patch_input`` registers the bus at the west edge and drives ``patch_ready`` from a flop
  behind a two-entry skid buffer. It keeps the reference patch in a 640-bit register, writes
  every beat into the candidate buffer and latches the frame settings at ``patch_sof``.
- ``distance_engine`` computes 16 squared differences per beat, sums them in a pipelined adder
  tree and accumulates four beats per patch.
- ``patch_selector`` keeps the seven closest candidates in a sorted list. It registers the
  compares of a new distance against the list and moves the list a cycle later, which is safe
  because distances come at most every fourth cycle.
- ``dct_forward`` reads the selected slots from B, runs the row transform, a register transpose
  and the column transform, LANES coefficients a cycle, and writes C0.
- ``stack_threshold`` reads eight words of C0 (one coefficient group of all slots), applies the
  Haar transform, threshold and inverse Haar for each position, counts survivors and writes C1.
  The count is final before S4 starts. Position (0, 0) is lane 0 of coefficient group 0, so its
  ``c`` reaches Haar unit 0 in the first beat of that group's shift. From release 1.2 a flag
  register marks the beat, and an OR after the threshold compare keeps ``c`` there. A drained
  word is written to C1 two cycles after its slot is chosen, still in the write phase: one
  cycle registers a one-hot word select and the next the selected word, because the select fans
  out to the whole register block and C1 is across the die. The stage's done flag comes with
  the last write.
- ``dct_inverse`` reads C1 by slot, runs the column transform, a register transpose and the row
  transform, and streams clamped estimates row by row. Each transform takes three stages after
  its input register.
- ``aggregation`` checks the window rule, weights the estimates and splits each patch row into
  two or three word updates for the bank of that row.
- ``bank_controller`` (one per accumulator bank) queues updates and retirement requests and runs
  the read, add and write-back loop with its bypass. Its two multipliers take two cycles each
  (partial products to a sum and a carry word, then the carry chain). Lanes 0 and 1 start in
  the issue cycle from operands loaded from the queue head a cycle before, so an update issues
  only from a head that was already in place in the previous cycle. A retirement needs no
  products and issues at once.
- ``band_output`` tracks due rows and slots, issues retirement requests, divides and sends pixels
  through a registered skid buffer. Its admission check of a waiting group takes three cycles
  (band end, row count, slot mask), so a group is accepted at the earliest in its fourth cycle
  of ``group_valid``.
- ``apb_registers`` holds the registers, ``config_sync`` runs the configuration and counter
  handshakes between the clocks.
- Wrappers: ``sram_64x256``, ``sram_256x128``, ``clock_gate``, ``synchronizer``,
  ``reset_synchronizer``, ``reset_register``.

The constant multiplications of the transforms are written as shifted terms. The column
transforms of ``dct_forward`` and both transforms of ``dct_inverse`` sum the terms of each
output in a carry-save tree to a sum and a carry word with no carry chain, and split the final
carry chain at a middle bit over the next two stages. A negative coefficient inverts its terms,
and the missing ones are added with the rounding constant. No stage then holds a carry chain
longer than about 14 bits, which the synthesized ripple adders meet at SS.

Group descriptor
~~~~~~~~~~~~~~~~

The descriptor travels with the group through all stages. It holds the feed, the ``sof`` and
``eof`` flags, the frame settings (``sigma``, ``lambda``, ``H``), the reference row ``Y``, for
each slot its ``x``, ``y`` and current flag, and after S3 the survivor count ``N``. Every stage
takes its settings from the descriptor, never from the live bus or the shadow.

Interface between the transform pipeline and aggregation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``group_pipeline`` holds S1 to S4's transform and the four 64x256 macros. Aggregation and the
band sit beside it in the top level.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (from pipeline)
     - Meaning
   * - ``group_valid``
     - out
     - a group is ready to enter S4, descriptor valid
   * - ``group_accept``
     - in
     - aggregation takes it (band slots free). A transfer is ``group_valid`` and ``group_accept``
       in one cycle.
   * - ``group_feed``, ``group_sof``, ``group_eof``, ``group_height[11:0]``, ``group_ref_y[11:0]``,
       ``group_survivors[9:0]``, ``group_slot_x[8*8-1:0]``, ``group_slot_y[8*12-1:0]``,
       ``group_slot_current[7:0]``
     - out
     - descriptor, stable while ``group_valid`` is high
   * - ``estimate_valid``
     - out
     - estimate beat valid
   * - ``estimate_ready``
     - in
     - aggregation can take the beat
   * - ``estimate_slot[2:0]``, ``estimate_row[2:0]``, ``estimate_column[2:0]``
     - out
     - slot, patch row and first patch column of the beat (column 0 or 4 at LANES 4, 0 at
       LANES 8)
   * - ``estimate_pixels[LANES*10-1:0]``
     - out
     - clamped estimates, lane ``k`` at patch column ``estimate_column + k``
   * - ``estimate_last``
     - out
     - last beat of the group

Beats come in slot order, then row order, then column order, for all eight slots, after the
group's transfer and before the next group's. The configuration shadow
(``config_noise``, ``config_lambda``, ``config_height``, two feeds each) and ``core_ready`` come
into the pipeline from the top level.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Kit cell
     - Words x bits
     - Contents
   * - B0, B1
     - fakeram7_64x256
     - 64 x 256
     - one group's 16 patches, word ``4p + k`` is beat ``k`` of patch ``p``
   * - C0, C1
     - fakeram7_64x256
     - two halves of 32 x 256
     - coefficients, word ``32 half + 4 slot + q``
   * - A0 to A5
     - fakeram_256x128
     - 256 x 128
     - accumulators, four pixels a word

Word layouts:

- B: bits 159 to 0 are the beat as on the bus. On beat 0 of a patch, bits 167 to 160 hold
  ``x``, 179 to 168 ``y`` and bit 180 the current flag. Other bits are 0.
- C0 and C1: lane ``j`` (bits ``16j+15`` to ``16j``) holds coefficient ``(v, u)`` with
  ``u = 2q + j / 8`` and ``v = j mod 8``, so each word is two coefficient columns of one slot.
- A: band row ``r`` lies in bank ``r mod 6`` at address ``((r mod 24) / 6) * 64 + column / 4``.
  Pixel ``m`` of a word is column ``4 (address mod 64) + m``, with its sum in bits
  ``32m+20`` to ``32m`` and its weight in bits ``32m+31`` to ``32m+21``.

All macros are single-port. B0 and B1 alternate between S1 and S2 by group. C0 and C1 are shared
by a fixed schedule: the writing stage uses even cycles and the reading stage odd ones. Each macro
sits behind a wrapper that registers its inputs, and its read data is captured in a flop before
any logic. ``scan_mode`` holds every ``ce_in`` low.

Accumulator loop
~~~~~~~~~~~~~~~~

A bank update is a read, an add with bypass select, and a write-back. A retirement is a read and a
write of zero through the same loop, so that both see every earlier operation on the word. The
bypass compares the word address with every earlier operation whose write has not reached the
array when the read samples it, including one written in the same cycle, and takes the newest
match. The add and its bypass select take one cycle, and read issue to write-back takes at most
five. A bank serves one read or one write a cycle. The worst group puts 48 updates (96 port
cycles) on one bank.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Registers
   * - ``clk``
     - 943 ps in ``func``, 10 ns in ``shift``
     - everything but the APB side
   * - ``pclk``
     - 10 ns
     - ``apb_registers`` and its side of ``config_sync``

The clocks are asynchronous. The only crossings are the configuration and counter handshakes,
each a request through two synchronizer flops with its data held stable until the acknowledge
returns. The counter handshake runs in core reset too, so the APB side's copy shows the reset
state. Both resets are synchronized in their own domain by ``reset_synchronizer`` and used as
synchronous resets, because ASAP7 has no scan flop with an asynchronous reset. ``config_sync``
also samples ``presetn`` on ``clk`` and takes no transfer while it sees it low or just released,
because the APB side can take many core cycles to act on its reset. An APB reset that overlaps a
core reset is therefore seen before the core leaves its reset, and a transfer started before it is
never taken. The core reset then
passes one more register, ``reset_register``, of which there are 26: one for each unit and each
SRAM wrapper, so that no reset net spans the die. A clock gate is clocked about 250 ps earlier in
the tree than the registers that drive its enable (run r06, the first clock tree), and a single reset
register reached the gates' enables 770 ps after its clock, 321 ps too late. Each copy is a
kit flop behind the wrapper, since synthesis merges registers that have the same input.

Clock gates (``clock_gate`` around ICGx1 to ICGx4) stop each stage's registers when nothing is in
flight in it. A gate's enable is the OR of its registers' valid bits and of the synchronized
reset, so a reset always reaches every gated register. ``scan_en`` is the test enable of every
gate. The input registers, skid buffers, ``patch_ready`` and the pixel output are not gated.

Modes are ``func`` and ``shift``. Every flop is a scan flop (SDFH, whose output is QN). There are
16 chains, 15 on ``clk`` and one on ``pclk``, and none ends on a synchronizer's first stage.

Sizes and floorplan
-------------------

Cell count
~~~~~~~~~~

The first synthesis was run at both values of LANES. The two counts are almost equal, because
LANES 4 reuses the LANES 8 transform engines and only splits each estimate row into two beats.

.. list-table::
   :header-rows: 1

   * - Netlist
     - LANES 8
     - LANES 4
   * - Generic cells, first RTL (Yosys ``synth -flatten``)
     - 129,900
     - 129,800
   * - Flops, first RTL
     - 26,100
     - 26,000
   * - ASAP7 cells after timing pipelining (run r02)
     - 171,224
     - not synthesized
   * - ASAP7 cells after the even-odd transforms and shared bank multipliers (run r04)
     - 146,425 (136,707 without buffers and ties)
     - not synthesized

Neither value comes near the planned 50,000 instances, and LANES 4 misses the group budget
(154 cycles a group, run r31). We keep LANES 8. The synthesized netlist is within sign-off's size bar
of 150,000 cells without buffers and ties (1.5 times the ceiling of 100,000), but nearly three
times the plan's estimate. Most of the difference is in flops: 31,396 against a planned 18,000,
of which the S3 register blocks take 4,096, the S4 transposes 3,456, the SRAM wrappers 3,584 and
the registers added for timing the rest of the excess.

Outline
~~~~~~~

The outline is sized from the synthesized cell area, the area that scan adds, and a growth
allowance of 20% from the scan netlist to routing, at 50% utilization with the macros:

- cells 24,180 um2, scan 2,403 um2, macros 14,651 um2 (run r02)
- core area ``((24,180 + 2,403) x 1.2 + 14,651) / 0.5`` = 93,100 um2
- die 249.264 x 375.840 um (1.508:1), rounded to the placement grid

The growth allowance is an estimate until the first routed run measures it. The outline and
the feed points are fixed at RTL freeze.

RTL freeze, declared at commit be67180 (figures of run r11, computed by
``flow/scripts/freeze_outline.tcl`` from the scan database and the final database): the
synthesized cell area with scan flops is 24,029.7 um2 (``3_scan.odb``); the routed design holds
27,251.1 um2 of standard cells without fill, after the clock tree with its 4,103 balance buffers,
18,546 hold buffers and repair, a growth of 13.4%; utilization by sign-off's definition
(standard cells, 301.4 um2 of taps and 14,651.3 um2 of macros over the core) is 48.41% on the
241.056 x 362.880 um die. The outline that gives 50% with the same cells, taps and macros is
237.654 x 356.400 um (1.500:1, long side north to south; core 237.222 x 355.860 um on the
placement grid, 49.99%), with the feed points on the same grid: VDD at (10 + 40i, 20 + 40j) um
and VSS at (30 + 40i, 20 + 40j) um for i = 0 to 5 and j = 0 to 8, 54 points each. The first
routed run (r09) gave 24,030 um2, 9.7% and 235.116 x 352.620 um before the clock balance
buffers. These figures go into the locked limits with the freeze; the limits file is not
edited by this project.

Each SRAM's pins are M4 stubs on its west edge (east when mirrored), reachable only along their
own M4 track. Every macro therefore stands at the height nearest its planned place, inside the
core, at which its pins lie on M4 tracks (a multiple of 0.048 um for both macro types).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - patch bus
     - 187
     - M6, between the straps
   * - East
     - pixel bus and APB, with ``pclk`` and ``presetn``
     - 128
     - M4
   * - South
     - scan
     - 34
     - M5
   * - North
     - ``clk``, ``rst_n``
     - 2
     - M5

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers, less the 28 ps setup uncertainty:

- patch bus: 943 - 613 - 28 = 302 ps from the pin to the first flop, including setup and
  derate, so the input flops sit next to the west edge
- pixel bus: 943 - 424 - 28 = 491 ps each way
- APB: 10,000 - 4,500 - 28 = 5,472 ps each way

Port registers
~~~~~~~~~~~~~~

The first and last register of every port stands beside its pin. The bound on its distance
from the pin is a quarter of the port's budget spent on wire, at the 1.34 ps/um that run r11
measured on the ``patch_feed`` input path (288 ps over 215 um):

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Bound
   * - patch bus
     - 302 ps
     - 56 um
   * - pixel bus
     - 491 ps
     - 92 um
   * - scan ports of the ``clk`` chains (functional mode)
     - 471 ps
     - 88 um
   * - scan ports of the ``pclk`` chain
     - 4,472 ps
     - 834 um (no bound inside the die)
   * - APB
     - 5,472 ps
     - 1,021 um (no bound inside the die)

The patch and pixel registers are placed at their pins before global placement and held there
while the placer runs. The floorplan check measures every bound.

Clock tree
~~~~~~~~~~

Each clock gate is split into copies that drive at most 16 registers placed together, so every
gate sits at the bottom of the tree as one of its sinks. From release 1.1 on, a copy drives its
registers alone: the tree builder is told to leave the copies' output nets, where it had built a
root buffer and two sink buffers under every copy (5,481 buffers and 10.2 mW of release 1.0's
123.0 mW, run r22). Each copy is sized ICGx1 to ICGx5 by its load, estimated at 0.5 fF a pin and
0.2 fF per micron of the half perimeter of its registers' box, 3 fF for each step of drive, so
that every copy delays its registers about equally. A copy whose registers spread beyond an
ICGx5's load is split again at the tree stage. The tree builder's dummy loads are left out.

The free registers' leaves and the gated leaves that end early are then delayed to the median
leaf, a gated leaf by buffers ahead of its gate, where a buffer drives one clock pin. A leaf is
delayed from 15 ps early on, a leaf of input port registers from 5 ps, because sign-off holds
those registers within 5% of the period of the mean arrival and the routes move ungated leaves
about 20 ps earlier than the gated ones (run r26, ``make clock-arrivals``). The balance works
on placement estimates, and that move is why the spread of register arrivals after routing
stays over its target below. Neither the clock wires' routed capacitance in the estimate nor the
global route's parasitics predict the move (run r27's record, section Why the routes widen the
spread: estimates tried), so only a balance on the routed clock can answer it. The scan
chains are reordered so that a shift step changes leaf only once a leaf. The SRAM clock pins are
left out of the tree, and each SRAM gets a BUFx8 of its own beside its clock pin, fed from a
tree net within 100 um that ends early enough for the SRAM to lead its earliest input register
by 65 ps at SS; the same move of the ungated leaves takes about 10 ps of that lead at FF after
routing (run r26). Up to release 1.0 the SRAM pins were moved up the tree instead, onto trunk nets,
with up to 69 ps of slew at TT after the ECO (run r21). Trials r23a to r23k
(``runs/r23_clock_tree_trials.rst``) chose this structure. ``flow/scripts/clock_targets.tcl``
reports the figures below for each clock at SS, TT and FF, one corner a session, after the tree,
after routing and after the ECO stage, and ``flow/scripts/check_clock_targets.py`` holds the
figures after the ECO to the targets in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
   * - Insertion delay of ``clk``, mean over registers
     - at most 560 ps at SS
     - Sign-off's early and late derates of 5% act on the whole insertion delay where a port
       is timed against the mean arrival, so each 100 ps of insertion costs 10 ps of port
       hold. 560 ps is 60% of the period and 90 ps under run r11's 649 ps.
   * - Spread of register arrivals, 1st to 99th percentile
     - at most 22 ps at FF and 35 ps at SS
     - A shift step from one register to the next holds at FF for 22 ps of skew:
       clock-to-QN of SDFHx1 (28.7 ps, less the 5% early derate) plus its SI hold time
       (-3 ps) less the 8 ps hold uncertainty. Within that spread no shift step needs a hold
       buffer. The SS figure scales it by the ratio of insertion delays (1.6).
   * - Lead of a clock gate over its registers
     - at most 100 ps at SS
     - A gate's enable path loses the lead. One gate and its net take 75 to 95 ps at SS; run
       r11's gates led by 95 to 324 ps.
   * - Lead of an SRAM over its earliest input register
     - at least 25 ps at FF
     - The SRAM's inputs hold for 50 ps at every corner (typical-only model), and an input
       register's clock-to-output and wire give about 30 ps at FF.
   * - Clock-pin slew, registers and SRAMs
     - at most 60 ps at TT
     - Sign-off's limit, which it applies to register pins. The ECO stage repairs to 55 ps, which
       leaves 5 ps for the new routes.
   * - Hold buffers after the tree
     - at most 5,000
     - The count shows whether the tree is fixed. Run r11 needed 18,546 after the tree and
       10,463 more in the ECO trial, about one for each scan flop.

Power grid
~~~~~~~~~~

M1 and M2 rails, M5 vertical straps over the macros' M4 pins, M6 horizontal and M7 vertical
straps. The M7 straps of each net pass through its feed points on an 8 um pitch a net, the only
uniform pitch that meets both lattices. On run r21's final database the straps use 21.9% of the
M6 tracks and 16.9% of the M7 tracks (``strap_share.tcl``), against 30% allowed.

Sign-off's ``ir`` check on run r21 feeds each net at its 54 feed points only and draws the power
of the bench's sustained workload at TT, 123.0 mW:

.. list-table::
   :header-rows: 1

   * - Net
     - Worst static drop
     - At
     - Run
   * - VDD
     - 15.8 mV (2.25%)
     - SRAM A2
     - sign-off on r21
   * - VSS
     - 14.4 mV (2.06%)
     - SRAM B0
     - sign-off on r21

Both are within the 17.5 mV allowed (2.5% of 0.7 V). Their SRAM part is an estimate: each SRAM
draws its typical-only Liberty power plus the specification's 3 mW (256x128) or 2 mW (64x256),
56.6 mW for the ten. Before any ``ir`` run, a strap-level estimate of the point-fed mesh on run
r01's floorplan gave 8 to 14 mV at about 120 mW. The VDD drop measured on r21 is above that
range and leaves 1.7 mV of the limit.
