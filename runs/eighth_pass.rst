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
                                repair_design (20% slew margin) 7 buffers on 35 nets; route
                                in progress at 16:00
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
