r07: reset copies and the scan enable tree, placed and taken to global route
============================================================================

RTL of commit 3ddd456 (26 registered copies of the core reset). Flow of commit 259c6da
(scan enable tree, setup repair of every violating endpoint for up to 30 passes). Build
folder ``build/r07``, four threads to placement, eight for the clock tree.

.. code-block:: text

   scan enable tree: 460 leaf buffers, 23 trunk buffers
   after repair_design ss: setup WNS -579.4 ps TNS -793187.2 ps, hold WNS -7.4 ps TNS -814.3 ps
   placed ss: setup WNS -126.1 ps TNS -40814.2 ps, hold WNS -7.4 ps TNS -814.3 ps
   placed ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -14.0 ps TNS -7018.3 ps
   after tree ss: setup WNS -361.6 ps TNS -202628.9 ps, hold WNS -145.2 ps TNS -170018.9 ps
   repaired ss: setup WNS -217.5 ps TNS -26730.2 ps, hold WNS -120.2 ps TNS -51452.8 ps
   repaired ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -102.5 ps TNS -88988.0 ps
   global route ss: setup WNS -226.8 ps TNS -54668.3 ps, hold WNS -116.8 ps TNS -53255.0 ps

Placed: 150,278 cells, utilization 45.4%, SLVT 0.9%. Global route: no overflow; usage M2 37%,
M3 42%, M4 15%, M5 23%, M6 3%, M7 6%; 1,671,661 um of wire; 46 s.

Clock tree (SS): ``clk`` 472 to 699 ps (227 ps of skew), ``pclk`` 111 to 136 ps. The worst
setup path after the tree no longer starts at the reset: it is the enable of
``u_group_control.u_descriptor_gate`` (-362 ps), an OR of five unit handshakes behind a
high-fanout ``drain_block`` of ``stack_threshold``, against a gate clocked 280 ps before its
launching register.

Decision: the worst placed paths (-129 ps in a trial of this netlist) are long carry chains and
wide selects, which repair cannot shorten; the RTL was changed (commit be67180, run r08), and
r07 was kept only as a trial of global routing.
