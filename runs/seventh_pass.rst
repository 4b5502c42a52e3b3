Seventh whole run
=================

``make signoff NUM_CORES=8 CPUS=0-9 SIGNOFF_ARGS=--record`` ran in a fresh
clone of 20377b4 with an empty build folder under ``/var/cache`` from 05:07,
one commit from start to end. Over the sixth whole run (8ba49b7 moved on to
0447d6a) it carries the second ECO round's slew and capacitance repair
(052eec9) and the tree stage's split of wide leaves (20377b4). Before
sign-off started, the ``csum:clocks`` row was taken out of the clone's
``signoff/pending`` on a flow STA check at TT (worst register clock pin
36.2 ps) that, as found later, did not see the split leaves' wires (see
below); no stage reads that file. The figures below are this
run's, and ``runs/signoff.csv`` holds its recorded row.

Causes and fixes carried into this run
--------------------------------------

Clock-pin slew. On the sixth run, five loads of
``clknet_2_0__leaf_u_ingress.beat_clk_2_2`` had 102.6 ps of slew at TT
against 60 ps: a BUFx8 at x = 87.8 um between two groups of registers at
x = 74 to 79 and 101 to 105 um, whose route took 123.5 um of wire, most of
it on M2 and M3 (``runs/sixth_pass.rst``). Flow STA at TT on that run's
final database and SPEF ranked every clock net by its worst input slew: that
leaf was the only one over 60 ps at a register pin; the widest leaf had
76.2 um of pin-box half perimeter. 20377b4 splits every leaf whose register
clock pins span more than 40 um of half perimeter, after the builder: a
copy of the leaf buffer on the same input net takes the second half of a
two-means cut along the longer side of the pin box, and each buffer then
moves to the centre of its half. A trial of the tree stage and the global
route on the sixth run's ``3_place.odb`` (the ORFS steps run directly at
four threads) split 10 leaves, took the widest leaf from 76.2 to 53.0 um
(leaves over 40 um: 8 to 3; the three left have another buffer among their
loads and are left alone), left the slack after the tree at -0.31 ps setup
and +9.62 ps hold as before, and met setup at +0.069 ps after the global
route's repair with no overflow (sixth run: +0.20 ps).

Slew. The sixth run's slew miss came from the ECO's setup repair, whose
clones of ``place16443`` hung on one BUFx10 85 um away. From 052eec9 the
second ECO round also runs ``repair_design`` at 20% slew margin when the
flow counts slew or capacitance misses on the routed parasitics. A copy of
the sixth run's first-round database through that round (``repair_design``
found 21 slew misses; 13 cells added in all) was stopped in its route at
05:40, to keep memory for this run's detailed route (two detailed routes
need about 50 GB; the machine has 47).

Stages
------

=============================== =============================================================
Stage                           Result
=============================== =============================================================
synthesis                       111,892 cells; 2 min 10 s
placement                       9 min 36 s global placement
tree                            10 leaves split (the same 10 as in the trial); setup
                                -0.31 ps, hold +9.62 ps after the stage's repair, 5,654 hold
                                buffers; 9 min 30 s
global route                    setup +0.069 ps, hold +10.0 ps with 1,086 buffers, no
                                overflow; 18 min 23 s
detailed route                  0 violations; 43 min 34 s (37 min 22 s routing), 23.0 GB peak
ECO, on the extracted route     setup -48.44 ps, hold -5.24 ps, TNS -2.21 ns, 79 slew misses;
                                repair_design 128 buffers, 39 resizes; setup repair 1,441
                                resizes (1,350 threshold swaps), 11 pin swaps, 7 clones, to
                                +19.7 ps on estimates; hold repair at 15 ps margin 3,811
                                buffers; 14,618 nets changed; after the route (38 min):
                                setup -46.36 ps, hold -10.86 ps, TNS -0.53 ns, 6 slew misses
ECO round 1 (hold)              7 endpoints below 10 ps, 10 buffers; after the route: setup
                                -53.42 ps, hold +6.82 ps, TNS -0.60 ns, 13 slew misses
ECO round 2 (setup, slew)       28 endpoints below 0 ps of setup, none of hold, 13 slew
                                misses; repair_design 14 buffers on 41 nets; setup repair
                                243 resizes (193 threshold swaps), 19 pin swaps, 10 clones,
                                to +20.8 ps on estimates; 4 hold buffers; after the route
                                (41 min): setup -89.34 ps, hold +1.63 ps, TNS -2.87 ns, 38
                                slew misses
threshold swap                  404 cells to SLVT in eight rounds: setup -40.76 ps, hold
                                +1.63 ps, TNS -0.54 ns, 36 slew misses
=============================== =============================================================

The slack and slew figures of the ECO rows are the flow's own (both corners
in one session, the stage's SDC), not sign-off's.

What the run showed
-------------------

