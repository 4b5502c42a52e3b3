Revision 1.1 laid out again
===========================

Revision 1.1 adds ``CTRL.udp6_zero_ok``, moves ``ID`` and IDCODE on, and
mends four faults of release 1.0. The fixes touch the APB registers, the
parser's IPv6 and L4 steps and the TAP, and two TAP flops move to the
falling edge of ``tck``, so we laid revision 1.1 out again from its patched
RTL instead of extending the ECO on the routed 1.0 database (record
*Revision 1.1 ECO*). The layout keeps 1.0's pins shape for shape
(``flow/scripts/pins_keep.tcl``).

Faults and tests
----------------

Each fault has a test in an existing bench run. The tests were run on the
mended sources and on a copy with 1.0's faults left in (revision 1.1's RTL
before the mend, with the new testbench).

.. list-table::
   :header-rows: 1
   :widths: 6 32 32 30

   * - Item
     - Fault
     - Test (run)
     - Unmended sources
   * - 1
     - ``core_rst`` cleared the core's read data and error flag while
       ``ack_seen`` was up, so a cut read returned 0x00000000 without
       ``pslverr``
     - reads and writes of the nine core registers cut by a 40 ns ``rst_n``
       pulse at swept phases (``reset_core``)
     - 86 errors, all reads, 16.0 to about 35 ns after the setup phase, for
       example ``read of CTRL cut by a core reset 26.22 ns ... without
       pslverr with 00000000, the register held 00000002``
   * - 2
     - an IPv6 step's reach ignored the fragment header, so a header cut
       inside it read bad
     - IPv6 with a fragment header cut at every byte 40 to 60, outer and
       behind VXLAN, with UDP to 4789, 6081 and 1000 and TCP (``cases``,
       ``tb/unit/check``)
     - slot 0 bad where it must read not checked (``cases``; the unit bench
       at 3, 4 and 6 checkers has 96 of 168 frames wrong)
   * - 3
     - UDP behind a fragment header whose UDP header was cut read not
       present
     - the same frames
     - slot 1 absent where it must read ``01`` with its offset
   * - 4
     - the start bit and the instruction loaded on the rising edge that
       leaves Update-DR and Update-IR
     - a stop scan that goes on through Select-DR-Scan to a capture
       (``mbist``, ``mbist_fault``, the TAP bench)
     - ``MBIST register captured through Select-DR-Scan after the stop scan
       reads 006: start 0 done 1 pass 1``

On the mended sources the sign-off bench passes 17 of 17, and
``signoff --only design,bench,coverage,mutants`` gives lines 98.1%, branches
96.4%, mutants 26 of 30 and 17 of 20 (survivors 3, 9, 17, 31, 101, 103 and
108). The new tests add 54 us of simulated time to the twelve runs (404 to
459 us), most of it in ``reset_core``. The write cases of item 1 pass on the
unmended sources as well, because the reset clears a written register in any
case. Old and new bits of the response mixing in silicon is left to the
assertion in ``csum_apb_regs.sv``, which now holds the response from
``core_ack`` rising until ``ack_seen`` has fallen, resets included.

First layout run
----------------

The first run (CPUs 0 to 11, eight threads) stopped at the global route's
clock detour check:

.. code-block:: text

   clock detour: clock_split_4_out        placement   4.44 fF, global route  15.58 fF
   clock detour: 2296 clock nets, 1 over twice their placement estimate plus 5 fF

