Qomolangma-CSUM design plan
===========================

Qomolangma-CSUM (block ``csum``) sits between the MAC and the host DMA engine
of one 400G port and checks every received packet on the fly. It finds up to
six header layers, checks the IPv4 header and TCP or UDP checksum of each
layer that it has a checker for, checks the Ethernet FCS and one CRC32c digest
span, and hands the packet on unchanged with the results on its last beat. The
NIC places two copies. The block is built as one flat level in ASAP7 at
1.0 GHz, with 112,341 cells after synthesis, eight SRAM macros among them.

Everything that can be seen at the ports (the stream, the result word, the
registers, the resets, the TAP and the BIST procedure) is specified in
*Qomolangma-CSUM interface*. This document describes how the block is built
to meet it.

We keep the block flat. At this size we expect a flat run to take under two
hours on eight threads, and a partition would only add boundary budgets to the
12-cycle latency and a second level to the 350 ps clock insertion cap.

Units and pipeline
------------------

A beat is accepted on ``s_axis`` at a clock edge that we call E0, and the
ingress input flops are loaded at that edge. Stage numbers below count the
``clk`` edges after E0, so a unit at stage n loads its flops at edge E0 + n.
The build parameter ``LAYER_CHECKERS`` (3 to 6, 3 by default) sets the number
of layer checkers. Checker k serves layer slot k in parse order, and only
slots 0 to 3 can have a checker, so ``LAYER_CHECKERS`` 5 and 6 build the same
four checkers as 4 and add no verified depth. This falls short of the
requirement that the verified tunnel depth follows the count from three to
six. With the default of 3 we check the
outer L3, the outer L4 and the inner L3. An inner L4, such as the TCP or UDP
header inside a VXLAN or Geneve packet, is still found and its start still
counts for the offset fields of the result, but it is not checked. A fourth
checker adds about 7,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 26 10 50 14

   * - Unit (module)
     - Stages
     - Function
     - Cells
   * - ingress (``csum_ingress``)
     - 0
     - input flops, slot and beat numbering, configuration copy at a first
       beat, ``s_axis_tready``, dropping after reset, closing for BIST
     - 2,066
   * - parser (``csum_parser``)
     - 1 to 8
     - VLAN tags, IPv4 with options, IPv6, fragments, UDP and TCP, VXLAN and
       Geneve, inner Ethernet, layer starts and L3 payload ends, lead words,
       beat window for the masked CRC cones
     - 44,236
   * - sum tree (``csum_sum_tree``)
     - 1 to 4
     - 32 words to 8 lane sums, beat sum, running packet sum
     - 5,225
   * - lane store (``csum_lane_store``)
     - 2 to 4
     - lane sums of header beats to ``u_lanes0`` and ``u_lanes1``, newest
       beat forwarded
     - 825
   * - layer checker (``csum_layer_checker``)
     - 7 to 9
     - sums ahead of a layer's start and end, pseudo-header, fold, compare
     - 1,741, 3,533 and 2,124 (slots 0 to 2)
   * - CRC engine (``csum_crc``)
     - 1 to 9
     - CRC32 and CRC32c residues per beat, running states, masked cones, FCS
       and digest checks
     - 30,686
   * - check datapath (``csum_check``)
     - 1 to 9
     - beat tags, lane bases, checksum-complete sum, result flops
     - 3,523
   * - result queue (``csum_result_queue``)
     - 10
     - four-entry result FIFO, spill to ``u_context`` behind backpressure
     - 2,503
   * - elastic buffer (``csum_elastic_buffer``)
     - 1 to 6
     - 8 KB beat FIFO in ``u_buf0`` to ``u_buf3``, 128 x 7 flop FIFO of
       ``tlast`` and byte count
     - 14,823
   * - egress (``csum_egress``)
     - 11
     - holds a last beat until its result exists, skid buffer, output flops,
       abort beat after a core reset
     - 4,027
   * - APB registers (``csum_apb_regs``)
     -
     - configuration, counters, status, core access handshake
     - 1,945
   * - memory BIST (``csum_mbist``, ``csum_mbist_collar``)
     -
     - March C- sequencer, one collar per macro
     - 3,160
   * - TAP (``csum_tap``)
     -
     - IEEE 1149.1 controller, IR, IDCODE, BYPASS, MBIST register
     - 296
   * - memory wrappers (``csum_sram_*``)
     -
     - test multiplexers and read flops of the eight macros
     - 5,647

