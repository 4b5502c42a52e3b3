Eighth whole run
================

``make signoff NUM_CORES=8 CPUS=0-9 SIGNOFF_ARGS=--record`` ran in a fresh
clone of dc78b62 with an empty build folder under ``/var/cache`` from 12:35,
one commit from start to end. Over the seventh whole run (20377b4) it
carries the port delays taken from the routed clock in the ECO stages
(a558ad1), the split clock leaves' nets named apart from their cells
(f9d6e87), and a setup margin of 40 ps in the repairs after the tree and
after the global route (dc78b62). The figures below are this run's.

Cause and fix carried into this run
-----------------------------------

Setup after the detailed route. On the seventh run the global route's
repair met setup at +0.069 ps on its estimates, and the ECO stage, which
first reads the extracted parasitics of the detailed route, found -48.44 ps.
Flow STA of that run's ``5_3_fillcell.odb`` with the extracted SPEF at SS
(before any ECO change) put the worst endpoints on several units, not on
one net:

.. code-block:: text

   u_check.u_crc.lane32c_s1[31]$_DFF_P_/D       -48.44 (VIOLATED)
   u_check.u_parser.role_lead[70]$_DFF_P_/D     -44.49 (VIOLATED)
   u_check.u_crc.lane32_s1[4]$_DFF_P_/D         -43.79 (VIOLATED)
   u_check.u_parser.tunnel[73]$_DFFE_PP_/D      -43.13 (VIOLATED)
   u_check.u_parser.tunnel[76]$_DFFE_PP_/D      -43.10 (VIOLATED)

The ``ip_offset[1]`` path read -34.2 ps there. Its first buffer level,
``place16443`` (BUFx10) driving 24 loads from y = 140.8 um down to
y = 55.8 um, had 25.5 fF of wire on the global route's estimate and 31.1 fF
extracted, and the path through it 136.6 ps and 147.2 ps for that stage, so
the estimate was close for this net; the loss is spread over the design,
as on the first pass (+0.2 ps at global route, -49.8 ps routed). The
stages before the detailed route repaired setup to 0 ps
(``SETUP_SLACK_MARGIN`` unset), so the route's spread came straight off
the final figure, and the ECO rounds had to take back 45 to 50 ps. From
dc78b62 the repair after the tree and the one after the global route keep
40 ps in hand (``SETUP_SLACK_MARGIN = 40`` in ``flow/cts.mk``, now an input
of the grt stage), the margin that the ECO's own setup repair already used.

Stages
------

=============================== =============================================================
Stage                           Result
=============================== =============================================================
synthesis                       111,892 cells; 2 min 40 s
placement                       9 min 9 s global placement
tree                            10 leaves split (nets ``clock_split_0_out`` to
                                ``clock_split_9_out``); setup +29.53 ps, hold +9.62 ps after
                                the stage's repair (seventh run: -0.31, +9.62), 5,677 hold
                                buffers; 10 min 26 s
global route                    setup repair from -81.38 to +33.80 ps (1,036 resizes, 1,008
                                of them threshold swaps, 22 buffers), hold +10.0 ps with
                                1,225 buffers, no overflow; 19 min 54 s
detailed route                  0 violations after five iterations; 43 min 14 s, 23.4 GB peak
ECO, on the extracted route     setup +5.06 ps, hold -1.60 ps, TNS 0, 80 slew misses (seventh
                                run: -48.44 ps, -5.24 ps, -2.21 ns, 79); repair_design 135
                                buffers, 46 resizes; setup repair 447 resizes (436 threshold
                                swaps), no clone, to +31.4 ps on estimates; hold repair at
                                15 ps margin 3,847 buffers; 12,989 nets changed; after the
                                route: setup +19.10 ps, hold -7.79 ps, TNS 0, 3 slew misses
                                (seventh run: -46.36 ps, -10.86 ps, -0.53 ns, 6); 55 min
ECO round 1 (hold)              6 endpoints below 10 ps, 8 buffers; after the route: setup
                                +22.64 ps, hold +10.96 ps, TNS 0, 3 slew misses; 50 min
ECO round 2 (setup, slew)       no endpoint below 0 ps of setup or hold, 3 slew misses;
                                repair_design (20% slew margin) 7 buffers on 35 nets; after
                                the route (0 violations): setup +23.07 ps, hold +10.97 ps,
                                TNS 0, no slew or capacitance miss; 47 min
threshold swap                  no path below 5 ps: no swap; setup +23.17 ps, hold
                                +10.97 ps
final                           GDS and final netlist, SPEF; 7 min
=============================== =============================================================

