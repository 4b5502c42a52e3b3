Fifth whole run
===============

``make signoff NUM_CORES=8 CPUS=0-9 SIGNOFF_ARGS=--record`` ran in a fresh
clone of afe3686 with an empty build folder under ``/var/cache`` from 17:05.
Over the fourth whole run (036da4b) it carries the ECO's hold repair cap of
8% (1ce489d). Up to the ECO the stages are those of the fourth run, figure
for figure, since their inputs did not change. After the threshold swap the
clone was moved on to a trial touch stage (f8c6102, 16cb926, below), and
when that failed, to 151ae6a, whose flow equals afe3686's, so the threshold
swap, the final stage and sign-off ran on the flow of main. The stage
hashes kept every earlier stage. The figures below are that run's, and
``runs/signoff.csv`` holds its recorded row.

Stages
------

=============================== =============================================================
Stage                           Result
=============================== =============================================================
synthesis to detailed route     as the fourth run (112,396 cells; global route setup
                                +0.03 ps, hold +10.0 ps, no overflow; detailed route
                                0 violations, 35 min 38 s, 22.9 GB peak)
ECO, on the extracted route     setup -46.81 ps, hold -3.51 ps, 67 slew misses; 3 port
                                buffers; repair_design 182 buffers, 36 resizes; setup
                                repair 1,828 resizes (1,713 threshold swaps); hold repair
                                at 15 ps margin ended with 4,317 buffers inside its 8% cap;
                                17,655 nets changed; after the route along the new guides:
                                setup -21.85 ps, hold -7.25 ps, TNS -49 ps, 4 slew misses;
                                route 35 min 42 s, 26.4 GB peak
threshold swap                  48 cells to SLVT: setup -13.81 ps, hold -7.25 ps, TNS
                                -14 ps, 0 slew misses
=============================== =============================================================

Sign-off verdict
----------------

Sign-off ran from 21:12 to 22:17 and the project's own checks after it.

.. code-block:: text

   OPEN  slack        77 of 84 items passed, 1351 s
     fail setup/func/SS: -0.010335 ns (at least 0), m_axis_tready to
       u_egress.u_skid_gate.u_icg_3_0_1/ENA; 1 of 34633 endpoints miss
     fail hold/func/FF: -0.007254 ns (at least 0), u_ingress.beat_data[157]$_DFF_P_/QN
       to u_check.u_parser.data[662]$_DFF_P_/SI; 3 of 34617 endpoints miss
   PASS  clocks       44 of 44 items passed, 2714 s
   PASS  routing      5 of 5 items passed, 3284 s
   SIGNOFF OPEN csum (not signed off): 27 passed; open: slack; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

Every check but ``slack`` passes, ``clocks`` and ``electrical`` included, and
``slack`` stays open only under its pending row. The same setup miss shows
in capture and mbist, and the same hold misses (-7.3, -3.3 and -1.5 ps) in
every mode. Shift-mode setup is met.

============================== ========================= =========================
Figure                         Fourth run (036da4b)      This run
============================== ========================= =========================
setup, SS, func                -13.1 ps, 1 endpoint      -10.3 ps, 1 endpoint
hold, FF, every mode           -6.92 ps, 3 endpoints     -7.25 ps, 3 endpoints
IR drop VDD / VSS (estimate)   1.93% / 1.99%             1.93% / 1.99%
power at TT (estimate)         121.3 mW                  121.4 mW
cell area                      17,673.6 um2              17,702.8 um2
wire length                    1.018 m                   1.018 m
============================== ========================= =========================

The ECO's wider cap let its hold repair end, but the route then moved the
same three scan paths below zero again, by 0.3 ps more than on the fourth
run. That is the third ECO attempt at this miss.

Trial of a touch stage
----------------------

The ECO's full route moves hold by more than 20 ps and setup by more than
60 ps, and the ECO can only repair ahead of it. A touch stage after the
threshold swap (``flow/scripts/touch.tcl`` at 16cb926) repaired the few
endpoints that were left, on the routed parasitics with small margins (setup 10 ps, hold 4 ps), legalised only the
new and resized cells, and routed only the nets whose pins changed or moved,
so that every other wire, the clock tree's too, stayed where it was.

It was tried first on a copy of the fourth run's database and then on this
run's.

=================================== ========================================================
Step                                Result on this run's database
=================================== ========================================================
before                              setup -13.81 ps (2 endpoints), hold -7.25 ps
                                    (3 endpoints); 10 hold endpoints below 10 ps, 330
                                    below 15 ps
repair                              3 resizes (one size up, the driver of the skid gates'
                                    enable net, and two threshold swaps), 5 hold buffers;
                                    14 nets changed
route, attempt 1                    stopped with DRT-1231 on ``u_check.u_parser.tail[435]``
                                    pin SE, a scan enable net that kept its wires, far from
                                    any change
route, attempt 2, that net unrouted completed with 109 violations after 64 passes (63
                                    shorts, 18 cut spacing, 18 end-of-line keep-out, 7
                                    metal spacing)
rounds 2 and 3                      the 50 signal nets named in the violations unrouted:
                                    109 violations again after round 2; stopped in round 3
timing after round 1                setup +8.71 ps, hold +4.65 ps, no slew miss (flow STA
                                    on the extracted layout, with the violations in it)
=================================== ========================================================

On the fourth run's database the same stage stopped twice with DRT-1231 on
``u_check.u_parser.tail[753]`` pin SE, also untouched and far from every
change, which the first version of the script could not name.

Most of the violations lie on the skid gates' enable net (``net25424``, 44
of them) and on ``u_egress.skid_load`` (26): the router ran the resized
buffer's output up to M7 at x = 138.4 um, where it shorts the VDD straps'
via stacks every 4 um, and it left the same 109 violations whatever nets
around them were unrouted. The repair itself works: with the changed nets
routed, timing met in every mode at both corners by the flow's count. A
touch stage therefore needs either guides that keep a changed net off the
strap layers, or a setup fix that does not lengthen a net across the die.
The stage was taken out of the flow again (1ce9044), and the script stays in
the history at 16cb926.

The setup miss has a cause in the RTL. *Qomolangma-CSUM design plan*
(*Timing budget*) says that every input lands in a flop, so that the port
budgets are met by placement, but ``m_axis_tready`` reaches the enables of
the egress clock gates through logic (``skid_load`` in ``csum_egress``), and
the skid gate has copies at six taps spread over the die. With 500 ps of
input delay and the gate's clock 129 ps ahead of the registers' mean, the
path has about 280 ps for 100 um of wire. Registering ``m_axis_tready``
ahead of the skid buffer removes the path, at the price of a second skid
entry and a new RTL freeze.

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS
   XCHECK PASS 1238 samples
   mode     corner   earliest     latest     skew
   func     slow       290.9      365.7     74.8  fail
   func     fast       194.8      251.9     57.1  ok
   CLOCK REPORT FAIL
   cell: final utilization               53.4%  none
   cell: SLVT share                       8.2%  at most 28%
   cell: scan chains              1034 to 1035 flops  within 5%
   CELL REPORT PASS

The clock report reads the same in every mode: the latest register is
15.7 ps over the specification's 350 ps at SS, with skew within 80 ps.
