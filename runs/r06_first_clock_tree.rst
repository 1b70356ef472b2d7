r06: first clock tree, on the placed r04 database
=================================================

``flow/scripts/cts.tcl`` on r04's placed database (RTL 1f894a5), four threads, build folder
``build/ctsdev``. The SRAM clock pins leave the root net before the tree is built and join an
ungated net of the register tree afterwards.

.. code-block:: text

   after tree ss: setup WNS -321.5 ps TNS -112443.1 ps, hold WNS -139.3 ps TNS -95503.5 ps
   after tree ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -123.6 ps TNS -154920.3 ps

Worst setup path (SS): ``u_core_reset_sync.released`` to the enable of
``u_pipeline.u_dct_forward.u_datapath_gate``. The launching register is clocked at 541 ps, the
clock gate at 267 ps (gates sit near the root of their branch), and the single reset register's
net took 770 ps through 9 buffers across the die. Decision: 26 registered copies of the core
reset, one per unit (commit 3ddd456).

Worst hold path (SS): write data into ``u_bank_a3.u_macro``. The first trial hung each SRAM
clock pin on the nearest register leaf, which proved to be a gated leaf in two cases (a
functional error) and was clocked 230 ps after the write-data registers. Decision: only nets
with buffers alone between them and ``clk`` qualify, and the net is chosen by its clock arrival,
40 ps before the earliest register that drives the SRAM, less 2 ps per um of distance.

Clock figures of the tree (``report_clock_latency``, SS): ``clk`` 411 to 627 ps, skew 216 ps;
``pclk`` 118 to 146 ps. By clock gate, the branches' mean arrivals spread from 471 to 625 ps;
within one branch the spread is at most 26 ps. Two variants of the tree were built on the same
database: the builder's default clustering gave the same 217 ps; ``-no_insertion_delay`` gave
356 ps. The default with clusters of 20 sinks within 40 um stays.

A script that delayed the early branches (a buffer in front of each branch's clock gate or leaf
buffer for each 16 ps below the 90th percentile of the branch means) was tried on r07's tree:
763 buffers on 270 branches widened ``clk`` to 506 to 853 ps (348 ps of skew), since a buffer
in front of a gate cost more than 16 ps, and SS hold fell to -234 ps. It was dropped.
