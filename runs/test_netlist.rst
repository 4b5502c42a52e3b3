Scan and BIST on the final netlist
==================================

Revision 1.1, last repair layout (c2f9471)
------------------------------------------

Both SDF corners ran on revision 1.1's final netlist after the last repair
on the routed database (``make test-netlist-sdf`` with
``F=build/rev1_1/flow/results/asap7/csum/base/6_final``, its
``csum_scan.txt`` and ``TEST=build/rev1_1/test``; SS max on CPU 14, FF min
on CPU 6, from 15:54 on 2026-12-28, beside sign-off):

=============================== ============================================ ==================
Run                             Result                                       Time
=============================== ============================================ ==================
scan shift, SDF at SS (max)     SCAN SHIFT PASS, 16 chains of 1,035 to       compile 36 s,
                                1,036 cells, 2 lockup latches, 2,080         simulation 11,661 s
                                cycles; scan out settles 0.446 ns after
                                the clock edge
scan shift, SDF at FF (min)     SCAN SHIFT PASS, as above; scan out settles  compile 37 s,
                                0.286 ns after the clock edge                simulation 10,951 s
=============================== ============================================ ==================

Ninth whole run (2372e3d, release 1.0)
--------------------------------------

``make test-netlist`` ran on the ninth run's ``6_final.v`` on CPU 12 during
sign-off, with a scan description written from the same database (see
*Ninth whole run*): SCAN SHIFT PASS (16 chains of 1,034 to 1,035 cells, 2
lockup latches, 2,078 cycles, 505 s of simulation), MBIST TAP PASS on the
clean run (``mbist_cycles`` 2,980) and on the fault run (the stuck bit
reported on ``u_crcres``, 2,960 cycles). Both SDF corners started at 22:21,
each on a CPU of its own (SS max on CPU 13, FF min on CPU 14), with ``F``
and ``SCAN`` named in full and the work folders outside the run's build:

=============================== ============================================ ==================
Run                             Result                                       Time
=============================== ============================================ ==================
scan shift, SDF at SS (max)     SCAN SHIFT PASS, 16 chains of 1,034 to       compile 31 s,
                                1,035 cells, 2 lockup latches, 2,078         simulation 11,417 s
                                cycles; scan out settles 0.455 ns after
                                the clock edge
scan shift, SDF at FF (min)     SCAN SHIFT PASS, as above; scan out settles  compile 31 s,
                                0.287 ns after the clock edge                simulation 10,063 s
=============================== ============================================ ==================

Sixth whole run (8ba49b7 to 0447d6a)
------------------------------------

``make test-netlist`` with ``F`` and ``SCAN`` named in full ran on the
sixth run's ``6_final.v`` on CPUs 13 and 14 beside sign-off (see *Sixth
whole run*): SCAN SHIFT PASS (16 chains of 1,034 to 1,035 cells, 2 lockup
latches, 2,078 cycles, 463 s of simulation), MBIST TAP PASS on the clean
run (``mbist_cycles`` 2,980, fail bits 00000000) and MBIST TAP PASS on the
fault run (the stuck bit reported on ``u_crcres``, ``mbist_cycles`` 2,960).
Both SDF corners (``make test-netlist-sdf``, SS max on CPU 10, FF min on
CPU 11) were started at 03:33 on the same netlist and stopped with that
session. They ran again from 05:30 of the next session, each on a CPU of its
own (SS max on CPU 14, FF min on CPU 13), with ``F`` and ``SCAN`` named in
full and the work folder outside the run's build:

.. code-block:: text

   make test-netlist-sdf F=.../6_final SCAN=.../csum_scan.txt SDF_CORNERS=SS:max CPUS=14 TEST=...
   scan shift: 145349 conditional delays left out of the SDF beside an unconditional one for the same arc
   scan shift: 98912 conditional delays on 24728 cells without an unconditional one, each arc annotated with the span of its conditions
   scan shift: 634281 timing checks left out of the SDF
   scan shift: 125473 cells in 314 wrappers and 2206 in the top for the annotator, 69391 nets between them

=============================== ============================================ ==================
Run                             Result                                       Time
=============================== ============================================ ==================
scan shift, SDF at SS (max)     SCAN SHIFT PASS, 16 chains of 1,034 to       compile 34 s,
                                1,035 cells, 2 lockup latches, 2,078         simulation 10,619 s
                                cycles; scan out settles 0.446 ns after
                                the clock edge