The parser, sum tree, lane store, checkers and CRC engine sit inside
``csum_check``. The APB registers, TAP, BIST sequencer, reset synchronizers
and crossings sit inside ``csum_control``. The cell counts come from a
synthesis at three checkers that keeps every unit as a module of its own
(``make units``, run record *Cells by unit at three checkers*), and leave out
the macros. With the 28 cells of the reset synchronizers and the top level
they add up to 126,388. The flow synthesizes the block
flat, which shares logic across the unit boundaries and gives 112,341 cells
with the macros, and that is the size we plan with. Neither figure has scan
flops or hold buffers. We first planned 50,000 cells, and 64,100 for the
units with four checkers. Most of the difference is the parser, which takes
one layer step a cycle to meet 1 ns and carries each beat through six
stages, and then the CRC cones and the elastic buffer.

Checksums
~~~~~~~~~

Sums are taken over 16-bit words from the start of the frame, and every
layer that is checked starts at an even offset. A beat is 32 words in eight
lanes of four words (8 bytes). The sum tree produces the eight lane sums of
every beat and keeps a running packet sum at the start of each beat. The sum
of a byte span is then the sum ahead of its end minus the sum ahead of its
start, and the sum ahead of an offset x is built from three parts:

- the running sum at the start of x's beat
- the lane sums of that beat below x's lane
- the words of x's lane below x (the lead words, at most three).

The parser captures the lead words while x's beat is still in its stages.
The lane sums of the newest beat come from the lane store's register, and
those of older header beats are read back from ``u_lanes0`` and ``u_lanes1``.
The pseudo-header addresses are a span too, so they are never extracted. Only
lengths, the protocol and the next-header fields go through word
multiplexers.

Take a minimal two-beat VXLAN packet of 108 bytes, with IPv4 and TCP inside
IPv4 and no TCP data. The inner IPv4 header starts at offset 64 (beat 1, byte
0), the inner TCP header at 84 (beat 1, lane 2) and the inner L3 payload ends
at 104 (beat 1, lane 5). The sum ahead of 84 is the running sum at the start
of beat 1, plus lanes 0 and 1 of beat 1, plus the words at 80 and 82. The sum
ahead of 104 is the same running sum plus lanes 0 to 4. Their difference is
the TCP span. The addresses at 76 to 83 form a third span, and the checker
adds them, the protocol and the length (20) to get the pseudo-header.

An L4 span ends at the L3 payload end taken from the IP length field. It can
be odd, and it usually lies ahead of any Ethernet padding and the FCS, so it
is treated as one more offset and never as a tail to subtract. If it lies
past the header beats, the checker captures the sum ahead of it as the
stream passes. An odd end keeps only the high byte of its word.

The lane-sum memories hold four header beats per packet (256 bytes). A
layer's start must therefore lie below offset 256 and the end of its L3
header at or below offset 256, or the layer is reported as not checked. The L3 payload end may lie
anywhere in the frame.

The running sum is a one-cycle loop that holds the add with end-around carry
and the restart at a packet's first beat. All subtraction is done in the
checkers, outside the loop.

CRC
~~~

The CRC engines are linear, so every shift by a variable length is replaced
by a table or a fixed matrix. Each engine forms a beat's residue in two
stages (eight 64-bit lane cones, then a combine) and updates its running
state in a one-cycle loop.

The FCS check runs CRC32 over the whole frame. Bytes beyond ``tkeep`` count
as zeros, so the final state is compared with the residue constant advanced
over that many zero bytes, read from a 64-entry table.

For the digest, ``u_crcres`` keeps each header beat's CRC32c state at the
beat start and the beat's residue. Once the span start s is known, a masked
cone over s's beat (from the parser's beat window) removes the bytes ahead of
s, and a start state from a second 64-entry table stands in for the initial
value. The difference between the span's state and the frame's running state
then advances by the fixed 512-bit shift matrix every beat, which is a third
one-cycle loop. At the digest's last beat a second masked cone removes the
bytes after the digest, and the result is compared with an entry of a third
table.

The parser tells the CRC engine about each packet's span with a record. The
record leaves at s's beat as soon as s is known, because the engine needs it
there. When the span end is not known yet, for example when an inner L3
header starts in the last bytes of s's beat and its length only arrives with
the next beat, the record carries no end, and a second record for the same
packet follows once the layer is parsed. The engine replaces the queued
record with it.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The block takes one beat a cycle and a new packet every second cycle. The
lane-sum memories take one write and one read every cycle, and a packet needs
no more reads than it has header beats, so the shared read port keeps up.
Two last beats can arrive one cycle apart (a three-beat packet followed by a
one-beat packet), so the result FIFO delivers on consecutive cycles.

