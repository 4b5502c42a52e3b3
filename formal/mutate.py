#!/usr/bin/env python3
"""Write mutated copies of RTL modules from a change list.

The change list names a source file, the module to copy and the name of the
copy, then pairs of lines: '-' gives a line of the source (leading and
trailing blanks ignored), and one or more '+' lines replace it. '@ N' before
a '-' line says that the line must be line N of the source. Every '-' line
must match exactly one line. Lines starting with '#' are comments.

    copy csum_parse_eth.sv csum_parse_eth csum_parse_eth_mutant
    @ 65
    -     if (ready && in_window) begin
    +     if (in_window) begin
"""
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"mutate: {message}")


def write_copy(copy, out_dir):
    source, module, name, edits = copy
    lines = Path(source).read_text().splitlines()
    output = list(lines)
    replaced = {}
    for expected_line, old, new in edits:
        hits = [n for n, line in enumerate(lines) if line.strip() == old.strip()]
        if len(hits) != 1:
            fail(f"{source}: '{old.strip()}' matches {len(hits)} lines")
        if expected_line is not None and hits[0] + 1 != expected_line:
            fail(f"{source}: '{old.strip()}' is on line {hits[0] + 1}, not {expected_line}")
        replaced[hits[0]] = new
    header = [n for n, line in enumerate(lines) if line.strip() == f"module {module}"]
    if len(header) != 1:
        fail(f"{source}: no single 'module {module}' line")
    text = []
    for n, line in enumerate(output):
        if n == header[0]:
            text.append(f"module {name}")
        elif n in replaced:
            text.extend(replaced[n])
        else:
            text.append(line)
    target = Path(out_dir) / f"{name}.sv"
    target.write_text("\n".join(text) + "\n")
    print(f"mutate: wrote {target} from {source}, {len(edits)} change(s)")


def main():
    if len(sys.argv) != 3:
        fail("usage: mutate.py CHANGES OUT_DIR")
    copies = []
    expected_line = None
    for raw in Path(sys.argv[1]).read_text().splitlines():
        if not raw.strip() or raw.lstrip().startswith("#"):
            continue
        tag, _, rest = raw.partition(" ")
        if tag == "copy":
            fields = rest.split()
            if len(fields) != 3:
                fail(f"bad copy line '{raw}'")
            copies.append((fields[0], fields[1], fields[2], []))
        elif not copies:
            fail(f"'{raw}' before any copy line")
        elif tag == "@":
            expected_line = int(rest)
        elif tag == "-":
            copies[-1][3].append((expected_line, rest, []))
            expected_line = None
        elif tag == "+":
            if not copies[-1][3]:
                fail(f"'+' line without a '-' line: '{raw}'")
            copies[-1][3][-1][2].append(rest)
        else:
            fail(f"unknown line '{raw}'")
    for copy in copies:
        if not copy[3]:
            fail(f"no change for {copy[0]}")
        write_copy(copy, sys.argv[2])


main()