scan shift, SDF at FF (min)     SCAN SHIFT PASS, as above; scan out settles  compile 28 s,
                                0.283 ns after the clock edge                simulation 9,756 s
=============================== ============================================ ==================

The seventh and eighth whole runs' netlists were not simulated with
delays.

SDF runs on the fourth run's netlist (151ae6a)
----------------------------------------------

Icarus's annotator finds each SDF cell by a linear walk of its scope's
children, and each end of an interconnect by a linear search of every object
in the top scope, so on the flat netlist one cell entry took 9 to 30 ms and
one interconnect entry about 20 ms. With 104,000 cell entries and 303,723
interconnect entries that is two hours or more before the first cycle, which
is why both SDF runs of the fourth run stayed silent. Measured on CPU 14 with
a bench of no cycles:

=============================================== ==========================
Load                                            Time
=============================================== ==========================
compile, flat netlist                           22.6 s, 3.2 GB
vvp load without SDF                            24.0 s
plus the first 1,000 cell entries               33.2 s
plus the first 4,000 interconnect entries       103.1 s
whole SDF in 318 parts, cells in wrappers       72.7 s
=============================================== ==========================

``tools/scan_shift.py`` now puts the cells into wrappers of 400 and
annotates one SDF part per wrapper (see *Qomolangma-CSUM production test*,
*Scan*). The SDF is written with three decimals and simulated at 1 fs, where
the old runs rounded every figure to 1 ps and lost most wire delays. The
rewrite also mended three faults that would have failed the old runs had
they finished: XOR and XNOR cells, whose delays are all conditional, were
left with empty ``ABSOLUTE`` blocks that Icarus rejects; the macros' per-bit
paths could not be read; and the wire delays of ``scan_out[6]`` and
``scan_out[7]`` passed through an ``assign`` that Icarus cannot annotate.

Both corners ran on the fourth run's ``6_final`` with ``make
test-netlist-sdf``, each on one CPU beside the fifth whole run.

.. code-block:: text

   scan shift: 140100 conditional delays left out of the SDF beside an unconditional one for the same arc
   scan shift: 99092 conditional delays on 24773 cells without an unconditional one, each arc annotated with the span of its conditions
   scan shift: 634299 timing checks left out of the SDF
   scan shift: 126760 cells in 317 wrappers and 2207 in the top for the annotator, 70019 nets between them

=============================== ============================================ ==================
Run                             Result                                       Time
=============================== ============================================ ==================
scan shift, SDF at FF (min)     SCAN SHIFT PASS, 16 chains of 1,034 and      compile 25 s,
                                1,035 flops, 2 lockup latches, 2,078         simulation 9,464 s
                                cycles; scan out settles 0.324 ns after
                                the clock edge
scan shift, SDF at SS (max)     SCAN SHIFT PASS, as above; scan out settles  compile 25 s,
                                0.510 ns after the clock edge                simulation 10,016 s
=============================== ============================================ ==================

With exact delays nearly every event falls on a time of its own, and 89% of
the simulation time goes to Icarus's event scheduler, so a corner takes two
and a half hours or more. The fifth run's netlist was not simulated with
delays, since its layout differs from the fourth's only in ECO buffers.

Fourth whole run (036da4b)
--------------------------

The production test ran on ``6_final.v`` of the fourth whole run (see
*Fourth whole run*), with the chain description traced from its
``6_final.odb`` by ``flow/scripts/scan_description.tcl``, each run on a CPU of
its own beside the sign-off run. Icarus now takes that netlist as written.

.. code-block:: text

   make test-netlist F=.../6_final SCAN=.../csum_scan.txt CPUS=8
   make test-netlist-sdf F=... SCAN=... CPUS=7 SDF_CORNERS=SS:max
   make test-netlist-sdf F=... SCAN=... CPUS=6 SDF_CORNERS=FF:min

=============================== ============================================ ============ ==================
Run                             Result                                       Time         Figure
=============================== ============================================ ============ ==================
scan shift, zero delay          SCAN SHIFT PASS, 16 chains of 1,034 and      8 min        2,078 shift cycles
                                1,035 flops, 2 lockup latches checked
BIST pass run, ``--extended``   MBIST TAP PASS: IDCODE 0x1C5D0001, abort,    5 min        ``mbist_cycles`` 2,980
                                clean run, fail bits 00000000
BIST fault run, ``u_crcres``    MBIST TAP PASS: fail bits 01000000, the      3 min        ``mbist_cycles`` 2,960
                                stuck bit reported on ``u_crcres``