The tree builder's leaf ``clknet_2_2__leaf_u_ingress.beat_clk_2_2_east``
(driver at x = 87.9 um) had two flops at x = 72 um, five at x = 101 um and a
dummy load inverter (``clkload1110``) at x = 88 um. The split of wide leaves
cut the pins along x and put the inverter into the eastern half with the
five flops, on the other side of ``u_lanes0.u_ram`` (x = 90.7 to 99.1 um),
and the global route took that net round the macro's north end (guide up to
y = 183.5 um for pins at y = 149 to 160 um). Those flops are on the late
``beat_data`` branch that sets the skew. With ``CSUM_SPLIT_DUMMY_LOADS=stay``
(revision 1.1's flow only) the tree builder's dummy loads stay on the first
net and take no part in the cut.

The second run, with the dummy loads kept on the first net, passed that net
(``clock_split_4`` now takes the five flops alone) but stopped at the same
check on another:

.. code-block:: text

   clock detour: clknet_0_u_ingress.beat_clk_2_2_east   placement  11.84 fF, global route  30.35 fF
   clock detour: 2296 clock nets, 1 over twice their placement estimate plus 5 fF

A gate copy's group of fewer than 16 registers joins the nearest larger
group of the same gate. The two flops at x = 72 um, in a region of their
own, joined the beat gate's copy east of ``u_lanes0.u_ram``, so the tree
that the builder made below that copy spanned the macro, and its first net
went round it. With ``CSUM_CLOCK_SIDES=keep`` (which now also covers the
dummy loads) a small group joins only a group whose centre it reaches
without crossing a macro, and keeps a copy of its own when there is none.

Third run
---------

The third run (commit 8ea7090, CPUs 0 to 11, eight threads) started again
from the tree stage, with synthesis, floorplan and placement kept from the
first run (the stage tool found their inputs unchanged).

=============================== =============================================================
Stage                           Result
=============================== =============================================================
synthesis                       111,665 cells (1.0: 111,892); 2 min
placement                       1,346 pins copied from 1.0's placement; 9 min 15 s global
                                placement, 16,558 scan flops in 16 chains of 1,034 to 1,035
tree                            46 gate copies, 10 leaves split, 38 tree buffers moved;
                                setup -4.41 ps, hold +9.76 ps after the stage's repair, 5,501
                                hold buffers; 10 min
global route                    setup repair to +14.37 ps, hold +9.86 ps with 2 buffers, no
                                overflow; ``clock detour: 2294 clock nets, 0 over``; 17 min
detailed route                  0 violations; 47 min 19 s, 23.6 GB peak
ECO, on the extracted route     setup -16.06 ps, hold -0.57 ps, 69 slew misses (ninth run of
                                1.0: -17.91 ps, -5.75 ps, 81); repair_design 140 buffers, 37
                                resizes; setup repair 950 resizes (916 threshold swaps); hold
                                repair 3,663 buffers; after the route (13,276 nets changed):
                                setup +0.25 ps, hold -3.10 ps, 3 slew misses; 59 min
ECO round 1 (hold)              7 endpoints, 8 buffers; after the route: setup -2.46 ps (3
                                endpoints), hold +10.49 ps, 3 slew misses; 61 min
ECO round 2 (setup, slew)       30 slew misses on estimates, 13 buffers on 29 nets, 35
                                resizes (32 threshold swaps); after the route: setup +23.92
                                ps, hold -4.39 ps, 10 slew misses; 60 min
threshold swap                  no path below 5 ps; 1 slew driver swapped, 3 slew misses
                                left
final                           GDS and final netlist, SPEF; flow ended 06:13, 4 h 38 min
                                after the tree stage of this run started
=============================== =============================================================

The slack and slew figures of the ECO rows are the flow's own (both corners
in one session). Each ECO round routes the whole block again, and the last
one has no hold repair after its route. On the third run that route took
hold from +10.49 ps to -4.39 ps at FF on the macro write data, for example:

.. code-block:: text

   Startpoint: u_ingress.beat_data[193]$_DFF_P_
   Endpoint: u_buf2.u_ram (rising edge-triggered flip-flop clocked by clk)
   Corner: fast
                 175.42  175.42   clock network delay (propagated)
                         281.85   data arrival time
                 233.79  233.79   clock network delay (propagated)
                  50.00  286.24   library hold time
                          -4.39   slack (VIOLATED)

The macro's clock arrives 58 ps after the flop's and its typical-only view
asks 50 ps of hold (with the 10% derate), so its data inputs need a few
buffers each. Release 1.0's ninth run passed round 2 on unchanged, and this
is the first run in which round 2 had to repair.

Last repair on the routed database
----------------------------------

Revision 1.1's flow now ends with a stage of its own after the threshold
swap (``flow/scripts/eco_fix.tcl``, ``make`` with ``CSUM_FIX=1``, which
``mk/rev1_1.mk`` sets; commit c2f9471). It reads the extracted parasitics of
the routed database, repairs hold below 10 ps at FF, buffers each net with
a pin over the slew limit, legalizes the new cells with every other cell
locked, takes the wires off only the nets whose pins changed, and routes
them among the wires of the others. It fails on a routing violation, an
unrouted net, or any setup, hold, slew or capacitance miss on its own
extraction afterwards. Both trials ran on the third run's database (CPUs 0
to 11, eight threads), with every earlier stage kept by the stage tool.

=================== ==========================================================
Trial               Result
=================== ==========================================================
1 (08:50-09:27)     2 hold endpoints below 10 ps, 3 hold buffers;
                    ``repair_design -slew_margin 5`` found the 3 slew misses
                    and changed nothing (it read no routed parasitics,
                    EST-0027); 6 nets routed, 127,327 kept; 10 violations
                    after the first pass, 0 after the second; 0 untouched
                    nets reworked; setup +23.92 ps, hold +10.81 ps, 3 slew
                    misses, so the stage failed as written
2 (09:31-10:05)     the slew nets get a ``BUFx4`` beside the driver for the
                    pins over the limit (``insert_buffer``): 2 buffers on
                    ``u_check.u_parser.data[743]`` and ``outer[59]``, both
                    SDFHx1 outputs with 22 to 24 fF of wire; 3 hold buffers;
                    10 nets routed, 127,325 kept; 70 violations after the
                    first pass, 0 after the second; 0 untouched nets
                    reworked; detailed route 17 min 40 s, 27.9 GB peak;
                    setup +23.92 ps, hold +0.81 ps, 0 slew misses
=================== ==========================================================

