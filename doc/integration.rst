Integration notes
=================

These notes are for the chip team that places ``bm3d_ht`` in the processor. The ports, registers
and resets are specified in the interface document. Here we give what the hand-off views carry,
and what an integrator needs but cannot read from them.

Release 1.3's views (run r33, ``build/eco13/flow/views/``, ``runs/r33_one_piece.rst``, made
from final databases equal to r32's) have 1.1's ports, pins, outline, grid and clock tree. Their
SDC read-backs agree with sign-off within 0.1 ps in both modes (hold at FF +6.4 ps against +6.3),
and their scan chains are those of section Test. Release 1.2's views (run r30, ``build/eco/flow/views/``, ``runs/r30_one_piece.rst``, equal to
runs r28's and r29's but for the SPEF files' date line) have 1.1's ports,
pins, outline, grid and clock tree. Their SDC read-backs agree with sign-off within 0.2 ps in both
modes (hold at FF +6.4 ps against +6.2), the strap share is 21.9% of M6 and 16.9% of M7, and the
clock insertion at SS is 441.4 ps mean. Unless a figure names r28 to r34, the figures below are those of
release 1.1, from run r27 (``runs/r27_one_piece.rst``): ``make
signoff`` in one piece on a clean clone, which builds the final database, writes and checks the
views, and runs the full sign-off, in release mode, and the project's own checks. Release 1.0's
figures (run r21) are in these notes as of commit 7119be9. The placement test of the abstract was
run on r18's LEF, with the same outline, pins and grid; r27's abstract was checked by
``check_lef.py`` but not placed. The tables of the views are printed by
``flow/scripts/view_figures.py build/flow`` (``make view-figures``) from r27's build. The README
says whether the block is signed off.

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/flow/views/``, each in an
OpenROAD session of its own, and checks them before they are handed over.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bm3d_ht.gds``
     - layout, checked to hold no shape on V7, M8, V8 or M9
   * - ``bm3d_ht.lef``
     - abstract: outline, pins, supply pins, obstructions on M1 to M7
   * - ``bm3d_ht.v``
     - netlist without fillers and taps
   * - ``bm3d_ht_ss.spef``, ``bm3d_ht_tt.spef``, ``bm3d_ht_ff.spef``
     - parasitics of the routed block (one extraction, since the kit has one set of rules)
   * - ``bm3d_ht_ss.lib``, ``bm3d_ht_tt.lib``, ``bm3d_ht_ff.lib``
     - timing models of the ``func`` mode, each written in a session that holds its corner alone
   * - ``bm3d_ht_func.sdc``, ``bm3d_ht_shift.sdc``
     - constraints of each mode, standing alone
   * - ``bm3d_ht_strap_share.txt``
     - share of the M6 and M7 tracks taken by the power straps

The checks that ``make views`` runs are ``check_gds_layers.py``, ``check_lef.py`` (size, pin
edges and layers, supply pins over the feed points, no layer above M7) and ``check_sdc.tcl``,
which reads each SDC with the netlist and SPEF in a fresh session that never sources the
sign-off installation. ``make check-abstract`` places the abstract as a macro in a small test
floorplan with the kit's cells and routes a net to every pin.

Outline and pins
----------------

The die is 237.654 x 356.400 um, 1.5:1 with the long side north to south, fixed at RTL freeze.
Every pin is a shape on the die edge, at the position that the abstract gives.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - patch bus
     - 187
     - M6, between the M6 straps
   * - East
     - pixel bus (45) and APB with ``pclk`` and ``presetn`` (83)
     - 128
     - M4
   * - South
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 34
     - M5
   * - North
     - ``clk``, ``rst_n``
     - 2
     - M5

The block uses M1 to M7 only. The abstract obstructs M1 to M7 over the whole die, so the chip
routes nothing across the block. The top-level nets reach the pins from outside the outline, as
the placement test (``make check-abstract``) did on r18's abstract: 353 pins, 354 nets routed, no
router marker.

Power grid and feed points
--------------------------

The chip feeds the block only at points on M7, on the package team's 40 um pitch, measured from
the die's lower-left corner:

- VDD at ``(10 + 40i, 20 + 40j)`` um and VSS at ``(30 + 40i, 20 + 40j)`` um, for ``i`` from 0 to 5
  and ``j`` from 0 to 8, 54 points of each net.