The table follows the last beat of a two-beat tunneled packet with
``m_axis_tready`` high.

=========================================================== ====================
Step                                                        Edge
=========================================================== ====================
beat accepted, ingress input flops loaded                   E0
layer steps, one a cycle, inner L4 start and payload end    E0 + 1 to E0 + 5
lane sums, running sum and lead bytes for each offset       E0 + 2 to E0 + 6
sums ahead of the L4 start and the L3 payload end captured  E0 + 7
L4 sum, pseudo-header add, fold, compare                    E0 + 8
masked CRC tail cone, state, table compare (in parallel)    E0 + 5 to E0 + 8
results in the ``csum_check`` output flops                  E0 + 9
result in the result FIFO                                   E0 + 10
beat and ``tuser`` in the egress output flops               E0 + 11
output handshake                                            E0 + 12
=========================================================== ====================

The plan gave the checks two cycles of reserve. The parser needed one layer
step a cycle to meet 1 ns, which moved the results from E0 + 8 to E0 + 9, so
the pipeline now uses all 12 cycles and the workload run reports
``bench_latency_cycles`` as 12, exactly at the limit. Any further stage in
the check path must be paid for elsewhere in the pipeline.
Results pass through ``u_context`` only when older results wait behind DMA
backpressure, where the latency limit does not apply.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 20 9 13 24 12 8

   * - Instance
     - Macro (words x bits)
     - Ports
     - Size (um)
     - Contents
     - Place
     - Power
   * - ``u_buf0`` to ``u_buf3``
     - ``fakeram7_64x256`` (64 x 256)
     - 1 rw
     - 33.25 x 46.8
     - beat FIFO, one 1,024-bit word holds two beats across the four
     - column at the east edge
     - 2.0 mW each
   * - ``u_lanes0``, ``u_lanes1``
     - ``fakeregfile_128x64`` (128 x 64)
     - 1 w, 1 r
     - 8.36 x 33.6
     - eight 16-bit lane sums of a header beat over the pair, addressed by
       slot (32) and header beat (4)
     - centre, beside the checkers
     - 0.8 mW each
   * - ``u_crcres``
     - ``fakeregfile_128x64`` (128 x 64)
     - 1 w, 1 r
     - 8.36 x 33.6
     - CRC32c state at each header beat's start and the beat's residue, same
       addressing
     - beside the CRC engine
     - 0.8 mW
   * - ``u_context``
     - ``fakeram7_128x64`` (128 x 64)
     - 1 rw
     - 16.72 x 21.6
     - result words of up to 128 packets waiting behind backpressure
     - between the checkers and the egress
     - 0.8 mW

Every macro sits behind a wrapper (``csum_sram_sp_64x256``,
``csum_sram_tp_128x64``, ``csum_sram_sp_128x64``) that holds the macro as
``u_ram`` and its BIST collar. An address presented in cycle c gives read data
from the wrapper's output flop in cycle c + 2. Every macro output is flopped
before any logic, because the macro's clock-to-output is about 240 ps. That
figure is an estimate from the typical-only timing view with a 10% derate.
The collar's pipeline register is on the BIST side of its multiplexer, so a
functional path passes one 2:1 multiplexer.

The single-port buffer and context memories alternate write cycles and read
cycles. A lone beat is written to its half of a word at once and never waits
for a partner. The 1,024-bit word holds exactly two beats of data, so
``tlast`` and the byte count of each beat go into a flop FIFO beside it, and
the buffer stays cut-through for frames longer than 8 KB. ``s_axis_tready``
falls early enough that the beats and packets already inside the pipeline
always find room.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 20 16 42

   * - SDC name
     - Port
     - Period
     - Reset
     - Contents
   * - ``clk``
     - ``clk``
     - 1.0 ns, 10 ns in shift
     - ``rst_n``
     - datapath, memories, BIST sequencer, core registers and counters
   * - ``pclk``
     - ``apb_pclk``
     - 10 ns
     - ``apb_presetn``
     - APB registers, APB side of the core access handshake
   * - ``tck``
     - ``jtag_tck``
     - 40 ns
     - ``jtag_trst_n``
     - TAP controller and its data registers

The three clocks are asynchronous to each other. Every crossing is a level
through a two-flop synchronizer (``csum_sync``), and multi-bit data is held
stable until the synchronized acknowledge has returned. No crossing uses a
toggle, because a toggle replays an event when one side is reset alone.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Signal
     - From
     - To
     - Scheme
   * - core access request, address, write data
     - ``pclk``
     - ``clk``
     - request level synchronized, address and data held until the
       acknowledge returns
   * - acknowledge, read data, error
     - ``clk``
     - ``pclk``
     - acknowledge level synchronized, data held until the request falls
   * - core in reset
     - ``clk``
     - ``pclk``
     - level synchronized
   * - BIST start
     - ``tck``
     - ``clk``
     - level synchronized
   * - BIST done, pass and fail bits
     - ``clk``
     - ``tck``
     - levels synchronized, pass and fail settled before done rises