The figures are the flow's own, both corners in one session, on the
stage's extraction. The hold path left at +0.81 ps is one that the slew
buffer made: ``u_check.u_parser.data[743]`` now drives only the buffer and
the scan input of ``u_ingress.beat_data[76]`` beside it, so its
clock-to-QN at FF fell to 29.9 ps. The hold repair ran after the buffer was
inserted but still timed that net with its old parasitics (24 fF), which
the SPEF gave it, so it saw no miss there. The shift-mode path has 0.81 ps
to spare and no margin; a third trial that times the changed nets on
estimates before the hold repair was not run.

.. image:: rev1_1_density.png

Cell density of the third run's final layout in 5 um bins, white empty to
dark blue at 80% or more of the bin, with the eight SRAM macros in grey
(``tools/density_picture.tcl``).

Sign-off, own checks and netlist tests
--------------------------------------

``signoff run signoff/csum_rev1_1.toml --record`` on the layout of the last
repair's second trial (commit c2f9471, CPUs 0 to 7, 11:07 to about 12:40)
passed every check it judged: size, structure, equiv (6 of 6), bench,
coverage, frozen (ports, pins, pin order and outline equal to 1.0's
placement, 4 of 4), placement, lvs, gatesim (24 of 24), rtl, drc, mutants,
crossings, grid, power, parasitics, corners, ir, macros, exceptions, clocks
(44 of 44), constrained, sdc (44 of 44), routing and goals, with every
slack and electrical item in all four modes passing. Its verdict was
nevertheless

.. code-block:: text

   FAIL  electrical   25 of 26 items passed
         fail pending/*: nothing fails under the pending row csum-rev1_1:electrical: remove the row
   FAIL  slack        84 of 85 items passed
         fail pending/*: nothing fails under the pending row csum-rev1_1:slack: remove the row
   SIGNOFF FAIL csum-rev1_1 (not signed off): 27 passed; failed: slack, electrical

because ``signoff/pending`` still listed the two misses that the stage
mended. Its 17 figures are in ``runs/signoff.csv`` (``--record``). With the
rows removed (commit 81c4f11), ``signoff run signoff/csum_rev1_1.toml --out
build/rev1_1/signoff-r2`` on the same layout (CPUs 0 to 6, 15:53 to 17:09,
4,566 s) passed:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 2163 s
   PASS  slack        84 of 84 items passed, 2168 s
   PASS  routing      5 of 5 items passed, 4545 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS csum-rev1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures, the same in both runs:

=============================== =============================================================
Item                            Figure
=============================== =============================================================
setup                           +23.92 ps at SS in func, capture and mbist
                                (``u_check.u_parser.outer[259]`` to ``role_lead[86]``);
                                +309 ps at SS in shift (``rst_n``)
hold                            +0.81 ps at FF, +6.2 ps at TT, +16.9 ps at SS, in every mode
                                (``u_check.u_parser.data[743]`` to the scan input of
                                ``u_ingress.beat_data[76]``, the path of the slew buffer)
slew                            0 pins over; worst 0.314 ns at SS, 0.313 ns at FF
                                (limit 0.32 ns)
capacitance                     0 pins over; worst 19.5 fF at FF (limit 23.04 fF)
clock-pin slew                  30.2 ps at TT (limit 60 ps)
port skew of clk                25.2 ps at SS in func (limit 50 ps)
IR drop (estimate)              1.92% VDD, 1.85% VSS (limit 2.4%)
power (estimate)                120.5 mW at TT on the workload
routing, DRC, LVS               0 violations, 0 opens or shorts of 127,335 nets; 258 rules
=============================== =============================================================

The SI pin of the scan flops is timed in every mode, so the one hold path
left at +0.81 ps shows in func as well as in shift. The hold and setup
figures that an earlier text of this record gave for the first run (+10.8
ps of hold in func, +416 ps of setup at SS) were misread from it; the run's
report holds the figures above.

The own checks pass on this final database (``make rev1_1-own-checks``):
scan shift (16 chains of 1,035 to 1,036 flops, 2 lockup latches, 2,080
cycles), X check (1,238 samples), clock report (SS 243.0 to 318.3 ps, skew
75.3 ps; FF 166.1 to 216.8 ps, skew 50.6 ps) and cell report (SLVT 8.5%,
utilization 49.8% to 53.1%). ``make rev1_1-test-netlist`` passes (scan
shift, March C- through the TAP, IDCODE, the stop through Select-DR-Scan,
and the ``u_crcres`` fault run). The density picture above is of this
layout.

The hand-off views of this layout (``make views-only F=build/rev1_1/flow/...
/6_final SCAN=... VIEWS=build/rev1_1/views CPUS=10-13``, 598 s) were all
read back: the abstract (181.44 x 270.00 um, 1,346 signal pins), the
Liberty models of func at SS and FF (1,348 pins, 1,994 arc sets each), the
GDS, the netlist (126,859 instances), both SPEFs, the four mode SDCs and
the scan chains. The STA on the views gives setup +23.92 ps and hold
+16.91 ps at SS, and setup +213.55 ps and hold +0.81 ps at FF, in func, as
sign-off does. ``tools/lef_pins.py`` finds the abstract's 1,348 pins equal
to those of 1.0's abstract (written by ``make build/flow/views/csum.lef``
from a rebuild of 1.0's layout at 6333bbf), shape for shape.
