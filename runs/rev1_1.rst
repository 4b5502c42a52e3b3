Revision 1.1 ECO
================

Revision 1.1 adds ``CTRL.udp6_zero_ok`` (bit 2, reset 1) and moves ``ID`` to
0x43530101 and IDCODE to 0x2C5D0001 (*Qomolangma-CSUM interface*, section
Revisions). It is made as an ECO on release 1.0's final database, as
*Qomolangma-CSUM design plan*, section Revision 1.1, describes. This record
gives the trials that shaped the scripts, then the ECO's own run.

Patch, bench and mutants
------------------------

``eco/rev1_1.patch`` changes seven RTL files, the reference model, both
benches and three unit benches, and ``make eco-src`` applies it to a copy
under ``build/eco/src`` whose design description names the copied files
(``tools/eco_design.py``). Synthesis of the copy (``make eco-synth``, 3 min
14 s on three threads) gives 111,956 cells against 1.0's 111,892, and its
registers differ from 1.0's by the seven new ones and by the register kinds
that Yosys writes into the names of IDCODE bits 28 and 29:

.. code-block:: text

   > u_control.u_apb_regs.udp6_zero_ok$_SDFFE_PP1P_
   > u_ingress.beat_udp6_zero_ok$_DFFE_PN_
   > u_check.u_parser.udp6_zero_ok[2]$_DFFE_PP_   (and [3] to [6])
   < u_control.u_tap.dr_shift[28]$_DFFE_PP_        > ...$_SDFFCE_PP0P_
   < u_control.u_tap.dr_shift[29]$_SDFFCE_PP0P_    > ...$_DFFE_PP_

The bench covers the bit both ways at both tunnel ports (default, swapped
and random port values) and at ports one bit away, over IPv4 and IPv6, in
the ``cases`` run; in the ``apb`` run a first beat swept across a ``CTRL``
write one ``clk`` cycle at a time in both directions (a single switch, 23
cycles after the write is issued), a stream of 60 packets with one switch,
and long packets with idle cycles between their beats that straddle the
write; the reset values of ``CTRL`` and ``ID``; and IDCODE through the TAP
in both benches. The write that sets bit 2 also clears ``l3_check_en``, so
a packet that took one field from each value would fail. The run counts
stay at twelve.

``signoff run signoff/csum_rev1_1.toml --only lock,design,bench,coverage,mutants``
on the committed patch (CPUs 8 to 11):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 184 s
   PASS  coverage     3 of 3 items passed, 189 s
   PASS  mutants      2 of 2 items passed, 648 s
   figures: bench_beats_per_100_cycles=100 bench_packets_per_100_cycles=50 bench_latency_cycles=12 bench_mbist_cycles=2960

The survivors are 3, 9 and 17 (all) and 103 and 108 (control), the same
five as release 1.0's draw, each settled in ``runs/mutants.rst``. None lies
in the new logic. Hand mutants of the new logic in a scratch copy of the
patched RTL, each run through all twelve runs: the ``CTRL`` bit's reset
value, a lost reset, a lost write and a stuck read-back, the parser reading
the wrong pipeline stage or stage 2 directly, ``&&`` for ``||`` in the
parser's rule and the IDCODE constant are all caught. The ingress copy
reloaded on every beat is not, and cannot be: the parser samples the copy
only on first beats, so the change shows at no port.

The reference model's own unit test, ``tb/unit/model``, which no target
runs, fails 358 of its 11,474 checks on the 1.0 sources as well as on the
patched ones. It is listed in ``signoff/pending`` (``model_self_test``).

Trials of the edit
------------------

The edit first ran on 1.0's ``2_floorplan.odb`` of this session's rebuild,
without placement, clocks or chains, and ``signoff --only equiv`` compared
its netlist with the patched synthesis:

- All functional loads of the tunnel flag's QN moved to the gated flag:
  ``final_l4[31]`` differed too, because the flag's only load is a gate of
  its own hold logic that also feeds the judgement. The flag now keeps its
  own hold logic, and the judgement gets a copy of that gate on the gated
  flag.
- The new flops' ``SE`` left open: the seven new registers differed. With
  ``SE`` on the scan enable, equiv passed, 6 of 6 items, 102 s. In the ECO
  proper the chain stitching connects ``SE``.

The whole edit stage then ran on the rebuild's ``5_3_fillcell.odb``
(routed, filled). ``filler_placement``, run after the old fillers had gone
back, filled every gap again over them (DPL-0033, 164,206 overlaps), so the
stage now fills the room beside the new cells itself. The stage then gave
40 cells added (7 flops and 33 gates), 6 removed, 66 fillers removed and 60
fill pieces added, with 109 nets to route, in 1 min 23 s. ``signoff --only
frozen`` on that database against its start:

