Sixth whole run
===============

``make signoff NUM_CORES=8 CPUS=0-9 SIGNOFF_ARGS=--record`` ran in a fresh
clone of 8ba49b7 with an empty build folder under ``/var/cache`` from 23:04.
Over the fifth whole run (afe3686) it carries the second RTL freeze
(8ba49b7: the skid gate's enable no longer depends on ``m_axis_tready``) and
the ECO's two repair rounds on the routed parasitics (``make eco-hold``,
fa1d4db and 0447d6a). The flow files of those commits were written while the
run went on, so the clone was moved on at two stage boundaries: to 5289f08
when placement had ended and to fa1d4db when the tree stage had ended, by
stopping ``make`` and starting it again (the Makefile gained the
``eco-hold`` stage), and to 0447d6a, whose Makefile equals fa1d4db's, while
the first repair round ran. The stage hashes kept every stage that had
ended, since the inputs of synthesis, floorplan, placement and tree are the
same in all four commits. The first round ran with fa1d4db's script, whose
first-round steps equal 0447d6a's. The figures below are that run's, and
``runs/signoff.csv`` holds its recorded row.

Causes and fixes carried into this run
--------------------------------------

Setup. The fifth run's one setup miss ran from ``m_axis_tready`` through
``skid_load = take & ~output_open`` to the enables of the skid buffer's
clock-gate copies, which the tree builder places at six taps over the die.
A gate's clock arrives ahead of its registers' (1,225 ps against the mean
arrival of 351 ps plus the period), so with 500 ps of input delay the path
had about 280 ps for a buffer chain and 100 um of wire. 8ba49b7 loads the
skid register on ``take & m_axis_tvalid`` instead, a superset of the loads
needed (the skid data is read only while ``skid_valid`` is set, and that
flop is still set on ``take & ~output_open``), so the skid gate's enable
comes from flops alone. ``m_axis_tready`` still reaches the output gate's
enable, which had +48 ps and more at SS on every copy in the fifth run (flow
STA on its final database and SPEF, counted from the mean arrival). The
design checks (lock, design, bench, coverage, mutants) pass on 8ba49b7
(``make design``), with the same six mutant survivors as before, so it is
the second RTL freeze. *Qomolangma-CSUM design plan* (*Timing budget*) now
names ``m_axis_tready`` as the one input that reaches logic before a flop.

Hold. On the fifth run's databases (flow STA at FF with the SPEF of each),
the worst path, ``u_ingress.beat_data[157]`` QN to
``u_check.u_parser.data[662]`` SI, had +20.45 ps before the ECO and -7.25 ps
after it:

=============================== ================ ================
Item at FF                      before the ECO   after the ECO
=============================== ================ ================
launch clock arrival            215.08 ps        213.20 ps
capture clock arrival           261.55 ps        262.03 ps
QN net load                     23.87 fF         5.73 fF
QN slew                         129.7 ps         35.8 ps
clock to QN                     58.71 ps         41.57 ps
SI hold time                    -0.78 ps         +5.67 ps
slack                           +20.45 ps        -7.25 ps
=============================== ================ ================

The clock arrivals moved by about 2 ps. The ECO's repair split the flop's QN
net, and the faster edge took 17 ps off the launch and added 6.5 ps to the
hold time. The ECO repairs hold ahead of its route, while the nets that its
setup and slew repair changed carry global-route estimates, so no margin
there covers a move that depends on what the setup repair does to a net.
``make eco-hold`` therefore repairs once more on the extracted parasitics
of the ECO's route and routes again: round 1 (``eco-hold1``) repairs hold
at 10 ps margin, round 2 (``eco-hold2``, a session of its own) repairs setup
at 20 ps margin and hold again when round 1's route leaves a miss, and
otherwise passes the database on. A trial of both rounds on the fifth run's
ECO database, with the routes left out, found 10 endpoints below 10 ps and
inserted 13 buffers in round 1; a second incremental global route in the
same session stopped with GRT-0116, hence the second session.

Setup after the ECO's route. On this run the ECO's setup repair reached
+20 ps on global-route estimates, and its route left -70.6 ps (TNS
-1.38 ns) on ``u_check.u_parser.ip_offset[1]`` to ``ip[64]``: a BUFx10 at
y = 140.7 um drives 32 loads between y = 55 and 120 um (net16442, 64 fF),
and the farthest, a clone at y = 56.4 um, sees 260 ps of wire. The
threshold swap cannot take that back, so 0447d6a gave round 2 its setup
repair before that round ran.

Stages
------

=============================== =============================================================
Stage                           Result
=============================== =============================================================
synthesis                       111,892 cells; 2 min 9 s
placement                       8 min global placement
tree                            setup -0.31 ps, hold +9.62 ps after the stage's repair,
                                5,602 hold buffers; 7 min 49 s
global route                    setup +0.20 ps, hold +10.0 ps with 919 buffers, no
                                overflow; 14 min 4 s
