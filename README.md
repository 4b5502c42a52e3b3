# Qomolangma-CSUM

Qomolangma-CSUM (`csum`) is the receive checksum and CRC verifier of one 400G
SmartNIC port. It takes 512-bit AXI4-Stream beats from the MAC, finds up to six
header layers (outer and inner IPv4 or IPv6, UDP or TCP, VXLAN and Geneve),
checks the IPv4 header and TCP/UDP checksums, the Ethernet FCS and one CRC32c
digest span, and passes each packet to the DMA engine with its results in
`m_axis_tuser` on the last beat. Configuration is over APB, and memory BIST runs
through an IEEE 1149.1 TAP. The block is one flat level in ASAP7 at 1.0 GHz with
eight SRAM macros.

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), and the review table in
[doc/design_review.rst](doc/design_review.rst).

![Routed layout, ninth whole run (2372e3d)](runs/ninth_pass_route.png)

Release 1.0's cell density in 5 um bins, white empty to dark blue at 80% or
more of the bin (most reads 0.905), with the eight SRAM macros in grey
(`make density-picture`, rebuild of 2372e3d on 2026-12-27):

![Cell density and macros, release 1.0](runs/release1_0_density.png)

## Status

**Release 1.0** is commit **2372e3d** (RTL freeze **8ba49b7**), signed off
by the ninth whole `make signoff` from a clean checkout: **SIGNOFF PASS** for
`csum` (28 checks pass, six not applicable, recorded in `runs/signoff.csv`),
every own check passing, and `signoff run signoff/csum.toml --release` on
the same build giving SIGNOFF PASS (29 checks)
([runs/ninth_pass.rst](runs/ninth_pass.rst)). Its figures are the 1.0
column below.

