Ninth whole run
===============

``make signoff NUM_CORES=8 CPUS=0-11 SIGNOFF_ARGS=--record`` ran in a fresh
clone of 2372e3d with an empty build folder under ``/var/cache``, one
commit from start to end, from 19:07 to 23:43. Over the eighth whole run
(dc78b62) it carries one change, the clock tree's split of tap regions that
a macro divides, with a check in the global route stage that stops on a
detoured clock net. It gives SIGNOFF PASS, and every own check passes, the
clock report included. The figures below are this run's.

Cause and fix carried into this run
-----------------------------------

The eighth run's own clock report failed (257.2 to 367.7 ps, 110.5 ps of
skew at SS) on one tree net below ``clock_tap_2_1``, whose driver and two
loads sat on either side of the SRAM ``u_lanes1.u_ram`` and which the global
route took round the macro's south end (see the eighth run's record). The
tap regions are the 4 x 4 grid of the H-tree, and four of them have a
macro inside their width: ``u_crcres.u_ram`` in regions 1,1 and 1,2,
``u_lanes1.u_ram`` in 2,1 and ``u_lanes0.u_ram`` in 2,2. From 2372e3d
each such region gets two taps, ``clock_tap_C_R_west`` and
``clock_tap_C_R_east``, each at the middle of the free strip on its side,
and every register and clock-gate copy of the region goes to the tap on
its side of the macro's centre line. The tree builder then builds each
side on its own, so that no net below a tap has loads on both sides of a
macro. The H-tree nets that feed the two taps reach them round the macro's
end without a longer path, since the level-two buffers stand outside the
divided regions.

``flow/scripts/clock_detour.tcl``, sourced at the end of the global route
stage, compares each clock net's wire capacitance on the global route with
its placement estimate and stops the stage when any net exceeds twice the
estimate by more than 5 fF. On the eighth run's ``5_1_grt.odb``, routed
again with the stage's layer settings, it fails with one net:

.. code-block:: text

   clock detour: clknet_3_7_0_clock_tap_2_1_out   placement 3.33 fF, global route 23.07 fF
   clock detour: clknet_3_6_0_clock_tap_2_1_out   placement 3.17 fF, global route  8.93 fF
   clock detour: 2619 clock nets, 1 over twice their placement estimate plus 5 fF
   Error: clock detour: 1 clock nets routed far round

Judged at global route
----------------------

The tree and global route stages of 2372e3d were first run on the eighth
run's placement (a trial clone, eight threads), with the global route's
estimated parasitics written to a SPEF in the trial's hook. The own clock
report was then run on each global-route database. The eighth run's
figures in the first column come from a fresh global route of its
``5_1_grt.odb``, which routes the detoured net the same way.

================================== ======================== ========================
Figure                             eighth run (dc78b62)     2372e3d on its placement
================================== ======================== ========================
tap roots                          16                       20
leaf balancing pads                392                      226
split wide leaves                  10                       7
tree stage hold buffers            5,677                    4,482
after the tree's repair            +29.53 / +9.62 ps        +29.14 / +8.59 ps
global route's setup repair        to +33.80 ps             to +20.53 ps
global route's hold repair         +10.0 ps, 1,225 buffers  +10.0 ps, 804 buffers
clock detour check                 1 net over (fails)       0 of 2,410 nets over
clock report, SS                   263.3 to 378.4, 115.0    259.7 to 339.9, 80.2
clock report, FF                   175.0 to 273.5, 98.5     180.1 to 230.2, 50.1
================================== ======================== ========================

The clock report reads the same in capture and mbist as in func; in shift
the SS latest is 322.4 ps. The latest registers of the trial are
``u_ingress.beat_data[*]``, behind the region 2,0 copy of the beat clock
gate, a balancing pad at its input and a leaf pad at their flops (339.8 ps
at SS). On the eighth run the same registers read 349.4 ps on the global
route's estimates and 331.3 ps on the final extracted SPEF, so the global
route's estimates ran 18 ps late for that branch, and the trial's 80.2 ps
of skew at SS is expected to fall below the 80 ps limit once extracted.
That is an expectation, not a measurement: the figure that counts is the
whole run's own clock report on its final layout. The whole run's tree
stage gave the same figures as the trial (4,482 hold buffers, +29.14 ps),
as the stages are repeatable at a fixed thread count.

Stages
------

