#!/usr/bin/env python3
"""Compare the pins of two LEF abstracts: names, direction, use, layers and shapes."""
import argparse
import re
import sys


def pins(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, tuple(float(value) for value in words[-4:])))
        found[name] = (direction.group(1) if direction else None, use.group(1) if use else None, tuple(sorted(shapes)))
    if not found:
        raise SystemExit(f"lef pins: no PIN in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("other")
    arguments = parser.parse_args()
    reference = pins(arguments.reference)
    other = pins(arguments.other)
    problems = []
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            problems.append(f"{name} missing from {arguments.other}")
        elif name not in reference:
            problems.append(f"{name} not in {arguments.reference}")
        elif reference[name] != other[name]:
            problems.append(f"{name} differs")
    for problem in problems[:20]:
        print(f"lef pins: {problem}")
    if problems:
        print(f"LEF PINS FAIL: {len(problems)} of {len(reference)} pins differ")
        sys.exit(1)
    print(f"LEF PINS PASS: {len(reference)} pins equal")


if __name__ == "__main__":
    main()