The reset behaviour at the ports is given in *Qomolangma-CSUM interface*,
section Resets. Inside, ``csum_reset_sync`` has three flops A, B and C that
sample ``rst_n`` in turn on ``clk``. A and B form the synchronizer. The logic
reset ``core_rst`` is the inverse of C, and ``core_port_rst`` is asserted
while B or C is low. ``core_port_rst`` clears the flops behind
``s_axis_tready`` and ``m_axis_tvalid``, so on assertion they are cleared one
edge before the logic, and on release they come out together with it. No
output is gated asynchronously. The APB side uses the same scheme in
``pclk`` for ``apb_pready``. In ``scan_mode`` the raw ``rst_n`` and
``apb_presetn`` replace the synchronizer outputs.

Datapath flops have no reset. Control flops reset synchronously, because the
ASAP7 scan flop has no reset pin. The TAP state, instruction register and BIST
start bit are the exception. They use ``DFFASRHQNx1`` flops on
``jtag_trst_n``, because ``jtag_tck`` may be stopped while the TAP is reset.
These flops stay out of scan.

Timing budget
-------------

Timing is closed at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. A
stage gets the period less the following margins.

=================================================== ===========
Item                                                ps
=================================================== ===========
clock period                                        1,000
setup uncertainty                                   30
OCV on the data path, 5% of about 800 ps            about 40
OCV on the uncommon clock path, 2 x 5% of 225 ps    about 22
clock skew                                          up to 80
flop setup at SS                                    about 25
left for clock-to-output and logic                  about 800
=================================================== ===========

About 800 ps is roughly 12 to 14 levels of LVT gates at SS, so a 64-bit adder
or a 32 x 32 XOR matrix row is split where it is long. Trial synthesis must
show every stage within about 5% of the period after placement, with scan
flops, clock gates, OCV and uncertainty included. The known long paths are
the following:

- the CRC cones, split into lane cones and a combine
- the sum tree fan-out
- the four one-cycle loops (running sum, CRC32 state, CRC32c state and
  digest difference)
- the parser's chained word multiplexers, which resolve at most two dependent
  layer steps a cycle
- memory reads, flopped at the wrapper output.

LVT is the default threshold. SLVT is used for the clock buffers and the
worst paths, and is held to 28% of the cells. Hold uses 8 ps of uncertainty.
Every macro input needs about 50 ps of hold at each corner (an estimate from
the typical-only view), so we expect 3,000 to 8,000 hold buffers in front of
the macros.

Every input lands in a flop and every output leaves one, so the port budgets
are met by placement. The one exception is ``m_axis_tready``: a stream
source must decide in the same cycle whether its output flops hold, so the
port reaches the enable of the output clock gate (``u_output_gate``) and the
D inputs of ``m_axis_tvalid``, the skid buffer's valid flop and the packet
counter, through one or two gates. No other clock gate's enable depends on a
port. The skid buffer's gate loads on every beat taken while the output holds
one (a superset of the loads needed, since the skid data is read only while
its valid flop is set), because its copies at several clock taps left
``m_axis_tready`` about 280 ps for 100 um of wire and missed setup at SS in
the fifth whole run. That change is the second RTL freeze (commit 8ba49b7).
The MAC and DMA blocks are balanced to the same clock
insertion as ours, and the port flops must sit near the mean insertion. The
inside figures are what the period leaves before uncertainty and setup.

=============================== ======== =================== =================
Ports                           Clock    Outside the block   Inside the block
=============================== ======== =================== =================
``s_axis_*``                    ``clk``  400 ps              600 ps
``m_axis_*``                    ``clk``  500 ps              500 ps
``apb_*``                       ``pclk`` 5 ns                5 ns
``jtag_tms``, ``jtag_tdi``      ``tck``  20 ns               20 ns
``jtag_tdo`` (falling edge)     ``tck``  10 ns               10 ns
=============================== ======== =================== =================

Area and outline
----------------

The core is a 3:2 rectangle at 50% starting utilization, with the west and
east edges as the long sides. The east edge must hold the four 46.8 um tall
buffer macros in one column, and both long edges carry a stream of about 600
pins. With N cells of average area a and macro area M, the core area, width
and height are

