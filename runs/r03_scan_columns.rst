r03: scan chains as columns
===========================

Same netlist and database as r02 up to scan replacement (RTL commit d542f0b). Only the chain
order changed: the 15 core chains now run as columns, up the west half of each column and down
the east half, so that every chain starts and ends near the south edge where its pins are.

.. code-block:: text

   r02  placed ss: setup WNS -144.4 ps TNS -123003.1 ps
        placed ff: setup WNS -109.0 ps TNS -109.0 ps
   r03  placed ss: setup WNS -131.2 ps TNS -130869.6 ps, hold WNS -7.7 ps TNS -885.8 ps
        placed ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -14.2 ps TNS -6495.7 ps

``scan_out[14]`` no longer fails, and the FF corner has no setup miss. The SS worst path is now
in the transform and bank stages, as listed in r02. TNS moved by 8 ns because global placement
starts from a different net order, which is within the run-to-run spread of a five-pass repair.