Each point lies on an M7 strap of its net, which is a ``VDD`` or ``VSS`` pin shape in the
abstract. Each VDD strap is centred on its points and each VSS strap 0.032 um from them, on the
M7 track grid (``check_lef.py``, r27).

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Position
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 a net
     - follow-pin rails on the cell rows
   * - M5
     - vertical
     - 0.12, pairs 0.072 apart
     - 5.4
     - over the cells and across every SRAM, down to its M4 supply pins
   * - M6
     - horizontal
     - 0.544
     - 6.4 a net
     - full width of the die, ends are pins on the west and east edges
   * - M7
     - vertical
     - 0.544
     - 8.0 a net
     - full height of the die, pins, one strap of each net through every feed point

The straps take 21.9% of the M6 tracks and 16.9% of the M7 tracks (limit 30% each), measured by
``flow/scripts/strap_share.tcl`` on the r27 database (r21's gave the same figures). A track counts as taken when a
minimum-width wire on it would break the spacing that the strap's width needs.

Clocks and port budgets
-----------------------

``clk`` and ``pclk`` are asynchronous. No path between them needs timing at the top level beyond
the bounds in the block's SDC. The insertion delay below is measured from the clock port to the
clock pins of the block's registers, clock gates and SRAMs, without derates (r27, rising edge).
The mean is the mean over the registers, which the SDC uses.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
     - Spread (ps)
     - Earliest pin
   * - ``clk``
     - SS
     - 441.3
     - 332.4
     - 486.4
     - 154.0
     - ``u_bank_a0.u_macro/clk``
   * - ``clk``
     - TT
     - 334.7
     - 260.4
     - 368.9
     - 108.6
     - ``u_bank_a0.u_macro/clk``
   * - ``clk``
     - FF
     - 274.9
     - 217.7
     - 306.2
     - 88.6
     - ``u_bank_a5.u_macro/clk``
   * - ``pclk``
     - SS
     - 107.0
     - 102.2
     - 112.4
     - 10.1
     - ``config_values[3]$_SDFFE_PN0P_/CLK``
   * - ``pclk``
     - TT
     - 78.0
     - 74.3
     - 82.1
     - 7.8
     - ``config_values[3]$_SDFFE_PN0P_/CLK``
   * - ``pclk``
     - FF
     - 62.3
     - 59.2
     - 65.7
     - 6.5
     - ``config_values[3]$_SDFFE_PN0P_/CLK``

The earliest ``clk`` pin at every corner is an SRAM's, since each SRAM is clocked by a buffer of
its own from a tree net that ends ahead of the registers that drive its inputs.

Every port budget counts from the mean clock arrival at the block's registers, not from the
clock pin:

- patch bus: 613 ps outside the block each way, so the fetch block's registers must be clocked
  with the block's mean arrival (441.3 ps after the block's ``clk`` pin at SS)
- pixel bus: 424 ps outside each way, APB 4.5 ns each way on ``pclk``
- scan ports: 471 ps (``scan_in[15]`` and ``scan_out[15]`` 4.5 ns on ``pclk``) in ``func``,
  4 ns in ``shift``
- the lower bound of every input and output delay is 0 from the same mean

In the hand-off SDC each port delay names a ``-reference_pin``, the clock pin of the register
that ``at_mean_arrival`` chose with SS, TT and FF loaded, and a comment gives the mean per
corner. The SDC reads into a session without ``/opt/signoff``. With the hand-off netlist and
SPEF it gives, in ``func``, setup +3.9 ps at SS and hold +20.9, +12.5 and +6.1 ps at SS, TT
and FF (r27), where sign-off gives +3.9 ps and +20.9, +12.5 and +6.0 ps. Sign-off takes the
register nearest the mean one corner at a time, which moved r17's port figures by up to 1.2 ps.
The ``shift`` SDC's port delays count from the same reference register as ``func``'s from
release 1.2 on: its writer holds ``scan_en`` on the scan flops' SE pins while it chooses the
register, so that OpenSTA times the registers behind the clock gates too. Release 1.1's
``shift`` SDC counted from the mean of the ungated registers only (263.7 ps at FF in its
comment, against 274.9 ps over all registers), so its patch input hold at FF read up to about
28 ps pessimistic (section What was not checked). Each mode's read-back must agree with
sign-off's worst setup and hold within 1 ps at every corner (``check_readback.py``, part of
``make signoff``'s own checks).

