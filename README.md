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

![Routed layout of the frozen netlist, first pass](runs/first_pass_route.png)

## Status

The design is not signed off. RTL freeze is declared at **8afc2ed**
(`LAYER_CHECKERS` = 3, 112,828 synthesized cells), and the outline is fixed
at 181.44 x 270.00 um (die) and 177.12 x 265.68 um (core), see
[doc/plan.rst](doc/plan.rst).

The figures below come from the first `make signoff` from a clean checkout,
at **0e1af57** ([runs/make_pass.rst](runs/make_pass.rst)), which rebuilt the
first pass's layout exactly and gave SIGNOFF FAIL. Since that commit the
power grid, the clock tree's gated branches, the synthesis naming and the
scripted ECO stage have changed (5c18180 to e7473f9), each with an estimate
in its own record; a whole run on them is the next figure. Each open item
stands in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100 beats, 50 packets per 100 cycles | 100 and 50 | signoff bench, 0e1af57 |
| Latency, last beat in to out | at most 12 cycles | 12 | signoff bench, 0e1af57 |
| March C- through the TAP | at most 50,000 cycles | 2,960 (RTL), 2,960 and 2,980 (final netlist) | signoff bench; `make test-netlist` on the first pass's netlist |
| Bench, coverage, gate-level bench | pass | pass | make signoff, 0e1af57 |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20; survivor 31 proved equivalent, 3 and 108 caught by unit benches, 9, 17, 103 open | same; [runs/mutants.rst](runs/mutants.rst) |
| Cells | at most 150,000 | 112,828 | same (`size`) |
| Setup at SS, routed | met in every mode | -49.8 ps, TNS -3.36 ns (func, capture, mbist) | same |
| Hold, routed | met in every mode | -23.9 ps at SS, -18.4 ps at FF (scan paths) | same |
| Global route | no overflow, M2 to M7 | 0 overflow, 27.6% | same |
| Detailed route, DRC, LVS | clean | clean (DRC on 103 of 513 windows) | same |
| Crossings | every one listed | pass | same |
| Clock insertion, skew (own report) | 350 ps, 80 ps | 277 to 387 ps at SS, skew 110 ps; the new tree estimates 257 to 318 ps, 61 ps at global route | same; [runs/clock_tree.rst](runs/clock_tree.rst) |
| Clock-pin slew at TT | 60 ps | 64.8 ps on 2 pins | same |
| Slew | 0.32 ns | 97 pins over at SS | same |
| IR drop per rail (estimate: typical-only SRAM views) | 2.4% | 11.5% VDD, 7.2% VSS; the new grid estimates 1.94% and 1.96% | same; [runs/ir_grid.rst](runs/ir_grid.rst) |
| RTL against final netlist | equal | 451 registers differ; 360 points traced to flop naming, fixed in synthesis at 75fd0ef | same; [runs/rtl_compare.rst](runs/rtl_compare.rst) |
| Scan shift, X check | pass | pass (16 chains of 1,035 to 1,036) | own checks, 0e1af57 |
| SLVT share | at most 28% | 7.0% | `tools/cell_report.tcl`, first pass |

What is closed: the specification, reference model, RTL with freeze
declared, the testbench, constraints by mode with the held-data exceptions in
every mode, every crossing listed, the flow to GDS by `make signoff` with a
scripted ECO stage (`make eco`), the test targets on the final netlist
(`make test-netlist`: scan shift and March C- through the TAP with a fault
run, see [doc/test.rst](doc/test.rst)), the hand-off views (`make views`,
each read back by its consumer) and the integration notes
([doc/integration.rst](doc/integration.rst)). CI (`make ci`) passed in 18.7
minutes on a clean clone of a4f8169. What is open: setup, hold, slew, clock
tree, IR drop and the RTL comparison on a whole run with the current flow,
three mutant survivors, and release 1.0.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout, and the ASAP7 kit under `$PDK_ROOT`.

## Test command

    make ci

`.ci/run` installs what it needs and runs this target.
