Own checks seen failing
=======================

Each check that the project writes was run once on a bad input. Commands and their last lines,
from this session's runs.

Floorplan and final database (``flow/scripts/check_floorplan.tcl``), pin fault: one patch pin
moved to the north edge in the session (``CHECK_FAULT=pin``), on r08's placed database.

.. code-block:: text

   DATABASE=build/r08/5_place.odb TECH_LEF=build/r08/tech.lef CHECK_FAULT=pin \
     openroad -no_init -no_splash -exit flow/scripts/check_floorplan.tcl
   FAIL: port patch_data[0] is on the north edge, expected west
   FAIL: port patch_data[0] is on M5, expected M6
   check_floorplan: 2 failures
   exit 1

SLVT share, same script (``CHECK_FAULT=slvt`` swaps a third of the LVT cells to SLVT), on r04's
placed database; without the fault the same database reads 1.59% and passes.

.. code-block:: text

   slvt share: 37.22% of 148381 cells
   FAIL: SLVT cells are 37.22% of the cells, more than 28%
   exit 1

Layers above M7 in the GDS (``flow/scripts/check_gds_layers.py``), on a copy of a trial GDS
with one 2 x 2 um box added on M8 (80/0) in the top cell.

.. code-block:: text

   M8              80/0           1
   check_gds_layers: FAIL 1 shapes on M8 (80/0)
   exit 1

Scan shift simulation (``flow/scripts/scan_shift.py``), on copies of the stitched netlist of a
trial global placement. First, one SI pin reconnected to the ``pclk`` chain's net; second, one
clock gate's SE tied low, which the trace accepts and only the simulation catches.

.. code-block:: text

   SCAN SHIFT FAIL: chain 8 broken after u_pipeline.u_group_control.second_info[65]$_DFFE_PP_
   (flop 1273): its output reaches no scan input
   SCAN SHIFT FAIL: 16 chains, 2174 mismatches, 0 unknown

On the unbroken netlist: ``SCAN SHIFT PASS: 16 chains, 0 mismatches, 0 unknown``, chains of
2,130 or 2,131 flops on ``clk`` and 216 on ``pclk``.

These failing runs were made before the simulation compiled with ``-fno-gate`` (added for run
r11, where Verilator 5.046 stopped with an internal error on the SRAM model); the flag changes
only Verilator's optimization, not what the script compares, and the failing cases were not
run again with it.

Port registers (``check_floorplan.tcl``, section PORT REGISTERS). On run r15's placed database
with ``CHECK_FAULT=port_register``, which moves the ``patch_feed`` register to the die's centre:

.. code-block:: text

   FAIL: register u_pipeline.u_patch_input.pin_feed$_DFF_P_ is 119.6 um from port patch_feed, bound 56 um
   check_floorplan: 1 failures

The first version of the section also failed on r11's final database, 25 times (``patch_feed``
368.6 um from its pin).

Feed points inside their straps (``check_floorplan.tcl``, section FEED POINTS AND STRAP SHARE),
on r15's placed database, whose straps stood half a strap west of the points:

.. code-block:: text

   FAIL: no VDD strap on M7 at the feed point (10, 20)
   FAIL: no VDD strap on M7 at the feed point (10, 60)

Four-state scan shift simulation (``make scan-sim-4state``, Icarus), on a copy of r11's final
netlist with the scan enable of one flop (``gen_bank[0].u_bank_controller.gen_entry[1].stored[0]``)
left unconnected, which the chain trace does not look at:

.. code-block:: text

   chain 11 cycle 2133: scan_out x, expected 1
   SCAN SHIFT FAIL: 16 chains, 1489 mismatches, 1489 unknown

On r11's unchanged netlist: ``SCAN SHIFT PASS: 16 chains, 0 mismatches, 0 unknown`` (17 minutes,
one core).

The LEF check (``check_lef.py``) and the SDC read-back (``check_sdc.tcl``) were seen to fail on
bad inputs in run r16 (``runs/r16_views_handoff.rst``).

The SDC read-back in ``shift`` mode (``check_sdc.tcl`` from commit d3cca7b) now moves
``scan_en``'s case analysis from its port to the SE pins of the 32,213 scan flops, so that
OpenSTA passes the clock through the clock gates and times the registers behind them, and it
allows only the gates' SE pins (unconstrained) and ``scan_en`` (no input delay) in
``check_setup``'s report. On run r17's hand-off views it passes (1,828 allowed lines, 0 others;
the 39,929 untimed endpoints of the old read-back are timed). On a copy of r17's ``shift`` SDC
without the two output delays of ``scan_out[3]``:

.. code-block:: text

   check_sdc: shift: not allowed: Warning: There is 1 output port missing set_output_delay.
   check_sdc: shift: not allowed: scan_out[3] (Warning: There is 1 output port missing set_output_delay.)
   check_sdc: shift: not allowed: scan_out[3] (Warning: There are 1828 unconstrained endpoints.)
   check_sdc: shift: check_setup lines: 1828 allowed (clock gate SE pins and scan_en in shift mode), 3 others
   FAIL: check_setup reports 3 items that are not allowed (1828 unconstrained endpoints in all)
   check_sdc: shift: 1 failures
   exit 1 Each mutant proof harness of
``tests/mutants/prove_mutants.py`` rejects a mutant that differs at the ports (``--list`` names
them); the proofs are listed in the README.

The clock tree targets (``check_clock_targets.py``, ``make check-clock``, part of ``make
signoff``'s own checks from commit bbf52b2) read the figures of ``clock_targets.tcl`` after the
ECO at SS, TT and FF and the hold buffer count after the tree. On run r21's reports, whose tree
misses the plan's targets, it fails:

.. code-block:: text

   MISS clk register arrival spread, SS: 61.6 (target <= 35, 1 read from eco_ss)
   MISS clk register arrival spread, FF: 36.0 (target <= 22, 1 read from eco_ff)
   MISS slowest clock gate lead, SS: 140.7 (target <= 100, 1 read from eco_ss)
   MISS SRAM lead over its earliest input register, FF: 17.2 (target >= 25, 10 read from eco_ff)
   MISS SRAM clock-pin slew, TT: 69.0 (target <= 60, 1 read from eco_tt)
   MISS hold buffers after the tree: 5464.0 (target <= 5000, 1 read from cts_ss)
   CLOCK TARGETS FAIL: 6 of 9 missed

On a folder without the reports, each of the nine lines reads ``MISS ...: cannot read`` and it
fails with ``CLOCK TARGETS FAIL: 9 of 9 missed``. The power breakdown's failures on bad inputs
are in ``runs/r22_power_breakdown.rst``.