A fault of 20377b4 spoils the run. The split gave each copy and its output
net one name, ``clock_split_0`` to ``clock_split_9``. The database holds
that, but a Verilog netlist cannot hold a cell and a wire of one name: Yosys
stopped on the final netlist (``Cannot add cell `\clock_split_0' because a
signal with the same name was already created``), so sign-off's rtl,
structure, crossings, equiv, power and ir ended in ERROR, gatesim in ERROR
on one item, and Icarus refused
it too (the own scan shift and X check, and ``make test-netlist``). OpenSTA's
SPEF reader took each such name for the cell (``pin clock_split_6:28 not
found``, over 1,000 warnings in every ECO stage's log), so the ten split
leaves were timed without their extracted wires in the ECO stage, both
rounds, the threshold swap, the own clock report (390.9 ps latest arrival
and 124.1 ps of skew at SS) and the flow STA checks of clock-pin slew made
during the run (35.3 ps after the detailed route and 36.2 ps after the
second round, at TT); sign-off's parasitics check found the ten nets
without parasitics. The net is now
named ``clock_split_N_out`` (f9d6e87), and the tree stage now stops on
any cell that shares a name with a net. The same check, run by hand, found
the ten cells in this run's ``4_cts.odb``, and none in the ``4_cts.odb`` of
a trial of the renamed split on the sixth run's placement (tree stage only,
CPUs 13 and 14), whose ten nets are ``clock_split_0_out`` to
``clock_split_9_out``.

So this run's figures after the tree say nothing final about the leaf split
or about the ECO rounds, and no clock-pin slew figure of this run covers the
split leaves. What stands:

Setup and slew on the parser's ``ip_offset`` nets. The second round's route
took setup from -53.42 to -89.34 ps and slew misses from 13 to 38 in the
flow's view, on the same net as on the sixth run:
``u_check.u_parser.ip_offset[1]`` drives ``place16443`` (BUFx10), whose net
now carries ``wire25417`` (a BUFx12f that the round's slew repair put there)
with 34 loads, and the farthest load, ``clone29296``, sees 266.7 ps of wire
at SS. These nets lie away from the split leaves. Every ECO round removes
every signal wire and routes the design again along its guides
(``eco_reroute`` in ``eco_common.tcl``, since a route that kept the old
wires beside new guides stopped on a broken net), so a round moves paths
that it did not touch, and ends where its route leaves it: +20.8 ps on
estimates became -89.34 ps after the route here, where the sixth run's
second round went from -63.19 to -2.19 ps. The parser's ``ip_offset`` nets,
whose loads lie up to 85 um apart, have had no buffer tree from any round.

Hold at FF on input ports. Timing of the first round's database the way
sign-off times it (OpenSTA with the FF libraries alone, the first round's
SPEF, ``flow/sdc/func.sdc`` with the tree built) read -2.49 ps on 20 paths
from ``s_axis_tdata`` to ``u_ingress.beat_data``, whose gated clock arrives
about 50 ps after the mean, where the flow read +6.82 ps. The same timing of
the sixth run's final database gave +2.884 ps, sign-off's figure to the
picosecond, so the method stands. The cause is the port delays' reference
register: the tree stage chose it on placement estimates
(``u_check.u_parser.data[936]`` in the stage's SDC), and once routed its
clock arrives about 9 ps after the mean at FF, so the flow launched the port
data later than sign-off does from the register nearest the routed mean.
The flow's SDC sourced again in a session with both corners and the routed
SPEF read -2.45 ps. a558ad1 makes the ECO stages load the database without
its stage SDC and source the flow's SDC once the routed parasitics are in,
and with two corners loaded takes the port delays' register on the strict
side of each corner's mean (``port_reference`` in ``ports.sdc``; sign-off's
modes keep ``at_mean_arrival``). That load on this run's first-round
database read hold -2.54 ps and setup -53.42 ps, so the first round would
have repaired those paths. No whole run has used it yet. (Neither the
beat registers' clock path nor the chosen reference register lies on a
split leaf.)

Sign-off verdict
----------------

Sign-off ran from 09:31 to 10:26 (3,268 s for its longest check).

.. code-block:: text

   ERROR rtl, structure, crossings, equiv, power, ir   0 of 1 items passed
     error run: yosys exited with 1: .../signoff/layout/final.v:434474: ERROR: Cannot add cell `\clock_split_0' because a signal with the same name was already created ...
   ERROR gatesim      12 of 13 items passed, 413 s
   FAIL  parasitics   0 of 3 items passed, 1402 s
     fail SS: 10 of 128620 loaded nets have no or partial parasitics (unrouted or open?): clock_split_0, clock_split_1, clock_split_2, clock_split_3, clock_split_4 and 5 more
   OPEN  electrical   13 of 25 items passed, 1404 s
     fail slew/func/SS: 32 pins over; worst clone24235/A 0.4735 ns (at most 0.32), clone29296/A 0.4734 ns (at most 0.32) [open: ...]
     fail slew/func/TT: 21 pins over; worst clone24235/A 0.4833 ns (at most 0.32), ...
     fail slew/func/FF: 25 pins over; worst clone24235/A 0.5076 ns (at most 0.32), ...
   FAIL  slack        77 of 84 items passed, 1407 s
     fail setup/func/SS: -0.040763 ns (at least 0), u_check.u_parser.ip_offset[1]$_DFFE_PP_/QN to u_check.u_parser.ip[64]$_DFFE_PP_/D; 34 of 34634 endpoints miss, by 0.5407 ns in all
     fail hold/func/FF: -0.003061 ns (at least 0), s_axis_tdata[337] to u_ingress.beat_data[337]$_DFF_P_/D; 14 of 34616 endpoints miss, by 0.01295 ns in all
     (the same in shift, capture and mbist; setup in shift is met)
   PASS  clocks       44 of 44 items passed, 2780 s
   PASS  routing      5 of 5 items passed, 3268 s
   figures: ... cell_area_um2=17648 wire_length_um=1.0187e+06 setup_slack_ns=-0.040763 hold_slack_ns=-0.003061 ...
   SIGNOFF FAIL csum (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other passing checks include drc, lvs, grid, macros, placement,
corners, sdc, size, bench, coverage, mutants and goals. ``clocks`` passes,
but sign-off too timed the ten split leaves without their wires (the
parasitics check above), so the pass does not show that the split mends
the clock-pin slew. Setup misses on the ``ip_offset`` net, and hold on
input paths from ``s_axis_tdata``, as the flow-side analysis above
expected; slew misses on the same ``ip_offset`` net (``clone29296`` is its
far load), which the electrical row covers. ``--record`` replaced the
sixth run's figures in ``runs/signoff.csv`` with these (no power figure,
since the power check ended in ERROR).

Own checks
----------

The own checks ran by the commands of ``make own-checks`` on CPUs 10 to 12
beside sign-off:

.. code-block:: text

   scan: 16558 scan flops, chains of 1034 1035 1035 1035 1035 1035 1035 1035 1035 1035 1034 1035 1035 1035 1035 1035
   SCAN SHIFT FAIL: iverilog failed, see build/dft/scan_shift/compile.log
   XCHECK FAIL: iverilog failed, see build/dft/xcheck/compile.log
   func     slow       266.8      390.9    124.1  fail
   func     fast       179.9      281.7    101.8  fail
   CLOCK REPORT FAIL
   cell: final utilization               53.3%  none
   cell: SLVT share                       8.2%  at most 28%
   cell: scan chains              1034 to 1035 flops  within 5%
   CELL REPORT PASS

Icarus stopped on the duplicate names (``'clock_split_0' has already been
declared in this scope``). The clock report reads the final SPEF, which the
split leaves' nets do not match, so its figures for those registers have
no wires. ``make test-netlist`` on this netlist (CPUs 13 and 14) failed
too: the scan shift found no chain description, since the own checks were
writing that file again at the same moment, and both BIST runs stopped in
Icarus on the same names; it was then stopped. The views were not built.


Trial after the run: a round that keeps the untouched wires
------------------------------------------------------------

The second round was run again on this run's first-round database with
a558ad1's scripts and a route that removes no wire itself (a clone of main
with a trial ``eco_reroute``, eight threads): the round found 21 endpoints
below 0 ps of hold (the port paths that the old SDC hid) and 28 below 0 ps
of setup, added 340 cells (316 hold buffers, 14 slew buffers, 10 clones)
and reached +20.8 ps of setup on estimates. The incremental global route
had already dropped the wires of the nets it rerouted, so no other wire was
removed, and the detailed route stopped during pin access with
``[ERROR DRT-1231] Pin u_check.u_parser.data\[59\]$_DFF_P_/SE does not have
access point``, as the closing guidance reports for such ECO routes. A
retry that removes the wires of the nets of the cell named in the error (5
nets) and routes again got past pin access, but the route ended with 1,865
violations, which its later iterations did not reduce, and the flow read
setup -94.96 ps, hold +2.38 ps, TNS -3.03 ns and 38 slew misses after it,
against -89.34 ps and 38 misses after the full reroute of the run itself.
So keeping the untouched wires neither routes clean nor keeps setup here:
the round's repair reaches +20.8 ps on global-route estimates and the
detailed route of the ``ip_offset`` net takes it back either way. That
net's route, not the reroute of the other nets, is what moves; the trial
``eco_reroute`` is not committed.

Next
----

- Give the parser's ``ip_offset`` nets a buffer tree before the ECO
  (their loads lie up to 85 um apart and each ECO round clones on them),
  for example a fanout bound well under the flow's 64 for those drivers.
- Judge the ECO's setup repair on that net with its routed wire, not its
  global-route estimate: a round that kept the untouched wires (trial
  above) ended as far from its estimate as the full reroute did.
- Run ``make signoff`` from a clean checkout that carries a558ad1 (port
  delays from the routed clock) and f9d6e87 (split nets named apart).

The sixth run's layout stays the best one and the one that the views and
integration notes describe.