The Liberty views time the ports from the ``clk`` and ``pclk`` pins, with the insertion delay
inside every arc. They are written without the SDC's port drivers, because the model writer
counts the clock port's driver into every arc: with the drivers, every clock-to-output arc at SS
grew by 21 ps on ``clk`` and 10 ps on ``pclk`` (r16). The writer also sets the SDC's derates
aside, so the views carry none. The chip applies its own drivers and derates. Port figures of
the views (r27; outputs at 2.88 fF, the least load of their tables):

.. list-table::
   :header-rows: 1

   * - Arc
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - patch inputs, setup to ``clk`` (largest)
     - -212.9
     - -187.6
     - -165.7
   * - patch inputs, hold from ``clk`` (largest)
     - 293.6
     - 246.0
     - 216.1
   * - ``patch_ready``, ``clk`` to output
     - 605.9
     - 460.4
     - 377.8
   * - pixel outputs, ``clk`` to output (largest)
     - 566.2
     - 420.7
     - 337.9
   * - ``pix_ready``, setup to ``clk``
     - -56.2
     - -63.3
     - -63.3
   * - ``pix_ready``, hold from ``clk``
     - 288.5
     - 231.3
     - 196.6
   * - APB inputs, setup to ``pclk`` (largest)
     - 543.4
     - 374.8
     - 279.5
   * - APB inputs, hold from ``pclk`` (largest)
     - 15.5
     - 19.1
     - 19.2
   * - APB outputs, ``pclk`` to output (largest)
     - 439.9
     - 310.3
     - 234.8
   * - ``clk`` min clock tree path
     - 329.5
     - 263.4
     - 221.4
   * - ``clk`` max clock tree path
     - 488.3
     - 374.8
     - 315.9
   * - ``pclk`` min clock tree path
     - 94.4
     - 67.7
     - 53.3
   * - ``pclk`` max clock tree path
     - 103.3
     - 75.1
     - 59.7

The hold figures are large because the inputs reach their first flops within a short distance
while the clock takes its full insertion delay. An input must therefore hold its value until
about the block's mean arrival after the edge at the ``clk`` pin.

The Liberty views model the ``func`` mode only. Scan shift at the top is timed with the netlist,
the SPEF and ``bm3d_ht_shift.sdc``.

Resets
------

- ``rst_n`` must stay low for at least 16 ``clk`` cycles and ``presetn`` for at least 4 ``pclk``
  cycles. A shorter pulse has an undefined effect.
- ``presetn`` also reaches a synchronizer on ``clk`` in the core (from release 1.3), so ``clk``
  must be at least half as fast as ``pclk`` for the core to see every pulse of the minimum
  length.
- ``clk`` must run while ``rst_n`` is low, and ``pclk`` while ``presetn`` is low, because both
  resets are synchronized in their own domain and used as synchronous resets. Assertion and
  release take effect three or four ``clk`` cycles later in the core and two or three ``pclk``
  cycles later on the APB side.
- While the core is in reset, ``patch_ready`` and ``pix_valid`` are low. After release the core
  clears its band (256 cycles) and waits for a configuration transfer from the APB side before
  ``patch_ready`` rises. It then discards beats until one carries both ``patch_start`` and
  ``patch_sof``.
- While the APB side is in reset, ``apb_pready`` is low. The core keeps its configuration and
  goes on working.
- Both reset ports are timed at the block as asynchronous inputs bounded to one cycle of their
  clock, with no hold check. The frozen SDC's bound on ``presetn`` (10 ns) also covers its path
  to the core's synchronizer on ``clk`` (release 1.3), so that path is bounded to about ten ``clk``
  cycles, not one. In r32's layout the pin reaches both first stages through one buffer in
  45.3 ps at SS (``report_checks -from presetn`` on the hand-off netlist, SS SPEF and ``func``
  SDC), well within a ``clk`` cycle, but no constraint holds it there.

Test
----

The block has full scan with 16 chains, each from ``scan_in[k]`` to ``scan_out[k]``. The lengths
below are release 1.3's, from the scan shift simulations on the final netlist of run r32, which
pass in two and four states. Each ECO stitched its new flops into the chain of the register they
stand beside, so the lengths differ from release to release.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Inverted at ``scan_out``
   * - 0 to 6, 8, 10 to 13
     - ``clk``
     - 2,133
     - yes
   * - 7, 9
     - ``clk``
     - 2,134
     - no
   * - 14
     - ``clk``
     - 2,137
     - yes
   * - 15
     - ``pclk``
     - 216
     - no