scan shift, SDF at SS (max)     see below
scan shift, SDF at FF (min)     see below
=============================== ============================================ ============ ==================

.. code-block:: text

   SCAN SHIFT PASS
   scan shift: 16 chains of 1034 to 1035 cells and 2 lockup latches, 2078 cycles
   MBIST register 00000000111 after 3 polls: start 1 done 1 pass 1 fail 00000000
   FIGURE mbist_cycles 2980
   MBIST TAP PASS: pass, 2980 cycles
   MBIST register 01000000011 after 3 polls: start 1 done 1 pass 0 fail 01000000
   FIGURE mbist_cycles 2960
   MBIST TAP PASS: fail reported on u_crcres, 2960 cycles

The SDF of each corner was written by ``tools/write_sdf.tcl`` from the routed
database and its SPEF, one corner to an OpenROAD session. The scan test
leaves out the conditional delays and timing checks (239,192 and 398,064 of
them), because Icarus rejects the whole file on a ``COND`` entry, and both
runs compiled with Icarus's warning that timing checks are not supported.
Both SDF runs were still inside the simulator, with nothing in their logs,
more than two hours after they started, and ended with the session, so
neither has a result. Only the zero-delay scan run stands for this netlist.

First full pass (8afc2ed)
-------------------------

These runs put the production test of *Qomolangma-CSUM production test* on
the final netlist of the first whole pass (the layout of 8afc2ed, see
*First full pass at three checkers*). Because the netlist written by that
pass has a net named like a cell, which Icarus rejects, every run used the
copy with renamed nets that the sign-off reruns used (``6_final_netnames.v``,
the same cells and instance names) and the scan description traced from that
pass (``csum_scan.txt``). The SDF files were written from the original
``6_final.odb`` with its ``6_final.spef``, which carry the same instance names.
All runs were on one CPU shared with other jobs, so the times below are
CPU times.

Results
~~~~~~~

=============================== ============================================ ============ ==================
Run                             Result                                       CPU time     Figure
=============================== ============================================ ============ ==================
scan shift, zero delay          SCAN SHIFT PASS, 16 chains of 1,035 and      9 min 46 s   2,080 shift cycles
                                1,036 flops, 2 lockup latches checked
scan shift, SDF at SS (max)     not finished in this session                 over 18 min
scan shift, SDF at FF (min)     not finished in this session                 over 11 min
BIST pass run, ``--extended``   MBIST TAP PASS: IDCODE 0x1C5D0001, BYPASS    6 min 33 s   ``mbist_cycles`` 2,980
                                on 1111 and 0110, abort, clean run
BIST fault run, ``u_crcres``    MBIST TAP FAIL: fail bits 0100000x           2 min 26 s   no figure
BIST fault run, ``u_crcres``,   MBIST TAP PASS: fail bits 01000000           2 min 53 s   ``mbist_cycles`` 2,960
models with the check split
BIST pass run, ``--extended``,  MBIST TAP PASS, as above                     6 min 6 s    ``mbist_cycles`` 2,980
models with the check split
=============================== ============================================ ============ ==================

The pass and fault runs were each made with flip-flop models of no
clock-to-output time and again with 10 ps, and each gave the same result
both times. The CPU times are those of the 10 ps runs. The two runs with the
split check (see *Unknown fail bit*) were made with 10 ps flip-flops on a CPU
of their own.

Scan shift
~~~~~~~~~~

The zero-delay run loaded the chains for 2,080 cycles (twice the longest
chain plus 8) and compared every ``scan_out`` bit from the first bit's
arrival, then the state of all 16,572 flops and both lockup latches
(``scan_lockup_3_0`` and ``scan_lockup_4_0``) in the cycle in which the chains
were full. It ran without a mismatch:

.. code-block:: text

   SCAN SHIFT PASS
   scan shift: 16 chains of 1035 to 1036 cells and 2 lockup latches, 2080 cycles