.. code-block:: text

   pass ports, pins, pin_order, outline: 0 changes
   fail placement: 6 changes: _135268_ (removed), _135273_ (removed), _135274_ (removed), _165156_ (removed), _167390_ (removed) and 1 more
   fail clock_tree: 7 changes: u_check.u_parser.udp6_zero_ok[2]$_DFFE_PP_ (added), ... and 2 more
   figures: cells_added=40 cells_removed=6 cells_resized=0 cells_moved=0 nets_rerouted=75

Fill cells are not counted as cells. The route stage on the same database,
started beside the 1.0 flow's own ECO route, held 124,312 nets, routed the
109 and reached 20% of its first iteration with 0 violations before it was
killed for memory (exit 137, about 22 GB each on a 47 GB machine). Since
then ``make signoff`` builds the ECO before either sign-off starts.

``tools/lef_pins.py``, which compares the pins of the 1.0 and 1.1 abstracts,
was seen to fail on a LEF with one rectangle 0.1 um taller (``d[0]
differs``, exit 1) and on one without pins (exit 1).

The ECO's run
-------------

The ECO runs on this session's rebuild of release 1.0 (a clone of 6dc5367,
whose flow inputs are 2372e3d's, eight threads on CPUs 0 to 7, 09:28 to
13:21, 3 h 53 min). The rebuild repeats the ninth run's figures at every
stage that both records give: 111,892 synthesized cells, 129 slew buffers
and 3,819 hold buffers in the ECO stage, 5 hold buffers in round 1 with
setup +11.27 ps and hold +9.61 ps after it, round 2 passed on, no threshold
swap, and its views read 127,837 instances and +11.27 ps of setup at SS.
The ECO stages ran from a clone of later commits on the same build, which
kept every 1.0 stage (``inputs unchanged``), six threads on CPUs 8 to 13.

Edit, on ``6_final.odb`` (1 min 25 s): 43 cells added (7 flops and 36
gates), 7 removed, 70 fillers removed, 62 fill pieces added, 116 nets to
route. The seven new flops, their leaf clock nets and their places in the
chains:

.. code-block:: text

   u_control.u_apb_regs.udp6_zero_ok     (81.2, 25.1)   clknet_2_3__leaf_u_control.u_apb_regs.config_clk   ahead of u_control.u_apb_regs.cfg[45]
   u_ingress.beat_udp6_zero_ok           (81.6, 30.2)   clock_pad_leaf_0_22118262 (beat gate)              ahead of u_ingress.beat[557]
   u_check.u_parser.udp6_zero_ok[2]      (80.7, 31.1)   clknet_leaf_8_clock_tap_2_0_out                    ahead of u_ingress.beat[542]
   u_check.u_parser.udp6_zero_ok[3]      (82.2, 35.4)   clknet_leaf_7_clock_tap_2_0_out                    ahead of u_check.u_parser.cfg[58]
   u_check.u_parser.udp6_zero_ok[4]      (82.4, 34.0)   clknet_leaf_7_clock_tap_2_0_out                    ahead of u_check.u_parser.cfg[137]
   u_check.u_parser.udp6_zero_ok[5]      (84.0, 43.2)   clknet_leaf_21_clock_tap_2_0_out                   ahead of u_check.u_parser.cfg[182]
   u_check.u_parser.udp6_zero_ok[6]      (85.9, 196.6)  clock_pad_leaf_0_9918140                           ahead of u_check.u_parser.cfg[229]

The seven removed gates are four in front of ``core_rdata[2]``
(``_135268_``, ``_135272_``, ``_135273_``, ``_135274_``), two in front of
IDCODE bit 28 (``_167390_``, ``_167391_``) and one in front of bit 29
(``_165156_``).

First route, every untouched net held as a FIXED copy of its wire
(128,265 held, 116 to route): DRT-1231 on
``u_check.u_parser.data[813]$_DFF_P_/SE`` at 40% of the first iteration,
a pin whose net (``net17701``, 48 scan enables) no edit touched. Second
route, the untouched nets left ROUTED: the same DRT-1231 at the same
place, so holding the wires was not its cause. As the known trap for an
ECO's route on a routed block says, the stage now reroutes every net of a
cell whose pin has no access point and runs again; the third route, with
data[813]'s five nets added (121 to route), passed that point.
It ended with 0 violations after four iterations, 25 untouched nets
reworked by the router, in 46 min for the three attempts.

On that routed database (``7_2_route.odb``), ``signoff --only
frozen,equiv`` against the 1.0 final database and the patched synthesis:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 349 s
   PASS  frozen       7 of 7 items passed, 426 s
           note: placement: frozen.except allows 7 changes
           note: clock_tree: frozen.except allows 7 changes
   figures: cells_added=43 cells_removed=7 cells_resized=0 cells_moved=0 nets_rerouted=150