.. code-block:: text

   A = (N * a + M) / 0.5
   W = sqrt(A / 1.5)
   H = 1.5 * W

The macro area comes from the LEF sizes:

.. code-block:: text

   M = 4 * (33.25 * 46.8) + 1 * (16.72 * 21.6) + 3 * (8.36 * 33.6)
     = 6,224.4 + 361.2 + 842.7 = 7,428 um2

We first assumed an average cell area of 0.19 um2, because the design is
rich in flops and XOR gates (an ``SDFHx1`` scan flop is 0.36 um2, an
``XOR2xp5`` 0.13 um2 and a ``NAND2xp5`` 0.06 um2). The floorplan script
takes the measured cell area instead, after the flops are swapped for scan
flops, and that gives 0.143 um2 a cell at three checkers. The outline is
fixed from that figure at RTL freeze.

=============================== ========= ============= ============= ================
Case                            Cells     Cell area     Core area     Core W x H
=============================== ========= ============= ============= ================
first plan                      50,000    9,500 um2     33,860 um2    151 x 226 um
measured, three checkers        112,333   16,059 um2    47,057 um2    177.1 x 265.7 um
=============================== ========= ============= ============= ================

The measured row counts the standard cells of the flow's synthesis without
the macros, and its core is the one that the floorplan script builds, with
the width snapped to a 0.216 um grid. The buffer column needs 187.2 um of
the core height, so it fits with about 78 um to spare.

The outline was fixed at RTL freeze (commit 8afc2ed, 112,828 cells, 16,056 um2
of cells after the scan swap, 49.9% starting utilization). The floorplan
script holds it as constants and stops if a later netlist moves the starting
utilization by more than two points.

======= ================== ============
Outline Width x height     Area
======= ================== ============
core    177.12 x 265.68 um 47,057.2 um2
die     181.44 x 270.00 um 48,988.8 um2
======= ================== ============

The die has a 2.16 um margin on every side. Sign-off holds the die area to
the frozen figure with a goal on ``die_area_um2``.

Floorplan
---------

Data flows from west to east. The sketch shows the bands at the planned
size (not to scale).

.. code-block:: text

                       north: scan_en, scan_mode, scan_in, scan_out
          +---------------------------------------------------------------+
          | ingress | sum tree  | u_lanes0, u_lanes1 | result    | u_buf3 |
          | flops   | CRC cones | layer checkers     | queue     +--------+
   s_axis |         | u_crcres  |                    | u_context | u_buf2 | m_axis
   clk -> | parser  |           |                    | egress    +--------+
          |         |           |                    | flops     | u_buf1 |
          |         |           |                    |           +--------+
          | APB, TAP, BIST sequencer, reset synchronizers         | u_buf0 |
          +---------------------------------------------------------------+
                       south: apb_*, jtag_*, rst_n

The ingress flops and the parser sit along the west edge. The sum tree and
the CRC cones take the west-centre band, held together next to the ingress
flops by placement regions, with ``u_crcres`` beside them. The lane-sum
memories and the checkers take the centre. The result queue, ``u_context``
and the egress flops sit just west of the buffer column. APB, TAP, the BIST
sequencer and the reset synchronizers sit along the south edge.

All eight macros are placed in R0, which puts their pins on the west face,
towards the data that feeds them. The four buffer macros form a column
against the east edge of the core, stacked about 2 um apart around the
middle of the edge. Each macro keeps a 2 um halo. A strip about 10 um wide in
front of each pin face holds the macro's collar, read flops and hold
buffers, and the placer fills it only to half, to leave room for hold
repair. The strips take about 3,100 um2 in all (10 um times the pin faces,
4 x 46.8 + 3 x 33.6 + 21.6 um).

The stream pins take the long edges, with ``s_axis_*`` (579 pins) and
``clk`` at the midpoint on the west edge and ``m_axis_*`` (643 pins) on the
east edge. They are on M6, because the macros block M1 to M4 over the buffer
column and M6 is the horizontal layer that crosses it. ``apb_*``,
``jtag_*`` and ``rst_n`` are on the south edge and the scan ports on the
north edge, on M5.

Signals route on M2 to M7, with M1 used only inside the cells. M8 and M9
carry power alone.

Power grid and IR drop
----------------------

The block is fed from the chip's bump array, which has a 50 um pitch with
VDD and VSS in a checkerboard. Chip integration places the block so that a
VDD bump centre lies 25 um (half a pitch) in from the core's south-west corner
in both directions, which is (27.16, 27.16) um from the die origin. The
frozen core then holds 4 columns by 5 rows of bumps, ten of each rail.

