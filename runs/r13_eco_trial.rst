r13: ECO stage on the routed database (trial)
=============================================

Input: r11's routed database (``7_route.odb``; r12 repeated r11 byte for byte in its final DEF,
netlist and GDS). Scripts: ``flow/scripts/extract.tcl``, ``eco.tcl`` and ``eco_route.tcl`` as
committed with this record, run by hand in the stage order of ``flow/Makefile`` with
``CLOCK_SLEW_SS=70`` and ``ECO_HOLD_MARGIN=10`` (the Makefile's values), ``eco.tcl`` at four
threads and ``eco_route.tcl`` at fourteen (the Makefile's ``ECO_THREADS`` and
``ROUTE_THREADS``), then ``finish.tcl``, ``stream_gds.py`` and the own checks. Build folder
``build/eco_dev``. Commit 6cb5cb2 holds the scripts as run, with two differences in ``eco.tcl``:
as run, it also destroyed the wires of the touched nets and of their row neighbours, which
``eco_route.tcl``'s destruction of every wire makes moot, and its clock-slew loop has since
moved, unchanged, into ``clock_slew.tcl``. The stage has not yet run under make.

Why: the full sign-off runs on r11 and r12 leave hold short by up to 60 ps at every corner, 21
setup endpoints at SS, 281 pins over the 320 ps slew limit at SS (the worst on the
``scan_mode`` tree) and 43 clock pins over 60 ps of slew at TT (``r11_signoff.rst``). The clock
tree's causes need a new tree (the balance is sized at SS only); the ECO repairs the routed
database instead, so that the misses are closed without rerunning the front of the flow.

Extraction (``extract.tcl``): OpenRCX with the kit's rules and the kit's cut resistances, 1.4
minutes, 0.8 GB. Read back at SS and FF in the flow's session, it gives sign-off's own figures
to the tenth of a picosecond: setup -75.6 ps SS, hold -59.6 ps SS and -54.2 ps FF.

Repair (``eco.tcl``, ``logs/7_eco.log``; 14 minutes, 7.4 GB):

.. code-block:: text

   routed, extracted ss: setup WNS -75.6 ps TNS -400.6 ps, hold WNS -59.6 ps TNS -8492.5 ps
   routed, extracted ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -54.2 ps TNS -35323.7 ps
   clock slew round 1: 10 drivers of clock pins over 70 ps at SS
   clock slew round 2: 1 drivers of clock pins over 70 ps at SS
   clock slew round 3: 0 drivers of clock pins over 70 ps at SS
   [INFO RSZ-0038] Inserted 154 buffers in 96 nets.
   electrical repair ss: setup WNS -84.9 ps TNS -547.2 ps, hold WNS -59.6 ps TNS -8487.1 ps
   [WARNING RSZ-0062] Unable to repair all setup violations.
   setup repair ss: setup WNS -46.4 ps TNS -46.4 ps, hold WNS -59.6 ps TNS -8487.4 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1274 hold buffers.
   hold repair ss: setup WNS -46.4 ps TNS -54.2 ps, hold WNS 0.0 ps TNS 0.0 ps
   hold repair ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS 0.0 ps TNS 0.0 ps
   legalizing 10668 new or changed cells, 179060 locked

(``report_corners`` prints a slack of 0.0 for any slack at or above 0; the hold repair's own
table ended at +0.042 ps, short of its 10 ps margin.) The database after the repair, compared
with the input: 10,463 new BUFx2_ASAP7_75t_R (the hold repair's "1274" counts something other
than instances), 158 other new buffers, 9 balance buffers BUFx4 to BUFx8 and one to BUFx12, 19
scan flops SDFHx1 (LVT) to SDFHx2 (RVT), 15 cells to SLVT and 3 other resizes; 15 of the
resized cells moved in legalization, by at most 1.6 um, and no other existing cell moved.

What the repair leaves: one setup endpoint at SS, ``pin_feed`` of ``patch_input`` (-46.4 ps),
which the electrical repair made worse (-84.9 ps after it) and the setup repair could not
mend; and hold above 0 but inside the 10 ps margin at some endpoints.

Tried and dropped:

- The kit's hold cells (HB1xp67 to HB4xp67, on the platform's don't-use list) freed for the
  hold repair: hold ended at -33.8 ps FF and -11.4 ps SS (355 insertions, 6,291 new or
  changed cells). Their delay grows more from FF to SS than a BUFx2's, so the setup of the port
  paths stopped the repair.
- Rerouting only the touched nets: the nets of new, moved and resized cells (32,896 nets), then
  also those of the cells beside them in their rows (74,021): both times the detailed router
  stopped in its first iteration with ``DRT-1231`` (no access point) at the SE pin of
  ``u_stack_threshold.block[0][405]``, a register that had not changed and whose neighbours had
  not moved. ``eco_route.tcl`` therefore destroys every wire and routes every net again from its
  guides (the guides of untouched nets are r11's). The first of those two trials took 28.5 GB
  at four threads.
- Twice, a detailed route beside the full sign-off run of r12 was stopped by a scratch memory
  watchdog (not part of the project) when the machine had about 2 GB left, so that the
  sign-off run went on; the route that counts ran after it.

Detailed route (``eco_route.tcl``, 14 threads): 63,250 wires had been destroyed by the repair session; the route
session destroyed the other 116,632 and routed every net from its guides. Markers after each
iteration: 45,038, 7,351, 5,429, 241, 3, 1, 1, 0 (r11's first route: 43,469, 7,239, 5,310, 240,
9, 0). 25.1 minutes of routing after 6 of pin access, peak 26.0 GB.

After the ECO, extracted again (``eco_route.tcl``'s reports): 

.. code-block:: text

   after ECO, extracted ss: setup WNS -25.7 ps TNS -92.5 ps, hold WNS 0.0 ps TNS 0.0 ps
   after ECO, extracted ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -4.1 ps TNS -8.0 ps
   clock pins over 70 ps at SS after ECO: 5

The worst setup paths at SS run from ``u_stack_threshold.pick[11]`` to ``stack_write_data``
(-25.7 ps) and from ``stage3_bypass`` of bank 1 to its write data (-9.5 ps); ``pin_feed`` now
meets. The hold misses at FF (-4.1 ps and less, four endpoints) are what the real routes took
from the repair's estimates: ``pin_start`` to ``stage_x[3]`` of ``patch_input``, a scan input,
and ``patch_data[132]``. Slew: 34 pins over 320 ps at SS in the flow's report, the worst 386.9
ps at new buffers' inputs and at ``u_coeff_c1``'s write-data registers; the ``scan_mode`` tree
is no longer among them.

Own checks on the ECO's final database: ``check_floorplan.tcl`` clean, with utilization 49.32%
(48.41% before; 189,728 cells, SLVT 1.07%); ``check_gds_layers.py``: no shape on V7, M8, V8 or
M9; scan shift simulation: ``SCAN SHIFT PASS: 16 chains, 0 mismatches, 0 unknown`` (the hold
buffers sit on scan paths too). Cell area grew by about 793 um2 (0.91% of the core).

Sign-off on the result (``signoff run --only slack,clocks,electrical,routing -j 14``, from a checkout whose ``build/flow`` is
this build): its lines as far as the run went (``[open: ...]``
remarks, which quote the pending rows of r11, left out):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 2021 s
           fail slew/func/SS: 34 pins over; worst _175284_/A 0.3869 ns (at most 0.32), _175318_/A 0.3727 ns (at most 0.32)
           fail slew/shift/SS: 34 pins over; worst _175284_/A 0.3869 ns (at most 0.32), _175318_/A 0.3727 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed, 2023 s
           fail setup/func/SS: -0.025749 ns (at least 0), u_pipeline.u_stack_threshold.pick[11]$_SDFF_PN0_/QN to u_pipeline.stack_write_data[174]$_DFF_P_/D; 111 of 66293 endpoints miss, by 1.02 ns in all
           fail hold/func/FF: -0.004103 ns (at least 0), u_pipeline.u_patch_input.pin_start$_DFF_P_/QN to u_pipeline.u_patch_input.stage_x[3]$_DFF_P_/SI; 2 of 66286 endpoints miss, by 0.004239 ns in all
           fail hold/shift/FF: -0.004103 ns (at least 0), u_pipeline.u_patch_input.pin_start$_DFF_P_/QN to u_pipeline.u_patch_input.stage_x[3]$_DFF_P_/SI; 2 of 66276 endpoints miss, by 0.004239 ns in all

So sign-off agrees with the flow's extraction: hold passes at SS and TT in both modes and misses
by 4.1 ps at FF on two endpoints (r12: up to 59.6 ps on 635 to 3,092); setup misses by 25.7 ps
at SS, but on 111 endpoints (r12: 75.6 ps on 21), since the hold buffers lengthened paths that
had margin; slew passes at TT and FF and misses at SS on 34 pins (r12: 281 at SS, 16 at TT, 11
at FF). The run was stopped at 15:51, 44 minutes in, to land this record:
``clocks`` (its constraint audit, one session at a time, was on the third of six) and
``routing`` had not reported, so this trial has no sign-off figure for clock-pin slew or for
the router's checker; the router itself reported 0 markers.
