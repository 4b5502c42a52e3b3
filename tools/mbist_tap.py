#!/usr/bin/env python3
"""March C- memory BIST through the TAP on a netlist, with or without a stuck-at fault in one macro."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Failure, cell_models, read_netlist, run  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "csum_mbist_tap_tb.sv")
CYCLE_LIMIT = 50000


def delayed_models(models, work):
    """The cell models with their flip-flops updating 10 ps after
    the clock. The clock tree has zero delay but more buffers in front of the
    macros than in front of most flops, so without this the simulator's order
    of events decides whether a macro samples its inputs before or after the
    flops that drive them have moved."""
    with open(models) as source:
        text = source.read()
    if re.search(r"\bassign\b[^;]*<=", text):
        raise Failure(f"a comparison in {models} would read as a register assignment")
    text, count = re.subn(r"<=\s*", "<= #0.01 ", text)
    if count == 0:
        raise Failure(f"no register assignment found in {models}")
    delayed = os.path.join(work, "cells_delayed.v")
    with open(delayed, "w") as out:
        out.write("`timescale 1ns/1ps\n" + text)
    return delayed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="final Verilog netlist")
    parser.add_argument("--top", default="csum")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--work", default="build/dft/mbist")
    parser.add_argument("--fault", help="macro models whose path contains this text read bit 3 of word 5 as 1")
    parser.add_argument("--expect", help="memories the BIST must report failing, by the same text rule; "
                        "the --fault text when not given")
    parser.add_argument("--extended", action="store_true", help="check BYPASS and abort one run before the full run")
    parser.add_argument("--bench", default=BENCH, help="TAP bench, for a revision's patched copy")
    arguments = parser.parse_args()
    expect = arguments.expect if arguments.expect is not None else arguments.fault

    try:
        os.makedirs(arguments.work, exist_ok=True)
        if not arguments.models:
            raise Failure("no macro models given")
        for model in arguments.models:
            if not os.path.isfile(model):
                raise Failure(f"model {model} does not exist")
        ports, masters = read_netlist(arguments.netlist, arguments.top)
        for name in ("jtag_tck", "jtag_tms", "jtag_tdi", "jtag_tdo", "jtag_trst_n"):
            if name not in ports:
                raise Failure(f"{name} is not a port of {arguments.top}")
        models = delayed_models(cell_models(masters, arguments.work), arguments.work)
        binary = os.path.join(arguments.work, "mbist_tap.vvp")
        run(["iverilog", "-g2012", "-o", binary, "-s", "csum_mbist_tap_tb", arguments.bench, arguments.netlist, models]
            + arguments.models, os.path.join(arguments.work, "compile.log"))

        plusargs = []
        if arguments.fault:
            plusargs.append(f"+ram_fault={arguments.fault}")
        if expect:
            plusargs.append(f"+expect_fault={expect}")
        if arguments.extended:
            plusargs.append("+extended")
        log = os.path.join(arguments.work, "mbist_tap.log")
        run(["vvp", "-n", binary] + plusargs, log)
        with open(log) as source:
            output = source.read()
        print(output.strip())

        lines = output.splitlines()
        figures = [int(match.group(1)) for match in
                   (re.fullmatch(r"FIGURE mbist_cycles (\d+)", line) for line in lines) if match]
        problems = []
        if any(line.startswith("ERROR") for line in lines) or "MBIST TAP PASS" not in lines:
            problems.append("the bench reports errors")
        if len(figures) != 1:
            problems.append(f"{len(figures)} mbist_cycles figures in the log, expected one")
        elif figures[0] > CYCLE_LIMIT:
            problems.append(f"{figures[0]} cycles, over the limit of {CYCLE_LIMIT}")
        if problems:
            raise Failure(", ".join(problems))
        outcome = f"fail reported on {expect}" if expect else "pass"
        print(f"MBIST TAP PASS: {outcome}, {figures[0]} cycles")
    except (Failure, OSError, ValueError) as failure:
        print(f"MBIST TAP FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
