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

![Routed layout, sixth whole run (8ba49b7 to 0447d6a)](runs/sixth_pass_route.png)

## Status

The design is not signed off. The second RTL freeze is declared at
**8ba49b7** (`LAYER_CHECKERS` = 3; the first was 8afc2ed), and the outline is
fixed at 181.44 x 270.00 um (die) and 177.12 x 265.68 um (core), see
[doc/plan.rst](doc/plan.rst).

The figures below come from the sixth whole `make signoff`, started from a
clean checkout of 8ba49b7 and moved on at stage boundaries to the flow of
0447d6a ([runs/sixth_pass.rst](runs/sixth_pass.rst); `runs/signoff.csv`
now holds the seventh run's recorded figures), unless a row names another
run. Its verdict is SIGNOFF
FAIL: 25 checks pass, and setup and hold are met in every mode at every
corner (+6.77 ps at SS, +2.88 ps at FF). Two misses of one net each remain,
both listed in `signoff/pending`: slew up to 0.40 ns on 17 pins of one net
that the ECO's route left (`electrical`), and clock-pin slew of 102.6 ps at
TT on 5 pins of one leaf net of the beat gate's tree (`clocks`). The
project's own checks all pass, the clock report included (253.2 to 322.1 ps
at SS). The sixth run's layout is the best one and the one that the views,
the netlist tests and the integration notes describe.

The seventh whole `make signoff` ran from a clean checkout of 20377b4, one
commit from start to end ([runs/seventh_pass.rst](runs/seventh_pass.rst),
recorded in `runs/signoff.csv`; SIGNOFF FAIL, 18 checks pass),
with the ECO's slew repair and a split of wide clock leaves. It does not
replace the sixth: the split named ten cells and their nets alike, which
the database holds but a Verilog netlist cannot, so Yosys and Icarus refused
the final netlist (sign-off's rtl, structure, crossings, equiv, power and ir
ended in ERROR) and OpenSTA timed the split leaves without their wires, in
the ECO stages too. The nets are now named apart (f9d6e87). Sign-off read
setup -40.76 ps at SS (34 endpoints) and hold -3.06 ps at FF (14 endpoints)
and slew up to 0.47 ns on 32 pins at SS. The run showed two causes that the
next run needs: the second ECO round repaired to +20.8 ps on global-route
estimates and its route took the flow's setup to -89.3 ps on the parser's
`ip_offset` net (the sixth run's slew net, 34 loads up to 85 um apart; a
trial that kept the untouched wires ended at -95.0 ps, so the net's own
route is the cause), and the hold misses lie on input
paths from `s_axis_tdata`, which the flow read 9 ps better than sign-off
because the port delays' reference register was chosen at the tree stage on
placement estimates; a558ad1 makes the ECO stages take it from the routed
layout. Neither the name fix nor a558ad1 has run in a whole run, and the
`ip_offset` net has no fix yet; `signoff/pending` lists the seventh run's
slack misses beside the sixth run's two rows.
The eighth whole `make signoff` (clean checkout of dc78b62, with a558ad1,
f9d6e87 and a 40 ps setup margin in the repairs before the detailed route)
is in progress ([runs/eighth_pass.rst](runs/eighth_pass.rst)): its detailed
route read setup +5.06 ps in the flow (seventh: -48.44 ps), and after the
ECO's first round the flow reads setup +22.64 ps and hold +10.96 ps with 3
slew misses; no sign-off figure of it yet.
Earlier runs: [runs/fifth_pass.rst](runs/fifth_pass.rst) (afe3686),
[runs/fourth_pass.rst](runs/fourth_pass.rst) (036da4b),
[runs/third_pass.rst](runs/third_pass.rst) (fb2ab7f),
[runs/second_pass.rst](runs/second_pass.rst) (e7473f9),
[runs/make_pass.rst](runs/make_pass.rst) (0e1af57).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100 beats, 50 packets per 100 cycles | 100 and 50 | signoff bench, sixth run |
| Latency, last beat in to out | at most 12 cycles | 12 | same |
| March C- through the TAP | at most 50,000 cycles | 2,960 (RTL); 2,980 pass and 2,960 fault run on the sixth run's final netlist, the fault run reports `u_crcres` | signoff bench; `make test-netlist` ([runs/sixth_pass.rst](runs/sixth_pass.rst)) |
| Bench, coverage, gate-level bench, equivalence | pass | pass | make signoff, sixth run |
| Mutants | 26 of 30, 14 of 20 control | pass; the same six survivors as before, each settled: 9, 17, 31 and 103 proved equivalent (`make proofs`), 3 and 108 caught by unit benches | same; [runs/mutants.rst](runs/mutants.rst) |
| Cells | at most 150,000 | 111,884 synthesized | same (`size`) |
| RTL against final netlist | equal | pass; 52 of 56,450 compare points on 20,000 random cycles, the rest proved | same |
| Setup at SS, routed | met in every mode | +6.77 ps | same |
| Hold, routed | met in every mode | +2.88 ps at FF | same |
| Global route | no overflow, M2 to M7 | 0 overflow | same |
| Detailed route, DRC, LVS | clean | routing 0 violations; DRC pass; LVS pass | same |
| Crossings | every one listed | pass | same |
| Clock insertion, skew (own report) | 350 ps, 80 ps | 253.2 to 322.1 ps, skew 69.0 ps at SS; 168.5 to 222.5 ps at FF | `tools/clock_report.tcl`, sixth run |
| Clock-pin slew at TT | 60 ps | **102.6 ps on 5 pins of one leaf net (fails)** | make signoff, sixth run |
| Port skew of clk | 50 ps | 31.3 ps | same |
| Slew | 0.32 ns | **0.380 ns at SS, 0.402 ns at FF on 17 pins of one net (fails)** | same |
| IR drop per rail (estimate: typical-only SRAM views) | 2.4% | 2.00% VDD, 2.04% VSS | same |
| Power (estimate) | reported | 121.8 mW at TT on the workload | same |
| Scan shift, X check | pass | pass (16 chains of 1,034 to 1,035, 1,238 samples) | own checks, sixth run |
| Scan shift with routed delays | pass | pass at SS (max) and FF (min) on the sixth run's final netlist (2,078 cycles; scan out settles 0.446 and 0.283 ns after the edge; 10,619 s and 9,756 s of simulation) | `make test-netlist-sdf` ([runs/test_netlist.rst](runs/test_netlist.rst)) |
| SLVT share, utilization | at most 28% | 8.0%, 49.8% to 53.2% | `tools/cell_report.tcl`, sixth run |

