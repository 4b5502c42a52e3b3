First make signoff from a clean checkout (0e1af57)
===================================================

We ran ``make signoff`` in a fresh clone of 0e1af57 with an empty build
folder, at the Makefile's pinned count (``NUM_CORES=8``, ``CPUS=0-7``). The
flow was that of the first pass with the net naming fix in the tree script,
the held-data exceptions applied in every mode, and crossing entries for the
held registers and for the chain ends at ``scan_out``. Synthesis started at
22:17 and the GDS was written at 00:04 (detailed route 44 minutes, 0
violations after 8 rounds). The sign-off command then took 62 minutes.

The placement came out byte for byte equal to the first pass's, and the
routed timing matched it to the tenth of a picosecond, so the flow repeats
exactly at a fixed thread count.

Verdict
-------

::

  SIGNOFF FAIL csum (not signed off): 20 passed; failed: crossings, sdc,
  record; open: rtl, ir, slack, clocks, electrical

========== ================================================= =========================================
Check      Result                                            Cause
========== ================================================= =========================================
crossings  every crossing listed; only the pending row fails the held registers' qualified entries hold;
                                                             the ``csum:crossings`` row is removed
sdc        ``limits/shift: set_max_delay: 10 (at most 1)``   the held-data bound was one shift period;
                                                             now 1 ns in every mode (ports.sdc)
record     4 figures off the first pass's row                the run moved them; not recorded
slack      setup -49.8 ps at SS (218 endpoints, TNS -3.36    the first pass's layout, unchanged
           ns); hold -23.9 ps at SS in every mode, -18.4 ps
           at FF (873 endpoints)
clocks     clock-pin slew 64.8 ps at TT on 2 pins (limit 60) as before
electrical 97 pins over 0.32 ns at SS, 108 at FF             as before
ir         11.46% VDD, 7.15% VSS at u_lanes0.u_ram           as before (estimate)
rtl        451 registers, 40 macro inputs                    flop names, runs/rtl_compare.rst
========== ================================================= =========================================

What moved against the first pass: the shift-mode hold miss of -193 ps from
``request_wdata`` to ``cfg`` is gone (shift now reads -23.9 ps, the same scan
path as func), and the 1,223 unlisted crossings in func, capture and mbist
are all taken by the new entries. Everything else repeated the first pass,
which is what this run was for: the fixes of the grid, the clock tree, the
synthesis names and the ECO stage came in after it (5c18180 to e7473f9).

Figures of the run (``signoff run`` line, not recorded in
``runs/signoff.csv``): 112,828 synthesized cells, cell area 17,788 um2, wire
length 1.013 m, power 120.6 mW, setup -0.0498 ns, hold -0.0239 ns,
141,340 timed endpoints, 20 exceptions covering 4,528 endpoints.
