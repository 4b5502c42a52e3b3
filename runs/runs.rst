Runs
====

One row per run that decided something. Figures at SS, func mode, ideal
clocks, with scan flops, clock gates, 5% derates and uncertainty.

=========== ======================= ========= ============ ======== ========== ===== ========== =====================
Commit      Stage reached           WNS (ps)  TNS (ns)     Hold     Overflow   DRC   Cells      Record
=========== ======================= ========= ============ ======== ========== ===== ========== =====================
scratch     placement               +226      0            -17.9    not run    -     about 35k  scratch netlist
ca98d9f     placement               -660.2    -135.9       -3.7     not run    -     112,149    trial_netlist.rst
ca98d9f     clock tree, repair      -518      -155.9       -32      not run    -     145,362    trial_netlist.rst
a947f4a     placement (CI clone)    -67.3     -6.04        -5.7     not run    -     117,718    trial2.rst
7102a31     placement (CI clone)    -18.7     -0.28        -3.1     not run    -     119,295    trial2.rst
a7c5fce     placement (CI clone)    -15.4     -0.30        -7.6     not run    -     112,828    first_pass.rst
8afc2ed     clock tree, repair      +1.1      0            +9.4     not run    -     112,828    first_pass.rst
8afc2ed     global route, repair    +0.2      0            -6.9     0          -     112,828    first_pass.rst
8afc2ed     detailed route, round 8 -         -            -        -          1,067 112,828    first_pass.rst
8afc2ed     GDS, whole signoff run  -49.8     -3.36        -193     0          0     112,828    first_pass.rst
0e1af57     make signoff, clean     -49.8     -3.36        -23.9    0          0     112,828    make_pass.rst
e7473f9     make signoff, ECO       -33.8     -0.37        +4.2     0          0 (4) 112,762    second_pass.rst
fb2ab7f     make signoff, ECO, vt   +4.2      0            -6.7     0          0     112,388    third_pass.rst
f8e85ea     clock tree (stopped)    -         -            -        not run    -     -          fourth_pass.rst
036da4b     make signoff, ECO, vt   -13.1     -0.013       -6.9     0          0     112,396    fourth_pass.rst
afe3686     make signoff, ECO, vt   -10.3     -0.010       -7.3     0          0     112,396    fifth_pass.rst
16cb926     touch stage (trial)     +8.7      0            +4.7     -          109   112,396    fifth_pass.rst
0447d6a     make signoff, ECO, vt   +6.77     0            +2.88    0          0     111,884    sixth_pass.rst
20377b4     make signoff, ECO, vt   -40.76    -0.54        -3.06    0          0     111,892    seventh_pass.rst
dc78b62     make signoff, ECO, vt   +23.04    0            +10.97   0          0     111,892    eighth_pass.rst
2372e3d     global route (trial)    +20.53    0            +10.0    0          -     111,892    ninth_pass.rst
2372e3d     make signoff, ECO, vt   +11.27    0            +9.61    0          0     111,892    ninth_pass.rst
6e226b3     ECO 1.1, repair stopped +11.27    0            -9.64    -          0     +43 -7     rev1_1.rst
f7127e6     ECO 1.1, no repair      +11.27    0            +9.61    -          0     +43 -7     rev1_1.rst
c8a9dce     ECO 1.1 final, partial  +11.27    0            +9.61    -          0     +43 -7     rev1_1.rst
uncommitted 1.1 global route (stop) -         -            -        clock      -     111,665    rev1_1_layout.rst
ca1e52e     1.1 global route (stop) +10.52    0            +10.0    clock      -     111,665    rev1_1_layout.rst
8ea7090     1.1 layout, sign-off    +23.92    0            -4.39    0          0     111,665    rev1_1_layout.rst
c2f9471     1.1 last repair, s-off  +23.92    0            +0.81    0          0     111,665    rev1_1_layout.rst
6333bbf     1.0 rebuild, s-off      +11.27    0            +9.61    0          0     111,884    release1_0_resign.rst
=========== ======================= ========= ============ ======== ========== ===== ========== =====================

Area: the second row's core is 176.04 x 264.06 um, the fourth 178.2 x 267.3 um,
both 3:2 at 50% starting utilisation.

The fb2ab7f row gives setup in func at SS; shift mode read -2.27 ns on one
port path from the held-data bound (see its record). Hold is at FF. The
f8e85ea run was stopped when CI failed on that commit, and the 036da4b and
afe3686 rows give setup at SS in func and hold at FF. The afe3686 run ended
its flow at 151ae6a, which has the same flow. The touch trial's figures are
the flow's own STA on a layout with 109 routing violations. The 0447d6a
run started from a clean checkout of 8ba49b7 (second RTL freeze) and moved
on at stage boundaries to 0447d6a (see its record); its slack is sign-off's,
and it fails on slew (17 pins of one net) and clock-pin slew (5 pins of one
leaf net). The 20377b4 run's slack is sign-off's, but its final netlist
named ten cells and their nets alike, so Yosys and Icarus refused it and
the split leaves were timed without their wires (see its record). The
dc78b62 run is the first SIGNOFF PASS; its own clock report fails on
insertion and skew (see its record). The 2372e3d trial ran the tree and
global route stages on the eighth run's placement, and its slack is the
flow's own after the global route's repair. The 2372e3d whole run is
SIGNOFF PASS with every own check passing, the clock report included.
The ECO 1.1 rows are the revision 1.1 ECO on the 1.0 rebuild of
2026-12-27: slack is sign-off's where the record quotes it (+11.27 ps at
SS, +9.61 ps at FF on the last) and the repair stage's for the first (-9.64
ps of hold at FF on one new chain link), and the cells column gives the
cells added and removed against release 1.0.
The 1.1 rows are revision 1.1 laid out again from its patched RTL. The first
two stopped at the global route's clock detour check ("clock" in the
overflow column). The first ran the flow of ca1e52e without its tree fix of
the dummy loads, before that commit, and the second ran ca1e52e, whose
slack is the flow's after the global route's repair. The third row's setup is the flow's own after the last
ECO round, and its hold is sign-off's at FF on one endpoint. The last
repair row gives sign-off's slack, setup at SS in func and hold at FF in every mode
(the same at 81c4f11, SIGNOFF PASS). The 1.0 rebuild row is release 1.0's
layout built again from a clean checkout of 6333bbf and signed off at
81c4f11 with the shift mode's timed ``scan_en``; its slack is sign-off's.