====== ============= ===============================
Column Centre x (um) Rails in rows 0 to 4
====== ============= ===============================
0      27.16         VDD, VSS, VDD, VSS, VDD
1      77.16         VSS, VDD, VSS, VDD, VSS
2      127.16        VDD, VSS, VDD, VSS, VDD
3      177.16        VSS, VDD, VSS, VDD, VSS
====== ============= ===============================

Row r has its bump centres at y = 27.16 + 50 r um.

The two copies of the block on the NIC must both keep this alignment, so
their origins are a whole number of bump pitches apart and neither is
mirrored. Column 3 stands only 2.1 um inside the core's east edge, so the
straps under each bump are placed to one side of its centre. Under every
bump column a VDD M9 strap runs from 3 um to 1 um west of the centre and a
VSS strap from the centre to 2 um east, and every bump row has the same pair
on M8. Both straps therefore lie under the pad, and its V9 vias must land
only on the strap of its own rail. Sign-off feeds each bump at one 2 um
square where its rail's M9 and M8 straps cross, at (x - 2, y - 2) for VDD
and (x + 1, y + 1) for VSS.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 14 30 22

   * - Layer
     - Direction
     - Width (um)
     - Pair pitch (um)
     - Role
     - Routing tracks taken
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rails
     - none beyond the cells
   * - M5
     - vertical
     - 0.12
     - 2.7, over macros 1.08
     - rails up to the straps, macro M4 pins
     - 14%, over macros 36%
   * - M6
     - horizontal
     - 0.288
     - 2.7
     - straps
     - 28%
   * - M7
     - vertical
     - 0.288
     - 2.7
     - straps
     - 28%
   * - M8
     - horizontal
     - 2.0
     - 6.25
     - mesh under the bump rows
     - power only
   * - M9
     - vertical
     - 2.0
     - 6.25
     - mesh under the bump columns, block pins
     - power only

A track counts as taken when a minimum-width wire on it would stand closer to
a strap than the minimum spacing. The first grid took 7%, 14% and 7% of M5,
M6 and M7, and the first global route used 28%, 12% and 12% of what was
left, so the denser straps leave ample room.

The limit is 3% static drop per rail at 1.25 times the power of line-rate
traffic. Static drop scales with current, so that is 2.4% (about 17 mV of
the typical 0.7 V supply) at the workload's own power, which is what
sign-off measures. The block is one level fed straight from the bumps, so it
takes the whole limit.

The power comes from the bench's workload run (``+test=workload``). It is
line-rate, minimum-size tunneled traffic with every check on and
``m_axis_tready`` held high, made of two-beat VXLAN packets (IPv4 with TCP
inside IPv4), one every second cycle. Sign-off adds the SRAM power at 1 GHz,
2.0 mW for each 64x256 and 0.8 mW for each 128x64, to what the macros'
typical Liberty views state, so the eight macros count 42.1 mW of the
120.4 mW. The drop is therefore an estimate, and the run record *Static IR
drop and the power grid* gives it.

The sizes follow from the current. The workload draws 120.4 mW in sign-off,
which is 172 mA in each rail, or about 17 mA a bump. Most of the drop is the
spread of each bump's current through the M8 and M9 mesh, about (I R / 2 pi)
ln(a / r) for a feed of radius r and bumps of one rail a apart. M8 and M9 are
at most 2 um wide and need 1 um between wide straps, so a VDD and VSS pair
fits into 6.25 um (an eighth of the bump pitch). Each rail then covers 32% of
both layers, which at sign-off's 0.401 ohm a square gives 1.25 ohm a square
in each direction. With a = 71 um (the diagonal of the checkerboard) and r =
1 um a bare mesh would lose about 3.4 mV times ln 71, some 14 mV of the 17 mV
allowed. So M8 and M9 are as full as the rules allow, and the M6 and M7
straps add about a sixth to their conductance.

Below the mesh, a stack of one cut each from M2 to M5 has about 46 ohm. At a
2.7 um M5 pitch each stack serves about 3 um2 of cells, about 10 uA, which
costs 0.5 mV, and the rails between stacks cost as much again. The macros get
their own M5 straps at 1.08 um over their M4 supply pins. A lane-sum memory
draws about 9 mA, which then enters through seven or eight straps a rail,
each crossing all 45 of the rail's M4 pins.

The worst drop on both rails lies on the west face of the lane-sum pair,
where the macros' clock buffers and read flops crowd the ends of the rows
beside the macro halo. The rows end 2 um short of the macros, so the cells
there reach the straps from one side only, and the centre of the block is as
far from the bumps as any point. Note that a BUFx12f clock buffer draws about
45 uA, so a row end with two of them loses a few millivolts in the rails
alone.

