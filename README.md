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

![Routed layout, fourth whole run (036da4b)](runs/fourth_pass_route.png)

## Status

The design is not signed off. RTL freeze is declared at **8afc2ed**
(`LAYER_CHECKERS` = 3), and the outline is fixed at 181.44 x 270.00 um (die)
and 177.12 x 265.68 um (core), see [doc/plan.rst](doc/plan.rst).

The figures below come from the fifth whole `make signoff`, started from a
clean checkout of afe3686 and ended on the same flow at 151ae6a
([runs/fifth_pass.rst](runs/fifth_pass.rst), recorded in `runs/signoff.csv`),
unless a row names another run. Its verdict is SIGNOFF OPEN: 27 checks pass,
`clocks` and `electrical` among them, and only `slack` is open, under its
row in `signoff/pending`. Hold misses by 7.3 ps at FF on 3 scan paths and
setup by 10.3 ps at SS on one clock-gate enable, both left by the ECO stage,
whose route redraws every wire, the clock tree's too. A touch stage that
routes only the changed nets met both by the flow's count but left 109
routing violations, so it is not in the flow. The setup path exists because
`m_axis_tready` reaches the egress clock-gate enables through logic, where
the plan asks that every input lands in a flop. The own clock report puts
the latest register at 365.7 ps at SS, over its 350 ps limit, with skew
74.8 ps within its 80 ps.
Earlier runs: [runs/fourth_pass.rst](runs/fourth_pass.rst) (036da4b),
[runs/third_pass.rst](runs/third_pass.rst) (fb2ab7f),
[runs/second_pass.rst](runs/second_pass.rst) (e7473f9),
[runs/make_pass.rst](runs/make_pass.rst) (0e1af57).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100 beats, 50 packets per 100 cycles | 100 and 50 | signoff bench, fifth run |
| Latency, last beat in to out | at most 12 cycles | 12 | same |
| March C- through the TAP | at most 50,000 cycles | 2,960 (RTL); 2,980 pass and 2,960 fault run on the 036da4b final netlist, the fault run reports `u_crcres` | signoff bench; `make test-netlist` ([runs/test_netlist.rst](runs/test_netlist.rst)) |
| Bench, coverage, gate-level bench, equivalence | pass | pass | make signoff, fifth run |
| Mutants | 26 of 30, 14 of 20 control | pass (90% and 90%); every survivor settled: 9, 17, 31 and 103 proved equivalent (`make proofs`), 3 and 108 caught by unit benches | same; [runs/mutants.rst](runs/mutants.rst) |
| Cells | at most 150,000 | 112,396 synthesized | same (`size`) |
| RTL against final netlist | equal | pass (fifth run); on the fourth run 18,224 of 18,276 registers proved, 64 random runs without a difference | same |
| Setup at SS, routed | met in every mode | -10.3 ps on 1 endpoint in func, capture, mbist; shift met | same |
| Hold, routed | met in every mode | met at SS and TT; -7.3 ps at FF on 3 endpoints | same |
| Global route | no overflow, M2 to M7 | 0 overflow | same |
| Detailed route, DRC, LVS | clean | routing 0 violations; DRC 258 rules pass, no GDS wire missing; LVS pass | same |
| Crossings | every one listed | pass | same |
| Clock insertion, skew (own report) | 350 ps, 80 ps | 290.9 to 365.7 ps, skew 74.8 ps at SS (insertion fails); 194.8 to 251.9 ps at FF | `tools/clock_report.tcl`, fifth run |
| Clock-pin slew at TT | 60 ps | 39.5 ps (fourth run); pass (fifth run) | make signoff, 036da4b and fifth run |
| Port skew of clk at SS | 50 ps | 26.9 ps (fourth run); pass (fifth run) | same |
| Slew | 0.32 ns | 0.313 ns at SS, 0.263 ns at FF, none over (fourth run); pass (fifth run) | same |
| IR drop per rail (estimate: typical-only SRAM views) | 2.4% | 1.93% VDD, 1.99% VSS | make signoff, fifth run |
| Power (estimate) | reported | 121.4 mW at TT on the workload | make signoff, fifth run |
| Scan shift, X check | pass | pass (16 chains of 1,034 to 1,035, 1,238 samples) | own checks, fifth run |
| Scan shift with routed delays | pass | pass at SS (max) and FF (min) on the 036da4b final netlist (2,078 cycles; 10,016 s and 9,464 s of simulation) | `make test-netlist-sdf` ([runs/test_netlist.rst](runs/test_netlist.rst)) |
| SLVT share, utilization | at most 28% | 8.2%, 49.9% to 53.4% | `tools/cell_report.tcl`, fifth run |

What is closed: the specification, reference model, RTL with freeze
declared, the testbench, constraints by mode, every crossing listed, the RTL
comparison, DRC, LVS and routing, clock-pin slew, slew and capacitance at
every corner, IR drop (estimate), every mutant survivor, the flow to GDS by
`make signoff` with a scripted ECO stage (`make eco`) and a threshold swap
stage (`make vt`), the test targets on the final netlist (`make
test-netlist`, `make test-netlist-sdf`, [doc/test.rst](doc/test.rst)), the
hand-off views (`make views`, each read back by its consumer, last built on
the fourth run's database) and the integration notes
([doc/integration.rst](doc/integration.rst)). CI (`make ci`) runs on every
landing. What is open:
setup at SS on one gate enable and hold at FF on three scan paths (the ECO
stage), the own clock report's insertion delay at SS, and release 1.0,
which waits for closure.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout, and the ASAP7 kit under `$PDK_ROOT`.

## Test command

    make ci

`.ci/run` installs what it needs and runs this target.