The slack and slew figures of the ECO rows are the flow's own (both corners
in one session, the flow's SDC after the routed SPEF), not sign-off's.
Timing of the ECO stage's and the first round's databases the way sign-off
times it (OpenSTA with one corner's libraries, the stage's SPEF,
``flow/sdc/func.sdc`` with the tree built) read setup +20.65 ps at SS and
hold -7.79 ps at FF (the same scan path as the flow) after the ECO, and
setup +22.06 ps at SS after the first round, with no slew violator at SS.
The port paths from ``s_axis_tdata`` no longer lead the hold list at FF
(a558ad1).

Sign-off verdict
----------------

Before sign-off started, the three rows of the clone's ``signoff/pending``
(``electrical``, ``clocks`` and ``slack``, from the sixth and seventh runs)
were taken out on flow evidence from the second round's database: setup
+23.04 ps at SS and hold +10.97 ps at FF in func and shift by sign-off-style
timing, no slew miss in the flow's count, and a worst register clock-pin
slew of 36.3 ps at TT (the split leaves now with their wires). No stage
reads that file. Sign-off ran from 16:48 to 17:57 (3,997 s for its longest
check, routing).

.. code-block:: text

   PASS  slack        84 of 84 items passed, 1865 s
   PASS  electrical   25 of 25 items passed, 1857 s
   PASS  parasitics   3 of 3 items passed, 1856 s
   PASS  clocks       44 of 44 items passed, 3350 s
     slew/func/TT: 33.821 ps (at most 60), u_egress.m_axis_tdata[57]$_DFF_P_/CLK; 0 of 16648 pins over
     port_skew/func/SS/clk: 0.038788 ns (at most 0.05); 0 of 1225 port registers over
   PASS  ir           2 of 2 items passed, 1769 s
     drop/VDD: 2.0081 % (at most 2.4), 14.1 mV at clock_macro_u_lanes1_u_ram
     drop/VSS: 2.0697 % (at most 2.4), 14.5 mV at clkbuf_0_clock_tap_2_1_out
   PASS  power        5 of 5 items passed, 808 s
     total: 122.1 mW on the run test=workload, mode func, corner TT
   figures: ... synth_cells=1.1188e+05 cell_area_um2=17656 wire_length_um=1.0185e+06 power_mw=122.08 period_ns=1 setup_slack_ns=0.02304 hold_slack_ns=0.010973 ...
   SIGNOFF PASS csum: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed too: lock, design, size, structure, bench,
coverage, placement, equiv, gatesim, crossings, lvs, rtl, drc, mutants
(the same six survivors as before), grid, macros, corners, exceptions,
constrained, sdc, routing and goals. ``--record`` wrote these figures to
``runs/signoff.csv``. The IR drop and power figures rest on the
typical-only SRAM views and are estimates.

Own checks, netlist tests and views
-----------------------------------

The own checks ran after sign-off in the same ``make signoff``. The clock
report and the cell report were also run by hand on the final database
beside them (CPUs 10 to 13), and ``make test-netlist`` and ``make
views-only`` ran on the final netlist with a scan description written from
the same database, during sign-off:

.. code-block:: text

   SCAN SHIFT PASS
   XCHECK PASS 1238 samples

   mode     corner   earliest     latest     skew
   func     slow       257.2      367.7    110.5  fail
   func     fast       174.9      261.8     86.8  fail
   (the same in shift, capture and mbist)
   CLOCK REPORT FAIL
   cell: starting utilization            49.8%  50% +- 1 point
   cell: final utilization               53.3%  none
   cell: SLVT share                       8.4%  at most 28%
   cell: scan chains              1034 to 1035 flops  within 5%
   CELL REPORT PASS
   scan shift: 16 chains of 1034 to 1035 cells and 2 lockup latches, 2078 cycles
   SCAN SHIFT PASS
   MBIST TAP PASS: pass, 2980 cycles
   MBIST TAP PASS: fail reported on u_crcres, 2960 cycles
   views: func ss setup worst slack 23.17 ps
   views: func ff hold worst slack 10.97 ps
   views: every view in /var/cache/runM-views read back

The own checks in the run gave the same clock and cell figures, and ``make
signoff`` ended with status 2 (``make: *** [Makefile:122: signoff] Error
1``) on the clock report at 18:10.

The SDF scan runs (``make test-netlist-sdf``, about three hours a corner)
were not run on this netlist.

Clock insertion and skew
------------------------

