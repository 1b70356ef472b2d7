r10: scan enable left free in the flow, clock leaves balanced (stopped after the tree)
====================================================================================

RTL of commit be67180 (as r08 and r09). Build folder ``build/r10``, eight threads. Changes
against r09, each from the first full sign-off run on r09 (``r09_full_signoff.rst``):

- ``libraries.tcl``: the flow releases the functional SDC's case analysis on ``scan_en``, so
  that electrical repair buffers the net from the port to the scan enable tree (2.04 ns of slew
  at FF on r09).
- ``clock_balance.tcl``, sourced by ``cts.tcl`` after the tree: a chain of buffers between
  each early register leaf of ``clk`` and its registers, measured pass by pass.

A trial of the balance script on r09's tree first missed every leaf net that also carries a
clock gate or one of the tree builder's dummy loads (1,254 leaves found, registers left at
479 ps); the script now buffers the register pins of any net of ``clk`` (2,277 leaves).

Figures of r10 (``logs/6_cts.log``):

.. code-block:: text

   placed ss: setup WNS -21.5 ps, TNS -0.15 ns (reports/place.txt)
   clock balance pass 0: 2277 leaves of clk from 528.2 to 677.9 ps, target 667.1 ps, 2117 buffers added
   clock balance pass 1: 2277 leaves of clk from 564.0 to 691.0 ps, target 667.1 ps, step 34.9 ps, 2205 buffers added
   clock balance pass 2: 2277 leaves of clk from 616.2 to 691.0 ps, target 667.1 ps, step 25.5 ps, 1180 buffers added
   clock balance pass 3: 2277 leaves of clk from 641.7 to 691.0 ps, target 667.1 ps, step 25.5 ps, 152 buffers added
   clock balance pass 4: 2277 leaves of clk from 657.1 to 691.0 ps, target 667.1 ps, step 25.5 ps, 0 buffers added
   clock balance: 5654 buffers on clk
   after tree ss: setup WNS -137.2 ps TNS -19740.4 ps, hold WNS -138.5 ps TNS -141637.6 ps
   after tree ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -136.5 ps TNS -186911.7 ps

The register leaves ended 34 ps apart at SS (against 150 ps on r09's tree), and setup after
the tree improved from -191.4 to -137.2 ps, but hold did not: 18,467 endpoints missed. The
worst paths (report on ``6_cts_tree.odb``) all end at SRAM data inputs: at FF the register
``gen_bank[2].u_bank_controller.sram_written_data[84]`` is clocked at 366.6 ps and the SRAM
``u_bank_a2`` at 504.1 ps, against the SRAM's 50 ps hold time (-136.5 ps). Each SRAM clock pin
(25 fF) had been hung on a register leaf up to 99 um away; the pin and the wire to it slowed
that leaf and put the SRAM 120 to 140 ps after the leaf's driver. The run was stopped during
hold repair.

Decision for r11: each SRAM clock pin gets a BUFx12 of its own beside the pin, driven from the
chosen leaf, whose target arrival is 20 ps earlier for the buffer.