**Revision 1.1** adds `CTRL.udp6_zero_ok`, moves `ID` to 0x43530101 and
IDCODE to 0x2C5D0001, and mends four faults of 1.0 (a core register read
cut by a core reset, an IPv6 header cut inside its fragment header, UDP
behind a cut fragment header, and the TAP's update edge), as
[doc/interface.rst](doc/interface.rst), Revisions, states. Its RTL, model
and bench change is one patch, `eco/rev1_1.patch`, which make applies to a
copy under `build/rev1_1/src`, and the copy goes through the same flow in
`build/rev1_1/flow` with the pins of 1.0's placement copied shape for shape
([mk/rev1_1.mk](mk/rev1_1.mk), `make rev1_1`). Its sign-off configuration,
`signoff/csum_rev1_1.toml`, includes the same locked limits and keeps 1.0's
ports, pins, pin order and outline in its `[frozen]` table. `make signoff`
builds both layouts side by side and then signs both off side by side
([doc/plan.rst](doc/plan.rst), Revision 1.1; run record
[runs/rev1_1_layout.rst](runs/rev1_1_layout.rst)).

Revision 1.1 was first made as an ECO on the routed 1.0 database. Those
scripts stay in `eco/`, ran at commit 014daf1 with that commit's patch, and
are no longer part of the build ([runs/rev1_1.rst](runs/rev1_1.rst)).

Release 1.1 is **not made**: its whole `make signoff` from a clean checkout
with `--record` and its `--release` run have not run. Revision 1.1's layout
is signed off: its flow ends with a last repair on the routed database
(`flow/scripts/eco_fix.tcl`, commit c2f9471: 3 hold and 2 slew buffers,
only the 10 changed nets routed, 0 violations), and
`signoff run signoff/csum_rev1_1.toml` on that layout, at commit 81c4f11,
gave **SIGNOFF PASS** for `csum-rev1_1` (30 checks passed; antenna,
rebuilt, levels and faults not applicable): setup +23.92 ps at SS, hold
+0.81 ps at FF, no pin over the slew limit
([runs/rev1_1_layout.rst](runs/rev1_1_layout.rst)). The 1.1 column below
names the run of each figure.

Since release 1.0, its sign-off configuration times `scan_en` in the shift
mode (`flow/sdc/shift.sdc`) and gives IEEE 1149.1's TMS rule as the reason
of the `jtag_trst_n` waiver. Release 1.0's layout, built again from a clean
checkout of 6333bbf with figures equal to the ninth run's, is signed off
with them: `signoff run signoff/csum.toml` at commit 81c4f11 gave
**SIGNOFF PASS** for `csum` (29 checks passed), after
`--only constrained,exceptions --record` renewed the timed endpoints
(158,020 for 141,400) and exceptions (19 for 20) in `runs/signoff.csv`
([runs/release1_0_resign.rst](runs/release1_0_resign.rst)).

The outline is fixed at 181.44 x 270.00 um (die) and 177.12 x 265.68 um
(core), see [doc/plan.rst](doc/plan.rst).

Earlier runs: [runs/eighth_pass.rst](runs/eighth_pass.rst) (dc78b62,
SIGNOFF PASS, own clock report failed),
[runs/seventh_pass.rst](runs/seventh_pass.rst) (20377b4,
SIGNOFF FAIL from a name clash of the clock split, fixed at f9d6e87),
[runs/sixth_pass.rst](runs/sixth_pass.rst) (8ba49b7 to 0447d6a, SIGNOFF FAIL
on slew of one net and clock-pin slew of one leaf),
[runs/fifth_pass.rst](runs/fifth_pass.rst) (afe3686),
[runs/fourth_pass.rst](runs/fourth_pass.rst) (036da4b),
[runs/third_pass.rst](runs/third_pass.rst) (fb2ab7f),
[runs/second_pass.rst](runs/second_pass.rst) (e7473f9),
[runs/make_pass.rst](runs/make_pass.rst) (0e1af57).

The 1.0 column comes from the ninth run (2372e3d) unless it names another
source. The 1.1 column names its own runs, on revision 1.1 as laid out again
(the ECO's figures are in [runs/rev1_1.rst](runs/rev1_1.rst)).

| Target | Limit | 1.0: ninth run (2372e3d) | 1.1 |
|---|---|---|---|
| Throughput | 100 beats, 50 packets per 100 cycles | 100 and 50 (signoff bench) | 100 and 50 (`make design-1.1` at 43f3e69: `signoff --only lock,design,bench,coverage,mutants` on `csum-rev1_1`) |
| Latency, last beat in to out | at most 12 cycles | 12 | 12 (same run) |
| March C- through the TAP | at most 50,000 cycles | 2,960 (RTL); 2,980 pass and 2,960 fault run on the final netlist, the fault run reports `u_crcres` (`make test-netlist`) | 2,960 (RTL, `make design-1.1`); on the third run's final netlist 2,980 pass, IDCODE read as 0x2C5D0001, the stop through Select-DR-Scan reading 0, and 2,960 fault run reporting `u_crcres` (`make test-netlist` with the 1.1 TAP bench) |
| Bench, coverage | pass | pass | pass: 12 runs (17 items), lines 98.1%, branches 96.4% (same run); the four new tests fail on the unmended sources ([runs/rev1_1_layout.rst](runs/rev1_1_layout.rst)) |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30 and 18 of 20 caught; survivors 3, 9, 17, 103 and 108, each settled ([runs/mutants.rst](runs/mutants.rst)) | 26 of 30 and 17 of 20 caught (same run); survivors 3 and 108 settled by the 1.0 unit bench checks, 9, 17, 31, 101 and 103 proved equivalent on the 1.1 RTL (`make proofs-1.1`, [runs/mutants.rst](runs/mutants.rst)) |
| Cells | at most 150,000 | 111,892 synthesized (Yosys, `synth_stat.txt`); 111,884 by sign-off's `size` (`synth_cells`, `runs/signoff.csv`) | 111,665 synthesized (Yosys, `synth_stat.txt` of the third 1.1 run) |
| Gate-level bench, equivalence, RTL against final netlist | pass | pass; 18,224 of 18,276 register next states proved, the rest equal on 64 random runs of 20,000 cycles | gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7 (sign-off of the third run) |
| Setup at SS, routed | met in every mode | +11.27 ps | met in every mode, +23.92 ps in func, capture and mbist (sign-off at 81c4f11 of the c2f9471 layout: the third run with the last repair) |
| Hold, routed | met in every mode | +9.61 ps at FF | +0.81 ps at FF in every mode, on the scan input of `u_ingress.beat_data[76]` (same run; the third run without the last repair: -4.39 ps) |
| Global route | no overflow, M2 to M7 | 0 overflow; no clock net detoured | 0 overflow; no clock net detoured (`clock detour: 2294 clock nets, 0 over`, third run) |
| Detailed route, DRC, LVS | clean | routing 0 violations; DRC pass; LVS pass | routing 0 violations (flow); DRC 3 of 3, LVS 7 of 7 (same run) |
| Crossings | every one listed | pass | pass, 16 of 16 (same run) |
| Clock insertion, skew (own report) | 350 ps, 80 ps | 258.7 to 331.5 ps, skew 72.8 ps at SS; 175.2 to 224.1 ps, skew 48.8 ps at FF (`tools/clock_report.tcl`) | 243.0 to 318.3 ps, skew 75.3 ps at SS; 166.1 to 216.8 ps, skew 50.6 ps at FF (`tools/clock_report.tcl`, `make rev1_1-own-checks` on the c2f9471 layout) |
| Clock-pin slew at TT | 60 ps | 29.5 ps | 30.2 ps (same run) |
| Port skew of clk | 50 ps | 35.5 ps at SS | 25.2 ps at SS in func (same run) |
| Slew | 0.32 ns | 0.309 ns at SS, 0.280 ns at FF | 0.314 ns at SS, 0.313 ns at FF (same run; the third run without the last repair: 0.3301 ns on 3 pins) |
| IR drop per rail (estimate: typical-only SRAM views) | 2.4% | 2.03% VDD, 1.89% VSS | 1.92% VDD, 1.85% VSS (same run) |
| Power (estimate) | reported | 121.1 mW at TT on the workload | 120.5 mW at TT on the workload (same run) |
| Scan shift, X check | pass | pass (16 chains of 1,034 to 1,035, 2 lockup latches, 2,078 cycles; X check 1,238 samples) | pass (16 chains of 1,035 to 1,036, 2 lockup latches, 2,080 cycles; X check 1,238 samples), own checks and `make rev1_1-test-netlist` on the c2f9471 layout |
| Scan shift with routed delays | pass | pass at SS (max) and FF (min), 0.455 and 0.287 ns after the edge (`make test-netlist-sdf`, [runs/test_netlist.rst](runs/test_netlist.rst)) | pass at SS (max) and FF (min), 0.446 and 0.286 ns after the edge (`make test-netlist-sdf` on the c2f9471 layout, [runs/test_netlist.rst](runs/test_netlist.rst)) |
| SLVT share, utilization | at most 28% | 8.3%, 49.8% to 53.2% (`tools/cell_report.tcl`) | 8.5%, 49.8% to 53.1% (`tools/cell_report.tcl`, same own checks) |
| 1.0's ports, pins, pin order, outline (`[frozen]`) | kept | - | kept, 4 of 4 against 1.0's placement (same run as the sign-off) |

Release 1.0's final netlist holds 10,559 hold buffers (`BUFx2_ASAP7_75t_L`,
769.75 um2, 4.4% of the cell area), counted by `tools/hold_by_stage.tcl` on
this session's rebuild of 2372e3d, whose stages repeat the ninth run's
([runs/ninth_pass.rst](runs/ninth_pass.rst), Hold buffers by stage):

| Stage | Hold buffers | Area (um2) |
|---|---|---|
| tree | 5,931 | 432.37 |
| global route | 804 | 58.61 |
| ECO on the extracted route | 3,819 | 278.41 |
| ECO round 1 | 5 | 0.36 |
| ECO round 2, threshold swap | 0 | 0 |
| total | 10,559 | 769.75 |

What is closed: release 1.0 as above, with the specification, reference
model, RTL, testbench, constraints by mode, every crossing listed, the flow
to GDS, the test targets on the final netlist (`make test-netlist`,
`make test-netlist-sdf`, [doc/test.rst](doc/test.rst)), the hand-off views
(`make views`) and the integration notes
([doc/integration.rst](doc/integration.rst)); its routed layout signed off
with the timed `scan_en` (81c4f11). For revision 1.1: its specification,
the patch with the four fixes and a test for each that fails on the
unmended sources, its bench, coverage and mutants, with every surviving
mutant settled, and its layout of c2f9471 signed off (SIGNOFF PASS at
81c4f11), with its own checks, `make test-netlist`, both SDF scan corners
and the hand-off views (`make views-only` on that layout, every view read
back, the abstract's pins equal to 1.0's) passing. CI (`make ci`) runs on
every landing, the patched design's source checks included.

What is open: release 1.1 (its whole `make signoff` from a clean checkout
with `--record` and its `--release` run); revision 1.1's one hold path met by
only 0.81 ps at FF (a last repair that times the changed nets on
estimates before its hold repair has not run); the reference model's unit
test, which fails on the 1.0 sources and which no target runs
(`signoff/pending`, `model_self_test`); and every figure that rests on the
typical-only SRAM views (IR drop, power and the macros' timing), which
stays an estimate.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout, and the ASAP7 kit under `$PDK_ROOT`.

## Test command

    make ci

`.ci/run` installs what it needs and runs this target.