=============================== =============================================================
Stage                           Result
=============================== =============================================================
synthesis                       111,892 cells; 2 min 5 s
placement                       8 min 3 s global placement
tree                            20 taps (four regions split); 226 leaf pads (eighth: 392);
                                7 leaves split; setup +29.14 ps, hold +8.59 ps after the
                                stage's repair, 4,482 hold buffers (eighth: 5,677); 9 min 15 s
global route                    setup repair to +20.53 ps (1,065 resizes, 1,037 of them
                                threshold swaps, 16 buffers), hold +10.0 ps with 804 buffers
                                (eighth: 1,225), no overflow; ``clock detour: 2410 clock
                                nets, 0 over``; 15 min 48 s
detailed route                  0 violations; 41 min 51 s, 23.5 GB peak
ECO, on the extracted route     setup -17.91 ps, hold -5.75 ps, TNS -0.18 ns, 81 slew misses
                                (eighth: +5.06 ps, -1.60 ps, 0, 80); repair_design 129
                                buffers, 45 resizes; setup repair 619 resizes (610 threshold
                                swaps) to +30.27 ps on estimates; hold repair 3,819 buffers;
                                after the route: setup +8.19 ps, hold -1.75 ps, TNS 0, no slew
                                miss; 47 min
ECO round 1 (hold)              5 endpoints below 10 ps, 5 buffers; after the route: setup
                                +11.27 ps, hold +9.61 ps, TNS 0, no slew miss; 46 min
ECO round 2 (setup, slew)       nothing below 0 ps and no slew miss, so the database passed
                                on without a change; 5 min
threshold swap                  no path below 5 ps: no swap
final                           GDS and final netlist, SPEF; 7 min
=============================== =============================================================

The slack and slew figures of the ECO rows are the flow's own (both corners
in one session), not sign-off's. The global route's smaller setup margin
(+20.53 against +33.80 ps) left the extracted route 23 ps worse than the
eighth run's, and the ECO stage took it back. The round 2 stage passing the
database on saved its route, so the flow ended 3 h 12 min after it started.

Sign-off verdict
----------------

``signoff/pending`` was empty, and sign-off ran from 22:19 to 23:28
(3,856 s for its longest check, routing).

.. code-block:: text

   PASS  slack        84 of 84 items passed, 1775 s
     setup/func/SS: 0.011273 ns, u_check.u_parser.inner_next[17] to u_check.u_parser.final_l4[52]
     hold/func/FF: 0.009612 ns, u_ingress.beat_data[144] to u_check.u_parser.data_4[218]/SI
   PASS  electrical   25 of 25 items passed, 1769 s
     slew/func/SS: 0 pins over; worst _106360_/A 0.3094 ns (at most 0.32)
   PASS  clocks       44 of 44 items passed, 3239 s
     slew/func/TT: 29.505 ps (at most 60); 0 of 16648 pins over
     port_skew/func/SS/clk: 0.035477 ns (at most 0.05); 0 of 1225 port registers over
   PASS  ir           2 of 2 items passed, 1615 s
     drop/VDD: 2.0266 % (at most 2.4), 14.2 mV at clock_macro_u_lanes1_u_ram
     drop/VSS: 1.8917 % (at most 2.4), 13.2 mV at clock_macro_u_lanes0_u_ram
   PASS  power        5 of 5 items passed, 1151 s
     total: 121.1 mW on the run test=workload, mode func, corner TT
   PASS  rtl          7 of 7 items passed, 931 s
     registers: 18224 of 18276 registers' next states proved equal to the RTL
     random: 0 differences from the RTL in 64 random runs of 20000 cycles
   PASS  mutants      2 of 2 items passed, 605 s
     all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
     control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)
   SIGNOFF PASS csum: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed too: lock, design, size, structure, bench,
coverage, placement, equiv, gatesim, crossings, lvs, drc, grid, macros,
corners, exceptions, constrained, sdc, parasitics, routing and goals.
``--record`` wrote these figures to ``runs/signoff.csv``. The IR drop and
power figures rest on the typical-only SRAM views and are estimates. The
mutant survivors of this draw are 3, 9 and 17 (all) and 103 and 108
(control), each settled before (``runs/mutants.rst``).

Own checks, netlist tests and views
-----------------------------------

The own checks ran after sign-off in the same ``make signoff``, which
ended with status 0:

.. code-block:: text

   SCAN SHIFT PASS
   XCHECK PASS 1238 samples
   mode     corner   earliest     latest     skew
   func     slow       258.7      331.5     72.8  ok
   func     fast       175.2      224.1     48.8  ok
   shift    slow       258.7      323.5     64.8  ok
   shift    fast       175.2      221.4     46.2  ok
   (capture and mbist as func)
   CLOCK REPORT PASS
   cell: starting utilization            49.8%  50% +- 1 point
   cell: final utilization               53.2%  none
   cell: SLVT share                       8.3%  at most 28%
   cell: scan chains              1034 to 1035 flops  within 5%
   CELL REPORT PASS

The latest registers are ``u_ingress.beat_data[*]`` behind the beat clock
gate, as on the global route. On the detailed route before any ECO change
(``5_3_fillcell.odb`` with the ECO stage's extracted SPEF) the same report
read 255.9 to 326.2 ps and 70.3 ps of skew at SS, and 173.2 to 219.7 ps at
FF, so the ECO rounds moved it by about 5 ps. ``make test-netlist`` and ``make views-only``
ran on the final netlist during sign-off, with a scan description written
from the same database (CPU 12):

.. code-block:: text

   scan shift: 16 chains of 1034 to 1035 cells and 2 lockup latches, 2078 cycles
   SCAN SHIFT PASS
   MBIST TAP PASS: pass, 2980 cycles
   MBIST TAP PASS: fail reported on u_crcres, 2960 cycles
   views: csum.lef, macro csum 181.44 x 270.00 um, 1346 signal pins, supplies VDD VSS
   views: csum.v, 127837 instances, 1346 ports
   views: func ss setup worst slack 11.27 ps
   views: func ff hold worst slack 9.61 ps
   views: every view in /var/cache/runO-views read back

The views' ``clk`` insertion (``csum_func_ss_clock.txt`` and
``csum_func_ff_clock.txt``) is 250.96 to 322.50 ps at SS with a mean of
281.3 ps, and 177.05 to 226.20 ps at FF with a mean of 199.0 ps. The SDF
scan runs (``make test-netlist-sdf``, one corner each on CPUs 13 and 14,
from 22:21) passed: SS max in 11,417 s with scan out settling 0.455 ns
after the clock edge, FF min in 10,063 s with 0.287 ns
(``runs/test_netlist.rst``).

Release run
-----------

``signoff run signoff/csum.toml --release --out build/signoff-release``
ran on the same build in the same clone of 2372e3d, with the run's
``runs/signoff.csv``, from 23:30 to 00:48 (CPUs 0 to 11, beside the own
checks for its first quarter hour, so its checks took longer than in the
run itself):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
     listed: 0 figures are not in runs/signoff.csv (--record writes them)
     setup_slack_ns: 0.011273, recorded as 0.011273 (within 0.02)
     hold_slack_ns: 0.009612, recorded as 0.009612 (within 0.02)
   SIGNOFF PASS csum: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is this run: commit 2372e3d, RTL freeze 8ba49b7.

Hold buffers by stage
---------------------

Release 1.0's final netlist holds 10,559 hold buffers (cells named
``hold*``, all ``BUFx2_ASAP7_75t_L``), 769.75 um2 in all, 4.4% of the cell
area of 17,602.3 um2. ``tools/hold_by_stage.tcl`` gives each to the first
stage database that holds it. The databases are those of this session's
rebuild of 2372e3d's flow (2026-12-27, eight threads, CPUs 0 to 7), whose
stages repeat the ninth run's: 804 global-route and 3,819 ECO hold buffers,
5 in the first ECO round, setup +11.27 ps and hold +9.61 ps after it.

============================== ======== ========== =====================================
Stage                          Buffers  Area (um2) Repair that inserted them
============================== ======== ========== =====================================
placement                      0        0          none
tree (``4_cts``)               5,931    432.37     the tree stage's hold repair, which
                                                   reports 4,482 insertions (RSZ-0032)
global route (``5_1_grt``)     804      58.61      repair on the global route
ECO (``5_4_eco``)              3,819    278.41     repair on the extracted route, 15 ps
                                                   margin
ECO round 1                    5        0.36       hold below 10 ps on the routed ECO
ECO round 2                    0        0          database passed on
threshold swap                 0        0          none
total                          10,559   769.75
============================== ======== ========== =====================================

The tree stage's repair names 4,482 insertions while 5,931 ``hold*`` cells
first appear in its database; where the other 1,449 come from inside that
stage is not traced.
