Run r25: hold by threshold voltage on release 1.0's routes
=========================================================

Release 1.1 wants hold at FF of at least 5 ps in both modes, where release 1.0 (run r21) met it by
2.1 ps. Sign-off's five worst hold paths at FF on r21 were all patch inputs (``patch_x[4]`` to
``pin_entry[164]`` at 2.1 ps, ``patch_x[3]``, ``patch_data[155]`` and ``[156]``,
``patch_feed``); the worst path between registers had 13.5 ps.

Why the ECO's hold repair left them thin
----------------------------------------

The ECO stage repairs hold to 12 ps in a session with SS, TT and FF loaded. In such a session
the SDC's port budgets count from the one register that is nearest the mean arrival at every
corner, and on r21 that register arrives 5.2 ps later at FF than the one that a session with FF
alone picks. The same path, on r21's final routes with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference arrival at FF (ps)
     - Hold slack of ``pin_entry[164]`` at FF (ps)
   * - SS, TT and FF loaded (the flow)
     - 287.4
     - 10.8
   * - FF alone (the flow's extraction)
     - 282.3
     - 5.6
   * - sign-off (its own extraction, FF alone)
     - 
     - 2.1

Fix
---

Commit 89f5cd8 adds hold swaps to the fill stage (``vt_swap_hold`` in
``flow/scripts/vt_swap.tcl``): on each endpoint under ``VT_HOLD_MARGIN`` (7 ps) at FF, the slowest
SLVT or LVT data cell of its worst hold path moves one step slower, SLVT to LVT to RVT, which
changes no wire. A swap is undone where the endpoint gains nothing or setup at SS falls below
3 ps. The input port registers' clock pins take ``PORT_HOLD_EXTRA`` (9 ps) of hold uncertainty
over the SDC's 8 ps for these swaps, for the 5.2 ps and 3.5 ps above.

Trial on r21's ECO database
---------------------------

``finish.tcl`` of commit 89f5cd8 on r21's ``7_eco.odb`` and ``7_eco.spef`` (5 minutes, 7.4 GB,
4 threads) made the same three setup swaps as r21 and then 96 hold swaps: 54 hold buffers
BUFx2 from SLVT to LVT, 38 from LVT to RVT, two AOI21x1 and two BUFx4. A first version that swapped
each cell once per endpoint stopped after 63 swaps with ``pin_entry[164]`` at 7.75 ps in a session
with FF alone.

Sign-off's slack check (``signoff run --only slack``, 28 minutes at 2 jobs) on the trial's final
database:

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (release 1.0)
     - r25
   * - setup at SS (ps)
     - +5.5
     - +5.5
   * - hold at FF, func and shift (ps)
     - +2.1
     - +7.4
   * - hold at TT (ps)
     - +12.7
     - +15.7
   * - hold at SS (ps)
     - +20.6
     - +20.6

The trial was not taken further: its database is release 1.0's with 96 cells swapped, and only
the slack check was run on it. The one-piece run r24 (commit fc9159d) predates the fix.