Release 1.2's chain 14 has 2,134 flops and is not inverted (chain trace of ``scan_shift.py`` on
its final netlist as rebuilt in run r32). Release 1.1's chain 9 has 2,133 flops and is inverted
as well (run r27).

- Every flop is an SDFH, whose output is inverted, so a chain of odd length returns its data
  inverted. The chains hold no other inverter.
- Shift runs at 100 MHz on both clocks (``clk`` at 10 ns in ``shift``). A chain is loaded with
  as many shift cycles as it has flops.
- ``scan_en`` high selects shift in every flop and opens every clock gate through its test
  enable. It is 0 in functional mode.
- ``scan_mode`` is static in test and holds every SRAM disabled. It is 0 in functional mode.
- The block has two constrained modes, ``func`` and ``shift``. A capture cycle in test is not
  constrained by the block's SDC.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power in ``func`` at TT on the bench's sustained workload
     - 112.4 mW, of which SRAMs 56.6 mW (estimate), clock 15.5 mW, leakage 1.5 mW
     - sign-off on r27
   * - Power in ``shift``
     - not measured
     -
   * - Static IR drop, VDD, with the 108 feed points as the only sources
     - 2.23% (15.6 mV, at bank A2)
     - sign-off on r27
   * - Static IR drop, VSS, with the 108 feed points as the only sources
     - 1.99% (13.9 mV, at transpose buffer B0)
     - sign-off on r27

The drops of the chip down to the feed points and of the block beyond them add, so the chip
can take only what these figures leave of the 2.5% per rail.

Abstracts and typical-only models
---------------------------------

These figures are estimates, because they rest on an abstract or on a model that has only a
typical corner:

- every slack figure on a path through an SRAM: the fakeram Liberty views are typical only, so
  sign-off uses them at SS and FF with a 10% derate (no port arc of the block's Liberty views
  passes an SRAM)
- the SRAM share of the power (56.6 mW on r27) and through it the total
- the IR drop, which takes each SRAM's typical-only Liberty power plus the specification's 3 mW
  for each 256x128 macro and 2 mW for each 64x256 macro
- DRC and LVS at the SRAMs, which are abstracts in the layout and black boxes in LVS

The block's own views are abstracts too. Its Liberty has only port arcs, no power and no
derates, and its LEF has no routing detail. A chip figure that rests on them is an estimate
until the chip is timed flat with the netlist and SPEF.

What was not checked
--------------------

- The Liberty views were not compared with flat timing of the block inside a chip. Hold inside
  the block is met at FF by 6.0 ps only (sign-off on r27), so a chip that times the block flat
  with its own derates, uncertainty or a different FF extraction can read hold misses inside
  the block that these views do not show; the chip should time the block flat at FF.
- The abstract was placed and routed to in a test floorplan at TT only, with the block's supply
  pins joined by name and no chip grid (r18's abstract, run by hand with the command of
  ``make check-abstract``, 50 s).
- In ``shift``, OpenSTA passes no edge through a clock gate whose test enable is held at 1, so
  the read-back (``check_sdc.tcl``) holds ``scan_en`` at 1 on the scan flops' SE pins instead of
  its port, which times the registers behind the gates. It then allows only the gates' SE pins
  as unconstrained endpoints and ``scan_en`` without an input delay. On r21 it read hold at FF
  of +0.4 ps in ``shift``; on r27 it reads -4.2 ps (TNS -5.5 ps), on ``patch_y[5]`` to
  ``pin_entry[173]`` and, at -1.4 ps, ``scan_in[10]`` to ``column_in[3][15]``. Sign-off times
  ``shift`` with the port held, as the SDC says, and its own mean arrival, and reads +6.0 ps on
  the first path. The difference is the ``shift`` SDC's reference register for its port delays,
  chosen by the SDC writer from the mean of the ungated registers (263.7 ps at FF) and timed at
  246.9 ps in the read-back, against sign-off's mean of 274.9 ps. The hand-off ``shift`` SDC of
  release 1.1 keeps this offset; a chip that times scan shift with it reads patch and scan input
  hold at FF up to about 28 ps pessimistic. The fixed writer, run on r27's views, gives +6.1 ps
  at FF against sign-off's +6.0 ps, and release 1.2's ``shift`` SDC is written by it.