What is closed: the specification, reference model, RTL with its second
freeze declared, the testbench, constraints by mode, every crossing listed,
the RTL comparison, DRC, LVS and routing, setup and hold at every corner
(sixth run), IR drop (estimate), the own clock report's insertion and skew
(sixth run), every mutant survivor, the flow to GDS by `make signoff` with
a scripted ECO stage (`make eco`), two ECO repair rounds on the routed
parasitics (`make eco-hold`) and a threshold swap stage (`make vt`), the
test targets on the final netlist (`make test-netlist`, `make
test-netlist-sdf`, [doc/test.rst](doc/test.rst)), the hand-off views (`make
views`, each read back by its consumer, built on the sixth run's database)
and the integration notes ([doc/integration.rst](doc/integration.rst)). CI
(`make ci`) runs on every landing. What is open: slew on one net (the
ECO's second round repairs slew from 052eec9, and the seventh run showed
that its full reroute moves that net back), clock-pin slew on one leaf net
of the beat gate's tree (leaf split from 20377b4 with its net names mended
at f9d6e87, not yet shown by a whole run), the port-hold reference fix
(a558ad1) and a buffer tree for the parser's `ip_offset` nets, both for the
next whole run, and release 1.0, which waits for closure and a whole run
from a clean checkout of one commit.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout, and the ASAP7 kit under `$PDK_ROOT`.

## Test command

    make ci

`.ci/run` installs what it needs and runs this target.
