Release 1.0 signed off with the timed scan_en
=============================================

Since release 1.0, ``signoff/csum.toml`` times ``scan_en`` in the shift mode
(``flow/sdc/shift.sdc``: a ``clk`` input with 3 ns of the 10 ns shift
period outside the block, setup and hold timed to every SE pin and clock
gate test enable, in place of the case analysis that held it at 1) and gives IEEE 1149.1's
rule that TMS is held at 1 while TRST* rises as the reason of the
``jtag_trst_n`` waiver. This record is release 1.0's routed layout signed
off with those constraints.

Layout
------

Release 1.0's layout was built again from a clean checkout of 6333bbf,
whose 1.0 flow is release 1.0's (``make final CPUS=8-14 NUM_CORES=8``,
08:32 to 14:00 on 2026-12-28, beside the 1.1 work). Its figures at sign-off
equal the ninth run's to every recorded digit (setup +11.273 ps at SS, hold
+9.612 ps at FF, wire length 1,017,764 um, 111,884 cells by ``size``).

Runs
----

All three ran on the rebuilt layout at commit 81c4f11, which changes
none of 1.0's RTL, flow or constraints after 6333bbf: the first two in the
rebuilt checkout, moved on to 81c4f11, where no lock was within reach (lock
not applicable), and the third in a checkout of 81c4f11 with the renewed
``runs/signoff.csv`` and the same build folder, where the lock was compared.

============================================== ==========================================================
Run                                            Result
============================================== ==========================================================
``signoff run signoff/csum.toml`` (CPUs 7-14,  27 checks passed, slack 84 of 84 and electrical 25 of 25
4,345 s)                                       among them; SIGNOFF FAIL on ``record``: exceptions 19,
                                               recorded as 20, and timed endpoints 158,020, recorded as
                                               141,400 (the ninth run's, before ``scan_en`` was timed)
``--only constrained,exceptions --record``     constrained 33 of 33, exceptions 3 of 3; renewed the four
(CPUs 0-5 and 7-13, 2,892 s)                   figures of those checks in ``runs/signoff.csv``: timed
                                               endpoints 158,020, exceptions 19, excepted endpoints 4,468,
                                               max delays 1 ns
``signoff run signoff/csum.toml`` (CPUs 0-5    SIGNOFF PASS for ``csum``: 29 checks passed (lock 3 of 3,
and 7-13, 5,246 s)                             slack 84 of 84, electrical 25 of 25, clocks 44 of 44, sdc
                                               44 of 44, constrained 33 of 33, exceptions 3 of 3, record
                                               19 of 19 among them); frozen, antenna, rebuilt, levels and
                                               faults not applicable
============================================== ==========================================================

Both figures moved with the change of ``flow/sdc/shift.sdc`` (commit
83436be), the only change to the constraints since the ninth run: 16,620
endpoints more are timed, and one exception fewer is counted. The first
run's other figures (setup, hold, slew, power, wire length, cells) lay
within 2% of the record.

The worst setup path in the shift mode at SS is ``rst_n`` (+394 ps); the
paths from ``scan_en`` listed in sign-off's setup report of that mode and
corner have 5.75 ns to spare (arrival 4.44 ns, required 10.19 ns).
