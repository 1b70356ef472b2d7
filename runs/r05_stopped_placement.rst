r05: placement stopped in electrical repair
===========================================

RTL of commit 8576cde (each bank's retired word registered). Flow as in r04, eight threads,
build folder ``build/r05``.

The place stage was stopped after 40 minutes in ``repair_design`` with no progress line. A stack
sample of the process showed the timer in ``ReduceToPiElmore::reduceElmoreDfs`` and, in a second
trial with ``scan_en`` set dont-touch, in the input driver's delay of that port: ``scan_en`` has
32,322 loads (every scan flop and clock gate), and each repaired net made the timer recompute
the port's load.

Decision: ``scan_en`` gets two levels of buffers by tile before ``repair_design``
(``flow/scripts/scan_enable_tree.tcl``): 460 buffers for 12 um tiles and 23 for 60 um tiles,
built in 1 s. ``repair_design`` then took 161 s on the r07 netlist (trial folder
``build/dttest``).

Fan-out of the largest signal nets at global placement (r07 netlist): ``scan_en`` 32,322; the
gated clock nets from 4,097 down (left to the clock tree); no other signal net above 300.
