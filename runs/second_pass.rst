Second whole run: new grid, gated branches at the taps, ECO stage (e7473f9)
===========================================================================

``make signoff NUM_CORES=8 CPUS=7-14`` ran in a fresh clone of e7473f9 with
an empty build folder. Against the first make run (0e1af57) it has the
power grid of 5c18180, the clock gates copied into the tap regions of their
registers, synthesis that keeps every flop's name (``-nordff`` and
``--no-implicit-memories``), and the ``eco`` stage between the detailed
route and the final report. Synthesis started at 00:09, the GDS was written
at 03:10 (the route and the ECO's route took about 55 minutes each, on CPUs
shared with other work), and the sign-off command then ran.

Flow figures
------------

==================================== ====================== ======================
Figure                               0e1af57 (make_pass)    e7473f9 (this run)
==================================== ====================== ======================
Synthesized cells                    112,828                112,762
Hold endpoints at FF before repair   3,940                  879
Hold buffers, tree stage             11,232                 5,636
Hold buffers, global route           1,354 (1% cap)         1,290 (1% cap, stalled)
Hold buffers, ECO                    none                   36
Hold buffers in the final layout     12,586 (917.5 um2)     6,962 (507.5 um2)
Of those within 10 um of macro pins  3,086                  1,383
Global route                         0 overflow, 27.6%      0 overflow, 29.6%
Detailed route                       0 violations           0, and 0 after the ECO
Setup at SS, routed, before the ECO  -49.8 ps               -56.0 ps, TNS -1.98 ns
Setup after the ECO's repair         (no ECO)               +0.04 ps (186 resizes)
Setup after the ECO's route          (no ECO)               -33.8 ps, TNS -0.37 ns
Hold at SS, routed                   -23.9 ps               -7.1 ps, then +4.2 ps
Final utilization                    53.6%                  52.7%
==================================== ====================== ======================

The global route's hold repair stalled on ``u_check.u_sum_tree.lanes[52]``
(scan input, -8.6 ps) and spent most of its 1% cap there; the ECO stage then
mended hold everywhere with 36 buffers.

Own checks
----------

All pass: scan shift through 16 chains of 1,034 to 1,035 flops, the X check
(1,238 samples), the clock report, the cell report (SLVT 6.9%, utilization
49.9% to 52.7%, chains within 5%).

====== ====== ============= =========== =========
Mode   Corner Earliest (ps) Latest (ps) Skew (ps)
====== ====== ============= =========== =========
func   SS     263.6         338.7       75.2
func   FF     181.4         236.2       54.8
shift  SS     268.2         338.7       70.5
shift  FF     181.4         236.2       54.8
====== ====== ============= =========== =========

Capture and mbist read as func. The limits are 350 ps and 80 ps; the aim of
300 ps and 60 ps is missed. The first run read 277 to 387 ps and 110 ps.

Sign-off
--------

::

  SIGNOFF FAIL csum (not signed off): 17 passed; failed: crossings, routing,
  ir, drc, lvs, sdc, record; open: rtl, slack, clocks, electrical

========== ====================================================================
Check      Result
========== ====================================================================
pass       design, size, structure, bench, coverage, equiv, placement, gatesim,
           grid, power (119.2 mW), parasitics, corners, macros, mutants,
           exceptions, constrained, goals
ir         passes: 1.98% on VDD, 1.95% on VSS (limit 2.4%, estimate: typical-only
           SRAM views); only the stale pending row fails
crossings  passes; only the stale pending row fails
slack      setup -33.8 ps at SS in func, capture and mbist (47 endpoints, TNS
           -0.37 ns, ``u_check.u_parser.address_start[3]`` to ``role_lead[52]``);
           hold met in every mode at SS, TT and FF
electrical 66 pins over 0.32 ns at SS, 23 at TT, 35 at FF (first run: 97, 83, 108)
clocks     clock-pin slew 107.7 ps at TT on 16 pins (``u_ingress.beat_data``),
           limit 60 ps (first run: 64.8 ps on 2 pins)
rtl        99 registers differ, all in the parser (first run: 451 and 40 macro
           inputs)
drc        17 database wires missing from the GDS; M2.S.6, M3.S.6, V1.M2.EN.2
           (29,944) and V1.S.3 markers around the parser
sdc        held-data bound of 10 ns in shift, as in the first make run
routing    13,606 corner-spacing markers on M2 to M5 (router's checker), with
           the same cause as drc
lvs        the same 17 database wires missing from the GDS
record     figures moved against the first pass's row; not recorded
========== ====================================================================

The IR maps of the first make run and this run are
``second_pass_ir_vdd.png`` and ``second_pass_ir_vss.png`` (made by
``tools/ir_map.py`` as in ``runs/ir_grid.rst``), and the routed layout is
``second_pass_route.png``.

Cause and next step
-------------------

Two faults of the new ECO stage show here. First, the script extracted the
routed design before it wrote the database, and the extraction drops the
router's patches, so 17 wires and vias of the database were missing from the
GDS, M2 enclosure and corner spacing broke around the parser (29,944
V1.M2.EN.2 markers), and the router's checker found 13,606 corner-spacing
markers on M2 to M5, where the ECO's own route had ended with none. Second, the route along the new guides moved the worst
setup by 34 ps after the repair had met it, and left 66 slew misses. Both are
addressed in bc6f3da: the database is written before the last extraction,
and the repair keeps 40 ps of setup margin and 20% of slew margin.

The clock-pin slew at TT got worse (107.7 ps on 16 pins of
``u_ingress.beat_data``, 64.8 ps on 2 pins before). The 16 registers
hang on one leaf net of the gate copy ``u_ingress.beat_clk_2_2``
(``clknet_2_1__leaf_u_ingress.beat_clk_2_2``), whose BUFx8 stands at the
corner of a 27 x 32 um box of sinks, so the leaf wire is long. The tree
builder's clusters for the copies need a diameter limit (or the groups a
split by area, not only by height); this has not been tried.

The rtl comparison went from 451 registers and 40 macro inputs to 99
registers, all in the parser, which the module-level proof of
``runs/rtl_compare.rst`` shows equal; they stay open without a ``tool:`` row.