Icarus accepts the OpenROAD SDF once two things are dealt with, both in
``tools/scan_shift.py``. Its SDF reader splits escaped names such as
``u_buffer\.arrived_index\[0\]\$_SDFF_PP0_`` at the dots, so the netlist and
the SDF are copied with every escaped name made a plain identifier, and it
ignores the SDF ``TIMESCALE`` and reads the figures in the time unit of each
module, so the cell models, the netlist copy and the bench use 1 ps. A small
case checked both: with the names left escaped the annotator reported
``Cannot find u_x in scope``, and with a 1 ns unit a 2,000 ps path took
2,000 ns. Both SDF files annotated without an error, and Icarus warned that
timing checks are not supported (the delayed signals of ``$setuphold`` become
copies of the originals) and that six ``ifnone`` paths of the clock gate are
not supported. The SS and FF runs had used more than 18 and 11 minutes of CPU
when this record was written and had not finished, so they have no result
here.

Memory BIST
~~~~~~~~~~~

The first pass run stopped at the abort check with ``CORE_STATUS``
0x00000008: BIST had not taken the memories. After a core reset the ingress
drops beats up to the next ``tlast`` and counts that as an open packet, so
with the MAC idle BIST waits for a last beat. The specification says the
ingress closes "at once if no packet is open", and does not say whether the
drop after reset is one. The testbench now sends one beat with ``tlast``
after the resets, and *Qomolangma-CSUM production test* makes it step 1 of
the procedure. With that beat the pass run gave:

.. code-block:: text

   IDCODE 1c5d0001 at cycle 1860
   IDCODE 1c5d0001 at cycle 7580
   abort at cycle 10040: memories returned
   MBIST register 00000000111 after 3 polls: start 1 done 1 pass 1 fail 00000000
   FIGURE mbist_cycles 2980
   MBIST TAP PASS

2,980 cycles is 74 ``tck`` cycles of 40 ``clk`` cycles plus the 20 cycles
before the first TAP edge, against the limit of 50,000, and agrees with the
testbench's RTL figure of 2,960.

The fault run, in which BIST runs first after reset, failed:

.. code-block:: text

   MBIST register 0100000x011 after 3 polls: start 1 done 1 pass 0 fail 0100000x
   ERROR at 4820 ns: BIST reports pass 0 fail 0100000x, expected pass 0 fail 01000000

The stuck bit in ``u_crcres`` was found (fail bit 9), but the fail bit of
``u_buf0`` is unknown. A dump of a run without the fault shows the same: the
collar's fail flip-flop of ``u_buf0`` takes X at 3,039.5 ns, in the first
read of element ⇑r0,w1, from the wrapper's read flops, which hold X because
the macro's read data stays unknown two cycles longer than that of
``u_buf1`` to ``u_buf3``. The four macros have the same ``ce_in``, ``we_in``,
address and (all zero) write data at the first ⇑w0 write at 2,910.5 ns. Giving
every flip-flop model a 10 ps clock-to-output, so that no macro can sample an
input in the same instant as the flop that drives it moves, did not change
the result. A run that follows an aborted run (the pass run above) reports
no unknown bit.

Unknown fail bit
~~~~~~~~~~~~~~~~

The unknown bit comes from the simulator and the macro models, not from the
design. Both ``fakeram7`` models guard an access with
``$isunknown({we_in, addr_in})``. In Icarus 13.0 ``$isunknown`` tests every
bit of the 32-bit words that hold its argument, and for a concatenation the
bits above its width (bits 7 to 31 here) are not cleared. They hold whatever
the simulator last left there, so the test can report unknown for inputs that
are all 0 or 1. The model then drops the write and makes ``rd_out`` unknown.
A small case shows it, with every bit of the operands set to 0:

.. code-block:: text

   $isunknown of a 7-bit concatenation      1
   $isunknown of a 32-bit concatenation     0
   $isunknown of a 38-bit concatenation     1
   $isunknown(a), $isunknown(b)             0 and 0
   $countones of the 7-bit concatenation    1

Which instance is hit depends on the simulator's memory layout, not on the
netlist. A probe that printed the macro inputs of ``u_buf0`` and ``u_buf1``
at each clock edge from 2,910.5 ns showed ``ce_in``, ``we_in``, ``addr_in``
and ``wd_in`` known and equal, and in a run that printed the memory words,
word 0 of ``u_buf0`` stayed unknown through ⇑w0 and ⇑r0,w1 while that of
``u_buf1`` was written. A print inside the model moved the fault to all four
buffer macros (fail bits ``0100xxxx``). The regfile model tests its single
address vector and is not affected, so ``u_lanes0``, ``u_lanes1`` and
``u_crcres`` never showed it.

The RTL gives the same picture. Icarus does not read the RTL itself (packed
array parameters in the CRC combine stage), so the RTL was elaborated with
Yosys and its slang front end (``proc`` and ``bwmuxmap`` only, macros as
black boxes) and run with the same testbench and models:

=============================================== ============================ ====================
RTL run                                         Fail bits                    Result
=============================================== ============================ ====================
fault ``u_crcres``, models as they are          ``x100xxxx``                 FAIL
fault ``u_context``, models as they are         ``1000xxxx``                 FAIL
``--extended``, models as they are              ``00000000``                 PASS, 2,980 cycles
fault ``u_crcres``, check split                 ``01000000``                 PASS, 2,960 cycles
fault ``u_context``, check split                ``10000000``                 PASS
fault ``u_buf0``, check split                   ``00000001``                 PASS, 2,960 cycles
no fault, first run after reset, check split    ``00000000``                 PASS, 2,960 cycles
=============================================== ============================ ====================

Exactly the five instances of the two ``fakeram7`` models (fail bits 0 to 3
and 7) read unknown, and none of the regfile instances.

The fix is in the models: the guard tests each input on its own,
``$isunknown(we_in) || $isunknown(addr_in)``, which has the same meaning and
hides no unknown input. With that change the netlist gave:

.. code-block:: text

   MBIST register 01000000011 after 3 polls: start 1 done 1 pass 0 fail 01000000
   FIGURE mbist_cycles 2960
   MBIST TAP PASS: fail reported on u_crcres, 2960 cycles

and the ``--extended`` pass run gave the same lines as before, with
``mbist_cycles`` 2,980. The pass run made before the fix still stands,
because a dropped read gives unknown data and a dropped write shows at the
next element's read of that word, unless the word already held the value.
The failing fault run in the table stays as it was run.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check was run once on an input that must fail. A description with the
lockup latch of chain 4 removed, and one naming ``scan_lockup_3_9``, a latch
that is not in the netlist, gave:

.. code-block:: text

   SCAN SHIFT FAIL: lockup_dropped.txt:5203: chain 4 lists 0 lockup latches, not 1
   scan_shift_tb.v:23912: error: Unable to bind wire/reg/memory `dut.scan_lockup_3_9.Q' in `scan_shift_tb'
   SCAN SHIFT FAIL: iverilog failed, see .../compile.log

A netlist copy with the ``jtag_tdo`` output buffer (``output902``) made an
``INVx2`` gave a wrong IDCODE, and the script failed on it and on the missing
figure. The fault run above is a BIST run whose fail bits differ from the
expected ones and failed in the same way:

.. code-block:: text

   ERROR at 380 ns: jtag_tdo is 1 in Run-Test/Idle after reset
   ERROR at 1860 ns: IDCODE reads e3a2fffe, expected 1c5d0001
   MBIST TAP FAIL: the bench reports errors, 0 mbist_cycles figures in the log, expected one

With the split check, the netlist fault run on ``u_crcres`` told to expect
``u_buf0`` (``--expect u_buf0``) failed as it must:

.. code-block:: text

   MBIST register 01000000011 after 3 polls: start 1 done 1 pass 0 fail 01000000
   ERROR at 4820 ns: BIST reports pass 0 fail 01000000, expected pass 0 fail 00000001
   MBIST TAP FAIL: the bench reports errors, 0 mbist_cycles figures in the log, expected one

Second whole run's netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make test-netlist`` on the final netlist of the second whole run (e7473f9,
its own scan description), with the corrected SRAM models, on one CPU:

====================================== ============================================
Run                                    Result
====================================== ============================================
Scan shift, zero delay                 SCAN SHIFT PASS
BIST pass run (``--extended``)         MBIST TAP PASS, ``mbist_cycles`` 2,980
BIST fault run (``u_crcres``)          MBIST TAP PASS, fail reported on u_crcres, 2,960
====================================== ============================================

Not run
~~~~~~~

- The SDF runs at SS and FF did not finish in this session (see above).
- ``make test-netlist`` on the final netlist of 0e1af57 was started, with a
  scan description traced from its database, and had not finished.
- The capture cycle is not simulated (see the test document).
- With the split check the netlist ran the ``u_crcres`` fault, the
  ``--extended`` pass run and the wrong expectation only. Of the other seven
  fault targets, ``u_context`` and ``u_buf0`` were run on the elaborated RTL
  and the rest not at all.
- The scan shift runs do not depend on the macro models and were not
  repeated.
- The memory models are typical-only behavioural views, so the BIST figures
  are cycle counts and say nothing about the macros' timing.