detailed route                  0 violations; 40 min 18 s, 23.4 GB peak
ECO, on the extracted route     setup -51.74 ps, hold +0.61 ps, TNS -3.18 ns, 47 slew
                                misses; 5 port buffers; repair_design 126 buffers, 37
                                resizes; setup repair 1,864 resizes (1,757 threshold swaps),
                                16 clones, to +20 ps on estimates; hold repair at 15 ps
                                margin 3,628 buffers; 14,779 nets changed; after the route:
                                setup -70.64 ps, hold -10.05 ps, TNS -1.38 ns, 20 slew misses
ECO round 1 (hold)              4 endpoints below 10 ps, 7 buffers; after the route: setup
                                -63.19 ps, hold +10.72 ps, TNS -1.10 ns, 19 slew misses
ECO round 2 (setup and hold)    38 endpoints below 0 ps of setup, none of hold; setup repair
                                9 resizes, 4 pin swaps, 1 clone, to +20.7 ps on estimates;
                                after the route: setup -2.19 ps, hold +11.09 ps, TNS
                                -2.6 ps, 17 slew misses (flow count)
threshold swap                  50 cells to SLVT in two rounds: setup +6.77 ps, hold
                                +11.09 ps, TNS 0
=============================== =============================================================

Sign-off verdict
----------------

Sign-off ran from 03:00 to 04:03 (3,676 s for its longest check).