Clock tree
----------

``clk`` enters at the midpoint of the west edge. A root buffer drives a trunk
on M7 and M6 to the centre of the cell area west of the buffer column (about
115 x 226 um at the planned size). From there a two-level H-tree reaches 16
taps in a four by four pattern over that area, so no tap lands on a macro.
Four of the sixteen tap regions hold an SRAM inside their width
(``u_crcres.u_ram`` in two, ``u_lanes0.u_ram`` and ``u_lanes1.u_ram`` in
one each). Each of those gets a tap on either side of the macro, and every
register and clock gate copy goes to the tap on its side, so that no net
below a tap has loads on both sides of a macro. On the eighth whole run a
tree net with loads on both sides of ``u_lanes1.u_ram`` was routed round the
macro's end, because the tracks over it were full, and its registers came
45 ps late (``runs/eighth_pass.rst``). The global route stage stops on any
clock net whose wire capacitance exceeds twice its placement estimate by
more than 5 fF.
The trunk and H-tree use non-default rules of double width and double
spacing. The tree builder makes the leaf clusters below the taps, clock gates
sit next to their registers, and the eleven macro clock pins hang on the
register tree, with the buffer macros served by the eastern taps. A leaf
whose register clock pins span more than 40 um of half perimeter is split
in two after the builder: a copy of its buffer on the same input net takes
one half, and each buffer stands at the centre of its half. A leaf buffer
between two groups of registers 27 um apart gave five clock pins 102.6 ps
of slew at TT against the 60 ps limit on the sixth whole run
(``runs/sixth_pass.rst``).

We aim at 300 ps of insertion at SS, which leaves 50 ps to the 350 ps cap,
with skew under 80 ps. This is an estimate until clock tree synthesis. About
75 ps of it is the root buffer and trunk that every path shares, and about
225 ps lies below the trunk, where two taps' paths part. That uncommon part is
what the timing budget charges with OCV. Clock buffers may be SLVT and count
towards the SLVT share.

``pclk`` and ``tck`` enter on the south edge and drive small trees that the
tree builder makes without a plan of ours. The project's own script measures
the core clock's insertion and skew, the SLVT share, the utilization and the
chain balance after the tree is built.

Test
----

Scan covers every ``clk`` and ``pclk`` flop. The TAP, the reset
synchronizers and the first stages of the crossing synchronizers stay out.
Synthesis maps every flop to ``DFFHQNx1``, with ``DFFHQx4`` barred because
every scan flop of the library has a QN output. A flow script swaps the flops
for ``SDFHx1`` after the floorplan, because ``scan_replace`` crashes on
ASAP7. The chains are stitched by location after global placement
into 16 chains whose lengths are within 5% of each other. Wherever a chain
passes between ``clk`` and ``pclk`` a ``DLLx1`` lockup latch holds the data
for half a cycle, so the skew between the two trees cannot cause a hold
failure in shift. Clock gates are one wrapper (``csum_clock_gate``) around
``ICGx1``, with ``scan_en`` on its test enable. ``scan_mode`` selects the raw
resets.

Memory BIST runs March C- at speed on all eight memories in parallel, started
and read through the TAP. Each collar holds one pipeline stage of address,
data and control beside its macro and compares the flopped read data there.
The sequencer raises ``bist_hold`` to close the ingress after the current
packet, takes the memories (``bist_op.active``) once ``dp_empty`` shows that
every packet has left, and pulses ``bist_flush`` to clear the buffer, slot and
queue pointers when it returns them. A run is 10 operations per word over 128
words, 1,280 operations. A full sequence (reset, IDCODE, instruction scan,
start, polls, stop and the scan that shows done low) takes about 150 ``tck``
cycles at 40 core cycles each, about 6,000 core cycles in all against the
limit of 50,000, and the run itself fits inside the polls.
This is an estimate that the bench's BIST run measures
(``bench_mbist_cycles``).

======== ======== ======== =========== ============= ========================================
Mode     ``clk``  ``pclk`` ``scan_en`` ``scan_mode`` Timed
======== ======== ======== =========== ============= ========================================
func     1 ns     10 ns    0           0             every functional path
shift    10 ns    10 ns    timed       1             scan shift, lockup latches, ``scan_en``
                                                     to every SE pin and test enable
capture  1 ns     10 ns    0           1             at-speed capture with raw resets
mbist    1 ns     10 ns    0           0             every functional and BIST path, as in
                                                     func
======== ======== ======== =========== ============= ========================================

