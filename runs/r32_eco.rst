Run r32: release 1.3's functional ECO on release 1.2's database
================================================================

Run r32 built release 1.3 for the first time: the reset handshakes' patches (``eco/1.3/``)
synthesized, their changed cones brought into release 1.2's final database, the touched nets
routed in detail with every other wire kept, 1.1's finish, the views, the own checks and
``signoff run signoff/bm3d_ht_eco13.toml --record`` with 14 jobs. The machine had been replaced,
so the run started from an empty build folder: ``make base-digest eco-final eco-gds`` rebuilt
the base and release 1.2 in 2 h 55 min, with the bench helpers and the mutants run of 1.3 beside
it. The base's GDS and DEF equal r27's by digest (``7_final.gds: OK``, ``7_final.def: OK``), and
1.2's ECO repeated r30's counts (226 cells added, 131 removed, 328 nets touched, spare clusters
87, farthest register 23.976 um). 1.3's stages then ran in the same folder by the sub-make of
``ECO13_MAKE`` (``eco-final``, ``eco-frozen``, ``eco-signoff``). It was not ``make signoff`` in
one piece from a clean clone, and not a release run.

The faults
----------

With ``rst_n`` low for 16 cycles and ``presetn`` falling 11 ns later, the core asked for a
transfer in reset and the APB side answered it with the old registers before its own reset
acted, two or three ``pclk`` cycles later. The core took it after its release and was ready
9.7 us before ``presetn`` rose, with ``sigma`` 100 where the registers read 16. Separately, the
counter copy's request was held at 0 in core reset, so ``STATUS`` read 0x3 and ``FRAMES`` kept
its value for a reset of any length.

The fix (``eco/1.3/rtl.patch``): ``config_sync`` samples ``presetn`` on ``clk`` through two
synchronizer flops and one more, and takes no transfer while it sees the pin low or for two
cycles after it rises. The fall is seen one stage before the core's own reset releases, and the
release one cycle after the request's synchronizer shows the same instant, so a request that
the APB reset cleared has left it. The counter request follows the inverted synchronized
acknowledge in every cycle, so the copy runs in core reset and carries ``CORE_READY`` 0 and the
cleared counters. ``ID`` reads 0x0B3D0102.

The bench run ``reset_overlap`` (``eco/1.3/bench.patch``) checks both. On 1.2's RTL under
sign-off's bench (a scratch configuration in ``build/check12``, not committed) it fails first on
the counters, and its overlap cases alone fail in 8 of 12:

.. code-block:: text

   fail run/test=reset_overlap: BENCH FAIL register 048 reads 00007468 in core reset, 164.7 ns
        after rst_n fell (copy age bound 143.2 ns)
   fail run/test=reset_overlap,overlap=4: BENCH FAIL frame at reset values, row 0 beat 0
        (columns 8 to 11): pix_data 56d6c64df1, expected 56d78655f0
   fail run/test=reset_overlap,overlap=10: BENCH FAIL patch_ready high before the APB side left reset

On 1.3's RTL all 12 bench runs pass (``make eco13-function``), and mutants keep 1.2's score:
28 of 30 and 18 of 20, with the same four survivors.

Changed cones
-------------

.. code-block:: text

   reference netlists: 165596 and 165595 cells; synthesized: 149116
   sinks compared: 79911; changed or new: 202; gone: 2
   registers added: 3; removed: 0
   sinks to connect: 198; cells in their new cones: 619
   renamed u_config_sync.count_request$_DFF_P_ keeps the cell u_config_sync.count_request$_SDFFE_PP0P_

The changed sinks are the shadow registers, ``config_acknowledge``, ``core_asks`` and
``config_loaded`` (behind the new term of ``config_take``), the four counters (their clear),
``count_request`` and ``count_snapshot``, and ``apb_prdata[0]`` and ``[1]`` (the ``ID``). Yosys
names a register after its cell kind, so ``count_request``, which lost its reset, came back
under another name. ``eco_cones.py`` now keeps the base's cell for such a register and brings in
its new input cone. Its first patch stopped with ``instance eco_cell_0 exists already``, since
1.2's cells carry that name; 1.3's cells and nets are named ``eco13_*``.

Patch, route and finish
-----------------------

.. code-block:: text

   eco: 622 cells added, 195 sinks connected to new cones
   eco: 569 cells without loads removed, 569 nets removed
   eco: u_config_sync.apb_released_last$_DFF_P_ on the clock leaf clknet_leaf_155_clk_regs and the
        chain ahead of u_config_sync.core_asks$_SDFFE_PP1P_, 1.6 um away
   eco: u_config_sync.apb_released_sync$_DFF_P_ on the clock leaf clknet_leaf_155_clk_regs and the
        chain ahead of u_config_sync.config_request_sync$_DFF_P_, 4.4 um away
   eco: u_config_sync.u_apb_released_sync.stage[0]$_DFF_P_ on the clock leaf clknet_leaf_155_clk_regs
        and the chain ahead of u_config_sync.config_request_sync$_DFF_P_, 32.2 um away
   eco: spare cells kept, 87 clusters
   eco: 947 nets touched, 0 of them had wires

The incremental route, started from the five pins of ``flow/eco_access_pins.txt``, was clean in
its first round (0 violations, 8 min 27 s of detailed route). The finish made no threshold
swap, and the flow's extraction read no setup or hold violation at SS, TT or FF. The ECO's stages
took 24 min 38 s with 26.1 GB resident at most. The frozen list (``signoff/bm3d_ht_eco13_frozen.toml``)
has 569 removed cells and the three new flops, and no start cell moved.

The clock tree is 1.1's. ``clock_targets.tcl`` on the ECO's routes gives 1.2's figures within
0.1 ps: 32,001 clk registers, spread 64.8 ps at SS and 41.9 ps at FF, mean insertion 471.2 ps at
SS, gate lead at SS up to 64.8 ps, SRAM C0's lead at FF 21.8 ps, clock-pin slew at TT 49.3 ps
(SRAMs 27.3 ps). The three targets that 1.1 and 1.2 missed stay missed and listed.

Sign-off
--------

``signoff run signoff/bm3d_ht_eco13.toml --record`` gave SIGNOFF PASS with 29 checks passed
(antenna, rebuilt, levels, faults and record not applicable): setup at SS +3.8 ps, hold at FF
+6.3 ps in both modes, 112.40 mW at TT (clock 15.53 mW), IR drop 2.23%, utilization 48.47%,
622 cells added, 569 removed, 0 moved, 1,584 nets rerouted. ``equiv``, ``rtl``, ``gatesim``,
``crossings`` and ``frozen`` pass. The own checks ended OPEN only on the three listed clock
targets. make's sign-off step took 2 h 8 min with exit status 0.

Not run
-------

- ``make signoff`` in one piece from a clean clone, and sign-off in release mode: still to do.
- The bench's overlap cases on 1.2's RTL ran in a scratch configuration only.
