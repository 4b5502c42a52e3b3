Surviving mutants of the first whole sign-off run
=================================================

The mutants check of the first whole sign-off run caught 26 of the 30 mutants
of the all-module draw and 18 of the 20 of the control draw, which meets both
bars. Six survived and were listed only as believed unobservable: 3, 9, 17 and
31 from the all-module draw, 103 and 108 from the control draw. We read each
changed line in its context and then either wrote a test that fails on the
mutant or tried to prove the mutated design equal to the original.

======= ====================================== ========================== ============================================
Mutant  Change                                 Verdict                    Settled by, result
======= ====================================== ========================== ============================================
3       result queue ``empty``: the four count equivalent at the block's  new check in the stream unit bench, fails on
        terms stuck at 1, leaving              ports by argument, seen at the mutant and passes on the RTL; block-level
        ``~read_returned``                     the queue's own port       proof not attempted, open
9       Geneve mark of beat word 21 (bytes 42  equivalent by argument     ``formal/mutant9.sby`` undecided, open
        and 43) stuck at 1 in the outer L4
        step's marks
17      ``offset[15]`` inverted in             differs at the parser's    parser-level proof fails, block level open
        ``offset - 16'sd7`` of the outer L4    ports, block level open
        step's ``fits_fragment``
31      flop output ``outer[5].ip.ihl[1]``     equivalent                 ``formal/mutant31.sby`` PASS
        inverted for every reader
103     ``ready`` stuck at 1 in                equivalent by argument     ``formal/mutant103.sby`` undecided, open
        ``ready && in_window`` of the second
        inner Ethernet step's result
108     ``bist_flush`` never pulses            differs only in cycle      existing control unit bench fails on the
                                               timing after BIST, which   mutant and passes on the RTL
                                               the interface leaves free
======= ====================================== ========================== ============================================

How the proofs are built
------------------------

Each proof in ``formal/`` makes its mutated copy at run time with
``formal/mutate.py`` from the RTL file and a short change list kept in the
``.sby`` file, so only the original RTL is committed. The copy is renamed
(``csum_parser_mutant`` and, where the change sits in a step module, that
module too), and ``formal/parser_miter.sv`` puts the original and the mutated
parser behind one ``csum_ingress`` and asserts that every parser output is
equal in every cycle. The ingress's inputs are free apart from the stream rules
of the interface (``tkeep`` contiguous from byte 0, and below all ones only on
a last beat), and every register of both copies starts at zero, as in the
sign-off tool's own proof. A start from other power-up contents is therefore
not covered. The ingress's clock gate needs ``multiclock on``. The engine is
``abc lcorr; pdr`` with ``aigsmt z3``: latch correspondence merges the
registers that the two copies share, and PDR proves what is left.

``make proofs`` runs every ``formal/mutant*.sby`` with a time limit
(``PROOF_SECONDS``, 1200 s) and fails on any result other than PASS, so an
undecided or timed-out proof fails the target. It was seen to fail on the
parser-level proof of mutant 17, which has a counterexample::

    SBY 23:59:22 [.../mutant17] summary:   failed assertion parser_miter._witness_.check_9614 at parser_miter.sv:128.5-128.33 step 19
    SBY 23:59:22 [.../mutant17] DONE (FAIL, rc=2)

and make exited with status 2. On mutant 31 it printed ``mutant31: PASS``
after 74 s on one CPU.

Mutant 3
--------

``dp_empty`` is the AND of the ingress, check, buffer, queue and egress idle
terms, and BIST reads it only in its drain state. A result waits in the queue
only while its packet's last beat is still in the elastic buffer or the
egress, because the egress takes a last beat and its result together. So the
queue's count terms look redundant at the block's ports. A proof has to count
the last beats held in the 128-entry side FIFO against the results held in
the queue and the check pipeline, and we did not attempt it, so mutant 3 stays
open at the block level.

At the queue's own port the mutant is plain to see. The stream unit bench
(``tb/unit/stream``) now fails when ``u_queue.empty`` is high while the queue
holds a result. On the mutated RTL that check fired from cycle 125 on
(``line_rate`` 1,199 errors, ``backpressure`` 12,343, ``bist`` 4,436). On the
RTL all six stream tests pass. The sign-off bench does not see this check, so
the sign-off count does not change.

Mutant 9
--------

The outer L3 starts at byte 14, 18 or 22 and its L4 starts a multiple of four
bytes later, so the UDP destination port always sits at an offset of 0 modulo
4. The mutated mark (bytes 42 and 43 of a beat, and its copy in the tail of
the next beat's window) sits at 2 modulo 4 and is never selected while the
step is pending. The proof did not finish: PDR was still at frame 15 when the
1200 s limit ended the run. That run used the miter before the stream rules
were added, which do not bear on this argument. Mutant 9 stays open.

Mutant 17
---------

The changed bound matters only for an outer IPv6 fragment header in a
one-beat frame that ends before the fragment header's next-header byte. The
outer L4 step then ends as opaque instead of absent, and the final judgement
masks that because the L4 start lies beyond the frame's data. But the step's
result stays in ``tunnel[3]`` to ``tunnel[6]`` after the packet, and the
digest record at stage 5 is formed in every cycle, so ``dig_checkable``
differs in a later cycle in which ``dig_valid`` is low. The parser-level proof
found exactly that at step 19, after a 43-byte IPv6 frame whose fragment
header's next-header byte (offset 54) lies past its end.
The CRC engine uses a record only through ``current_valid``, so the mutant is
probably invisible at the block's ports, but a proof has to include the CRC
engine and was not run. Mutant 17 stays open. Its parser-level ``.sby`` is not
kept, since it can only fail.

Mutant 31
---------

The outer level's ``ihl`` is used only for that level's header end in the
test against offset 256. The outer L3 starts at byte 22 at the latest and its
header is at most 60 bytes, so that test never depends on ``ihl``. The proof
passed: latch correspondence merged every register and PDR closed at once::

    engine_0: Property proved.
    summary: engine_0 (abc pdr) returned PASS

Mutant 103
----------

The mutated result differs only when the second inner Ethernet step ends at
a last beat before its type field has arrived. The reach is then past the
frame's data, so ``second_l3_present`` at stage 8 is low and masks the
result. The proof did not finish: PDR was at frame 19 after about 14 minutes
and the run was stopped, on the miter before the stream rules were added. It
was not rerun with them. Mutant 103 stays open.

Mutant 108
----------

Without ``bist_flush`` the elastic buffer, slot and queue pointers keep their
values across a BIST run. The buffer and the queue are empty then, so the only
change at the block's ports is the phase of the alternating write and read
cycles of the buffer and the context memory, which can move later beats by one
cycle within the latency limit. The interface leaves that timing free, so no
test of the sign-off bench can catch it. The control unit bench
(``tb/unit/ctrl``) already counts the flush pulses and fails on the mutant::

    mbist:        ERROR 4471.5 ns: 0 flush pulses, 1 runs
    abort_during: ERROR 2151.5 ns: abort during the run: 0 flushes, 1 runs

Both tests pass on the RTL.

Not run
-------

``make proofs`` was not run over all three kept proofs with the final miter,
and with 9 and 103 undecided it is expected to fail. The mutated copies for
the unit benches (3 and 108) were made by hand in a build folder and are not
kept. No proof covers a 64-bit sum.