``tck`` is 40 ns in every mode, and each mode's SDC defines all three clocks.
The flow's own SDC leaves ``scan_en`` and ``scan_mode`` free, so that the
shift paths get hold repair, and times ``scan_en`` over ten core periods with
300 ps outside the block. The sign-off modes hold ``scan_mode`` by case
analysis, and ``scan_en`` in every mode but shift, where it is a ``clk`` input
with 30% of the 10 ns period outside the block, like the other ports in shift.

Changes from the first plan
---------------------------

Writing the interface specification settled six cases differently from the
first version of this plan. They are listed with their tests in
*Qomolangma-CSUM design review*.

- UDP with a zero checksum field is not checked over IPv4, and over IPv6 it
  is not checked on the configured tunnel ports and bad otherwise. The parser
  extracts a zero-checksum flag for this.
- The 256-byte limit covers only a layer's start and the end of its L3
  header. The first plan applied it to the whole layer, which would have
  turned off the L4 check for every packet over 256 bytes.
- After every core reset the egress sends one abort beat first, so that the
  DMA discards the packet that the reset cut off.
- The ingress closes for BIST only between packets, and BIST takes the
  memories once every packet has left. A start bit that falls before that
  releases ``s_axis_tready`` and clears nothing.
- The TAP state, instruction register and BIST start bit use
  asynchronous-reset flops, so ``jtag_trst_n`` works while ``jtag_tck`` is
  stopped.
- The reset assertion is synchronized too. The first plan forced
  ``s_axis_tready`` and ``apb_pready`` low asynchronously, which could change
  them inside the setup window of the MAC's or the APB master's flops. Now
  the ready and valid flops are cleared one edge before the logic behind
  them.

Revision 1.1
------------

Revision 1.1 adds ``CTRL.udp6_zero_ok``, moves ``ID`` and IDCODE on, and
mends four faults of 1.0, as *Qomolangma-CSUM interface*, section Revisions,
states. Its RTL, reference model and testbench are release 1.0's with one
patch (``eco/rev1_1.patch``), which make applies to a copy, so release 1.0
keeps its sources and is still built by the same ``make``. The patched copy
goes through the same flow in a build folder of its own, with the pins of
1.0's placement copied shape for shape (``flow/scripts/pins_keep.tcl``), so
chip integration keeps the abstract's pins.

The new bit follows ``l3_check_en`` (bit 45 of ``cfg_t``) through every
register that carries the configuration to the parser's final stage: the
``CTRL`` register itself, the ingress beat copy taken at a packet's first
beat, and the parser's stages 2 to 6. That is seven new flip-flops. The bit
leads ``beat_t`` and stays out of ``cfg_t``, so no 1.0 register changes its
bit position or name.

The fixes are small:

- The core's read data and error flag have no reset and change only when the
  core acknowledges an access. A core reset clears the acknowledge while the
  APB side may still see it through ``u_ack_sync``, and the APB side then
  takes the response that the core read before the reset. This also makes
  the held-data exception of ``ports.sdc`` true across resets, and the
  assertion in ``csum_apb_regs.sv`` holds the response from the acknowledge
  until ``ack_seen`` has fallen, resets included.
- An IPv6 step's reach includes the 8-byte fragment header when the next
  header is 44, so a header that the data end cuts inside its fragment header
  is not checked and nothing inside it is walked.
- An L4 step behind a fragment header keeps the kind that the fragment
  header's next header gives once that byte is in the window, even when the
  L4 header itself is cut, so the slot reads not checked with its type.
- The instruction and the BIST start bit load on the falling edge of ``tck``,
  as IEEE 1149.1 latches a register's parallel output, with their
  asynchronous clear from ``jtag_trst_n`` kept. These two registers and
  ``jtag_tdo`` are the falling-edge flops of the TAP, and none is scanned.

Revision 1.1's flow adds one stage after the threshold swap
(``flow/scripts/eco_fix.tcl``, ``CSUM_FIX=1``): on the extracted parasitics
of the routed layout it repairs hold below 10 ps and puts a buffer beside
the driver of each net with a pin over the slew limit, legalizes the new
cells with every other cell locked, and routes only the nets whose pins
changed. The ECO rounds before it route the whole block again, which moves
every path by a few picoseconds; this stage leaves the other nets' wires as
they are. Release 1.0 goes from the threshold swap to the final stage, as
released.

Revision 1.1 was first built as an ECO on the routed 1.0 database, which the
four fixes would have made a much larger edit. Those scripts stay in ``eco/``
and ran at commit 014daf1 with that commit's patch. They are not part of the
build.