The own clock report misses the specification's 350 ps of insertion and
80 ps of skew at SS (and 80 ps of skew at FF), where the sixth run, built on
the same placement and the same tree builder's output, read 253.2 to 322.1 ps and 69.0 ps.
The report gives the same figures on the detailed route before any ECO
change (256.4 to 367.4 ps), after the ECO (256.8 to 368.4 ps) and after the
second round (257.2 to 367.7 ps), so the ECO rounds did not cause it. The
latest registers (``u_check.u_parser.data[561]`` and others behind
``clock_tap_2_1``) are clocked through ``clkbuf_3_7_0_clock_tap_2_1_out``
(BUFx12f at x = 101.2, y = 125.6 um), whose net has two loads 4 and 14 um
away, yet 24.8 fF of wire on this run's final SPEF against 5.0 fF on the
sixth run's. The global route's guide of that net runs west and south on M4
and M5 from (88, 123) to (70, 109) um before it comes back, and the
detailed route followed it; the BUFx8 after it takes 79.6 ps at SS. The
two runs differ before the global route in the split of ten wide leaves
(20377b4; the detoured net is not one of them) and in what the repairs after the
tree changed (this run's 40 ps margin), and which of those changes led the
global router round this net was not traced. The buffer and its two loads sit on
either side of the SRAM ``u_lanes1.u_ram`` (x = 90.7 to 99.1 um, y = 100.3 to
133.9 um): the driver at x = 101.2 um to its east, ``clkbuf_4_14__f`` at
x = 87.9 um to its west, and the leaves under that load on both sides again
(x = 86 and 102 um). The detour runs round the macro's south end at
y = 100 um instead of over it. The global route's congestion report of its
fifth iteration (``congestion-5.rpt``) lists horizontal overflow in GCells
over that macro (x = 91 to 98 um, y = 107 to 131 um, capacity 6, usage 7),
from parser data and lane write data crossing it, one of them the tree
net below this one (``clknet_4_14__leaf_clock_tap_2_1_out``). A fresh global route of this run's
``5_1_grt.odb`` (four threads, platform layer settings) routed the same net
with 180 um of guide for 23 um of pin box when clocks may use M2 to M7, and
put the latest register at 378 to 399 ps on global-route estimates with
either layer range, so the clock-layer range alone does not mend it. The
tree builder clusters sinks across the macro, and the global router then
takes whichever way round is free. No check of the flow catches a clock
net routed far beyond its pin box. That check, and a tree that keeps each
tree net on one side of a macro (or that routes such a net over the macro on M6
and M7), are the next fix, to be judged at global route by the clock report
on the global route's estimates.

Trial beside the run: a one-hot word pick for the inner L3 step
---------------------------------------------------------------

The inner L3 step reads five header words at one word number,
``ip_offset[6:1]``, through 64:1 multiplexers. On the seventh run's
placement, bit 1 of that offset fed 1,391 multiplexer inputs through three
buffer levels (238 ps from the flop's clock pin to the third level at SS on
placement estimates), which is the net of the sixth and seventh runs' slew
misses. A trial RTL (not committed) registered the word number one-hot at
stage 3 beside the offset, so that each of 44 pick flops drives the 80 AND
inputs of its own five words, and read the words by an AND-OR
(``picked_word`` on ``word_pick``). An SBY proof showed it equal to the
binary select for every window and word number at the five shifts read (a
copy with one shift wrong fails), the sign-off bench, coverage and mutants
checks passed on it (mutants: survivors 3, 17, 103 and 108; the draw moved
by one mutant into the new AND-OR), and the mutant proofs passed once the
mutant 103 wrapper also asserted the new register pair equal.

Its flow (a clean clone, synthesis to global route at two threads, CPUs 13
and 14) was judged against this run at the same stages:

=================================== ====================== ======================
Figure                              this run (dc78b62)     word pick trial
=================================== ====================== ======================
synthesized cells                   111,892                111,429
placement, worst ``ip[*]`` endpoint +11.6 ps               +101.7 ps
placement, worst setup (ideal)      -33.06 ps              -65.23 ps
placement, TNS                      -0.06 ns               -2.59 ns
after the tree's repair             +29.53 / +9.62 ps      +28.67 / +8.63 ps
global route's setup repair         -81.38 to +33.80 ps    -97.67 to +16.92 ps
global route's hold repair          +10.0 ps, 1,225        -19.9 ps at its 1% cap
worst ``ip[*]`` endpoint, GRT STA   +28.37 ps              +27.42 ps
worst setup, GRT STA                -14.49 ps (CRC lanes)  -30.30 ps (tunnel)
=================================== ====================== ======================

The placement figures are OpenSTA at SS on placement estimates with ideal
clocks; the last two rows are a fresh global route of each stage database
(four threads, ``estimate_parasitics -global_routing``), which reads lower
than the stage's own incremental route. The pick removes the select tree,
and the inner L3 paths gain 90 ps at placement, but once the tree and the
global route have repaired both designs those paths read the same, and the
trial's synthesis came out worse elsewhere (the outer tunnel step and the
L4 steps, which the change does not touch), so the trial is not better at
global route and is not committed. The patch and its proof are kept out of
the repository.