The repair stage read setup +11.27 ps (the release's own worst path) and
hold -9.64 ps at FF on its parasitics, with one endpoint within 5 ps of
hold: the new chain link from ``u_check.u_parser.udp6_zero_ok[2]`` (ungated
tree, clock 266.1 ps at SS) to ``u_ingress.beat[542]/SI`` (beat gate, 334.5
ps), -1.17 ps at SS. Its hold repair stopped with RSZ-3009 (``insert_buffer
failed on drvr_pin u_check.u_parser.udp6_zero_ok[2]/QN``), because the
stage had made every 1.0 cell dont_touch against resizing, which also bars
reconnecting their pins. Two changes followed: the repair no longer sets
dont_touch (the frozen check shows any 1.0 cell that it resizes or moves),
and the stitching puts a new flop ahead of a scan flop on its own leaf net
first. With that, the same edit puts ``udp6_zero_ok[2]`` ahead of
``u_check.u_parser.cfg[90]`` and ``udp6_zero_ok[5]`` ahead of
``u_check.u_parser.data_4[344]``, both on their own leaf nets, and gives
115 nets to route.

A comment change to ``eco/eco_route.tcl`` between the runs made the stage
tool redo the first route, and stopping that run removed its database, so
the routed database above is gone and its figures stand only here. The
route of the new edit was started by hand with the stage's own command and
the earlier attempts' list of cells without pin access (data[813]), which
saves the attempt that is known to stop; ``make`` keeps the stage once it
has passed.

Second ECO run, with the stitching to the same leaf (scripts of f7127e6,
with the goals of the next commits, which no stage reads):

============================== =============================================================
Stage                          Result
============================== =============================================================
edit (``7_1_edit``)            43 cells added (7 flops, 36 gates), 7 removed, 70 fillers
                               removed, 62 fill pieces, 115 nets to route; 15:00 to 15:02
route (``7_2_route``)          started by hand with data[813]'s five nets freed (see above):
                               120 nets routed, 28 untouched nets reworked by the router,
                               0 violations after five iterations, 24.4 GB peak; 15:02 to
                               15:47, of which 29 min 38 s detailed routing
repair (``7_3_repair``)        setup +11.27 ps, hold +9.61 ps on the extracted parasitics,
                               0 endpoints within 5 ps of either, 0 slew and capacitance
                               misses: nothing to repair, database passed on; 4 min
second route (``7_4_route``)   no nets, database passed on
final and GDS                  ``6_final.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``; 4 min
============================== =============================================================

The five freed nets are data[813]'s own: its clock leaf
``clknet_leaf_47_clock_tap_2_0_out``, its scan enable ``net17701``, its D
and QN nets and its scan input. The slack figures are the flow's own, with
both corners in one session; they equal release 1.0's at the flow's final
stage, so the worst paths are still 1.0's own. The new chain links are now
on their own leaf nets: ``udp6_zero_ok[2]`` ahead of
``u_check.u_parser.cfg[90]`` and ``udp6_zero_ok[5]`` ahead of
``u_check.u_parser.data_4[344]``, the other five as in the first run. The
scan description written from the final database has 16,565 flops in chains
of 1,034 to 1,040.

The picture marks the 43 cells of the edit in red, 3 um squares, on the cell
density (5 um bins) and the macros (``make eco-picture``). Near the south
edge lie IDCODE's two bits (y = 3 to 8 um) and the ``CTRL`` register with
the read-back and ``ID`` logic (y = 24 to 27 um, x = 79 to 84 um). The
ingress copy and parser stages 2 to 5 follow at x = 80 to 85 um up to
y = 45 um, a copied buffer on the way from stage 5 to stage 6 at y = 90 um (its sibling's long wire has one), stage 6 near
y = 197 um and the gated tunnel flag near y = 217 um.

.. image:: rev1_1_eco_cells.png

Checks of the second ECO run
----------------------------

``signoff run signoff/csum_rev1_1.toml --only frozen,equiv,slack,electrical,goals``
on its final database (CPUs 8 to 13, 16:00 to 16:15):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 137 s
   PASS  frozen       7 of 7 items passed, 166 s
           note: placement: frozen.except allows 7 changes
           note: clock_tree: frozen.except allows 7 changes
   PASS  slack        84 of 84 items passed, 854 s
           pass setup/func/SS: 0.011273 ns (at least 0), u_check.u_parser.inner_next[17]$_DFFE_PP_/QN to u_check.u_parser.final_l4[52]$_DFFE_PP_/D
   PASS  electrical   25 of 25 items passed, 851 s
           pass slew/func/SS: 0 pins over; worst _106360_/A 0.3094 ns (at most 0.32)
   figures: cells_added=43 cells_removed=7 cells_resized=0 cells_moved=0 nets_rerouted=84978
            setup_slack_func_SS_ns=0.011273 hold_slack_func_SS_ns=0.02501
            setup_slack_func_FF_ns=0.19584 hold_slack_func_FF_ns=0.009612

The goals check failed only because this partial run measures no bench
or die-area figure. The 84,978 nets rerouted are the fault: the repair
stage extracted parasitics in its own session and then wrote its
database, and extraction drops the router's patches from the wires it reads
(the 1.0 ECO stages write their database before extracting for that
reason), so nearly every net's wire differs from 1.0's. That final database
is therefore not the one to sign off. Since c8a9dce the parasitics have a stage
of their own (``eco/eco_extract.tcl``) that only reads the database, and
the repair stage copies its input when it has nothing to repair; the
corrected stages were run again from the kept route (below).

Timing before and after, sign-off's figures (worst over the four modes):

======================= ====================== ======================
Figure                  1.0 (ninth run)        1.1, second ECO run
======================= ====================== ======================
setup at SS             +11.27 ps              +11.27 ps
setup at FF             not in its record      +195.84 ps
hold at FF              +9.61 ps               +9.61 ps
hold at SS              not in its record      +25.01 ps
slew, worst at SS       0.3094 ns              0.3094 ns
======================= ====================== ======================

The worst paths are release 1.0's own; no path through the new logic
comes within 5 ps of either limit (the repair stage's count), and no hold
buffer was added.

Own checks on the same final database (CPUs 0 to 7):

.. code-block:: text

   scan shift: 16 chains of 1034 to 1040 cells and 2 lockup latches, 2088 cycles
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
   cell: scan chains              1034 to 1040 flops  within 5%
   CELL REPORT PASS

``make eco-test-netlist`` on its final netlist (CPU 14), with the patched
copy's TAP bench:

.. code-block:: text

   scan shift: 16 chains of 1034 to 1040 cells and 2 lockup latches, 2088 cycles
   SCAN SHIFT PASS
   IDCODE 2c5d0001 at cycle 1860
   MBIST TAP PASS: pass, 2980 cycles
   MBIST TAP PASS: fail reported on u_crcres, 2960 cycles

The netlist tests and the scan and X checks read the netlist, which the
dropped patches do not change. The clock report read that database's SPEF.

Corrected final database
------------------------

With c8a9dce and the extraction stage's library fix (the next commit), the
stages ran again from the kept edit and route: extraction of
``7_2_route.odb`` in its own session, the repair (nothing to repair,
setup +11.27 ps and hold +9.61 ps, database copied), the second route (no
nets) and the final stage with the GDS, 16:18 to 16:25. On that final
database:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 145 s
   PASS  frozen       7 of 7 items passed, 173 s
   PASS  lvs          7 of 7 items passed, 222 s
           pass shorts: 0 shorts
           pass opens: 0 of 128383 nets open
   PASS  drc          3 of 3 items passed, 691 s
           pass deck: ran 258 rules
   PASS  electrical   25 of 25 items passed, 1204 s
   PASS  slack        84 of 84 items passed, 1209 s
   figures: cells_added=43 cells_removed=7 cells_resized=0 cells_moved=0 nets_rerouted=153
            setup_slack_func_SS_ns=0.011273 hold_slack_func_FF_ns=0.009612
   CLOCK REPORT PASS   (258.7 to 331.5 ps, skew 72.8 ps at SS; 175.2 to 224.1 ps, 48.8 ps at FF, every mode)

The 153 rerouted nets are the 120 that the route was given, the 28 that the
router reworked, and nets whose pins changed without a wire of their own
(within the goal of 200). Every figure of the ECO's goals lies within its
bound (43 of at most 57 cells added, 7 of 7 removed, none resized or
moved), though the goals check itself has not run on this database, since
a partial run measures no bench or die-area figure.

The abstract of the ECO's final database (the ``csum.lef`` target of
``mk/views.mk`` into ``build/eco/views``) has the pins of 1.0's, shape for
shape: ``tools/lef_pins.py build/flow/views/csum.lef
build/eco/views/csum.lef`` gives ``LEF PINS PASS: 1348 pins equal``.

What has not run on 1.1: the whole ``make signoff`` with ``--record``, so
the checks gatesim, rtl, structure, crossings, placement, macros, grid,
routing, antenna, power, ir, corners, parasitics, clocks (clock-pin slew
and port skew), sdc, constrained, exceptions, size, goals and record; the
``--release`` run; the other hand-off views (``make eco-views``) and the
SDF scan runs. Release 1.1 is therefore not made.

The netlist is the same as the second run's, so its netlist tests, scan
shift and X check above stand for it.