.. code-block:: text

   FAIL  electrical   13 of 25 items passed, 1566 s
     fail slew/func/SS: 17 pins over; worst clone25188/A 0.3798 ns (at most 0.32), clone25191/A 0.3797 ns (at most 0.32)
     fail slew/func/TT: 17 pins over; worst clone25188/A 0.3841 ns (at most 0.32), ...
     fail slew/func/FF: 17 pins over; worst clone25188/A 0.4017 ns (at most 0.32), ...
     (the same in shift, capture and mbist)
   FAIL  slack        84 of 85 items passed, 1570 s
     fail pending/*: nothing fails under the pending row csum:slack: remove the row
   FAIL  clocks       40 of 44 items passed, 3039 s
     fail slew/func/TT: 102.59 ps (at most 60), u_ingress.beat_data[242]$_DFF_P_/CLK; 5 of 16648 pins over
     (the same in shift, capture and mbist)
   PASS  routing      5 of 5 items passed, 3676 s
   figures: ... cell_area_um2=17606 wire_length_um=1.0175e+06 power_mw=121.76 period_ns=1
     setup_slack_ns=0.00677 hold_slack_ns=0.002884 ...
   SIGNOFF FAIL csum (not signed off): 25 passed; failed: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold are met in every mode at every corner: setup +6.77 ps at SS
and hold +2.88 ps at FF. ``slack`` fails only because its pending row no
longer covers a miss, so the row is taken out. The other 25 checks pass,
among them rtl (52 of 56,450 compare points on random cycles), drc, lvs,
routing, crossings, ir (2.00% on VDD, 2.04% on VSS, estimate), power
(121.8 mW at TT, estimate) and corners.

Two new misses fail the run, each on one net:

- ``electrical``: 17 input pins of net16442, the net of ``place16443`` (a
  BUFx10 at y = 140.7 um with 32 loads between y = 55 and 120 um, 16 of them
  clones from the ECO's setup repair), see *Setup after the ECO's route*
  above. The slew stood at 350 to 380 ps at SS after the ECO's route and
  after both rounds (20, 19 and 17 flow misses); the second round repaired
  setup but not slew, and the threshold swap cannot mend a wire. 052eec9
  makes the second round run ``repair_design`` (20% slew margin) when slew
  or capacitance misses remain; on a copy of this run's round-2 database,
  with the route left out, it put 13 buffers on 19 nets and left no slew
  miss by the flow's count. It has not run in a whole run yet.
- ``clocks``: clock-pin slew at TT on 5 of the 12 loads of
  ``clknet_2_0__leaf_u_ingress.beat_clk_2_2``, a leaf net of the beat
  gate's tree (a BUFx8 at x = 87.8 um with loads at x = 74 to 79 um and 101
  to 105 um, 24.4 fF of wire). Flow STA at TT on that net after the
  detailed route and after each later route: 99.3 ps (route), 103.6 ps
  (ECO), 100.3 ps (round 1) and 102.6 ps (round 2), so the first route
  already gave it, and the ECO's routes did not. Its cause lies in the tree
  stage's leaf and the route of its east branch; no fix is in the flow yet.

An accident during the run: ``make own-checks`` and ``make test-netlist``
were started at 03:00 with ``CPUS=10-12`` and ``13-14`` in the run's
folder. Since a stage's hash covers its command line, the synthesis stage
counted as changed, deleted ``1_synth.odb`` and its stamp and started
Yosys; it was stopped within a minute. ``1_2_yosys.v``, which sign-off
reads, was not touched (written at 23:06). ``1_synth.odb`` was made again
from it by the flow's ``do-1_synth`` step alone, and the floorplan stage's
hash over it equals its stored stamp, so the file is byte for byte the one
of the run; the synthesis stamp was then written with the run's command
line. The first repair round's stamp was written again with 0447d6a's
script, whose first-round steps are those of fa1d4db's. Every stage's hash
then equalled its stamp, so the run's own ``make own-checks`` after
sign-off rebuilt nothing. The own checks, views and tests below ran by
their commands with ``F`` named in full, which starts no stage.

Own checks
----------

The project's own checks ran on the final layout beside sign-off, by the
commands of ``make own-checks`` on CPUs 10 to 12 (the run's own ``make``
repeats them after sign-off).

.. code-block:: text

   scan: 16558 scan flops, chains of 1034 1035 1035 1035 1035 1035 1035 1035 1035 1035 1034 1035 1035 1035 1035 1035
   SCAN SHIFT PASS
   XCHECK PASS 1238 samples
   mode     corner   earliest     latest     skew
   func     slow       253.2      322.1     69.0  ok
   func     fast       168.5      222.5     54.0  ok
   CLOCK REPORT PASS
   cell: starting utilization            49.8%  50% +- 1 point
   cell: final utilization               53.2%  none
   cell: logic cells                    127671
   cell: SLVT share                       8.0%  at most 28%
   cell: scan chains              1034 to 1035 flops  within 5%
   CELL REPORT PASS

The clock report reads the same in every mode. The latest register now
arrives at 322.1 ps at SS, within the specification's 350 ps, against
365.7 ps on the fifth run. The tree scripts are unchanged; the builder
reported the latest arrival at 292.6 ps after the root rounds, against
329.0 ps on the fifth run, with 43 gate copies against 44 and the smallest
tap driving 30 sinks against 220. The new placement after the egress change
gave the tree that shape; no tree setting was changed for it.

Hand-off views and production test
----------------------------------

``make views-only CPUS=13-14 NUM_CORES=2`` built every view from this run's
final database and read each one back (``views: every view in
build/flow/views read back``, exit 0): 127,679 instances and 1,346 ports,
the func mode at SS with setup +6.77 ps and hold +7.68 ps and at FF with
setup +200.49 ps and hold +2.78 ps on its own SDC and SPEF. The SS timing
model puts the mean ``clk`` arrival at the registers at 275.3 ps and the FF
model at 194.7 ps.

``make test-netlist`` on this run's ``6_final.v`` (CPUs 13 and 14):

=============================== ============================================ ==================
Run                             Result                                       Figure
=============================== ============================================ ==================
scan shift, zero delay          SCAN SHIFT PASS, 16 chains of 1,034 to       2,078 shift cycles,
                                1,035 cells and 2 lockup latches             simulation 463 s
BIST pass run, ``--extended``   MBIST TAP PASS: IDCODE 0x1C5D0001, abort,    ``mbist_cycles`` 2,980
                                clean run, fail bits 00000000
BIST fault run, ``u_crcres``    MBIST TAP PASS: fail reported on             ``mbist_cycles`` 2,960
                                ``u_crcres``
=============================== ============================================ ==================

The scan shift with SDF delays at SS and FF was started on this netlist
(``make test-netlist-sdf``, one CPU each) after sign-off's start; see
*Scan and BIST on the final netlist* for its state.

Next
----

- Run ``make signoff`` once from a clean checkout of one commit that holds
  052eec9 (the second round's slew repair), so that one commit carries the
  whole run.
- Mend the beat gate's leaf net ``clknet_2_0__leaf_u_ingress.beat_clk_2_2``
  in the tree stage. Its loads span 31 x 24 um around a BUFx8, and the final
  DEF gives it 123.5 um of wire (M2 14.5, M3 47.9, M4 34.6, M5 26.5 um),
  about twice the span, most of it on the resistive lower layers, which gives
  100 ps of slew at TT on its east loads. The platform's clock layer range
  (M4 to M7) does not reach it: the global router applies that range only
  to clock nets without a register load, and its guides in ``5_1_grt.odb``
  lie on M1 to M5 (13, 22, 19, 9 and 2 guides). So the leaf itself must be
  smaller. The builder's ``-sink_clustering_max_diameter`` is not the way:
  a trial of the tree stage on this run's placement with a 20 um bound
  (the rest of ``clock_tree.tcl`` unchanged, stopped in the stage's repair)
  gave 618 leaf nets against 1,698, and 36 with a pin box over 40 um of half
  perimeter against 10 (``4_1_tree.odb`` of each). A pass after the builder
  that splits a leaf whose box exceeds a bound is the next candidate, to be
  judged at global route. net16442 has 177 um of wire (M2 24.9, M3
  53.6, M4 28.4, M5 59.7, M6 6.1, M7 4.4 um).

The routed layout is ``sixth_pass_route.png`` (the flow's final report
picture, scaled down).
