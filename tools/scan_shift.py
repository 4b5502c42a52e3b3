#!/usr/bin/env python3
"""Scan shift simulation of a netlist through every chain of its scan description."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
VERILOG_CELLS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
VT_LIBRARIES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
# Without CSUM_SIM_CPU the tools keep the CPUs that this script was given.
CPU = os.environ.get("CSUM_SIM_CPU")
SHIFT_PERIOD_NS = 10
# cells in each wrapper of the SDF runs
SDF_PART_SIZE = 400


class Failure(Exception):
    pass


def run(command, log):
    with open(log, "w") as out:
        pinned = ["taskset", "-c", CPU] if CPU else []
        result = subprocess.run(pinned + command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode:
        raise Failure(f"{command[0]} failed, see {log}")


def read_netlist(path, top):
    """Ports of the top module and the cell masters it instantiates."""
    if not os.path.isfile(path):
        raise Failure(f"netlist {path} does not exist")
    with open(path) as source:
        text = source.read()
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not match:
        raise Failure(f"module {top} is not in {path}")
    body = match.group(2)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        bits = 1
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            bits = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, bits)
    masters = {}
    for master, connections in re.findall(r"^\s*([A-Za-z]\w*)\s+\\?[^\s(]+\s*\((.*?)\);", body, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        masters[master] = masters.get(master, False) or bool(connections.strip())
    return ports, masters


def cell_models(masters, work):
    """Verilog models of the kit's cells: Liberty functions through Yosys,
    our own clock gate, and empty modules for cells without pins."""
    kit = {m: m.rsplit("_", 1)[1] for m in masters if "_ASAP7_75t_" in m}
    flavours = sorted(set(kit.values()))
    libraries = []
    for flavour in flavours:
        if flavour not in VT_LIBRARIES:
            raise Failure(f"unknown threshold flavour {flavour}")
        vt = VT_LIBRARIES[flavour]
        for group in ("AO", "OA", "INVBUF", "SIMPLE", "SEQ"):
            found = glob.glob(os.path.join(LIBERTY, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise Failure(f"no single {group} {vt} Liberty in {LIBERTY}")
            plain = os.path.join(work, os.path.basename(found[0]).replace(".gz", ""))
            if found[0].endswith(".gz"):
                with open(plain, "w") as out:
                    subprocess.run(["zcat", found[0]], stdout=out, check=True)
            else:
                plain = found[0]
            libraries.append(plain)
    models = os.path.join(work, "cells.v")
    script = "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (" ".join(libraries), models)
    run(["yosys", "-q", "-p", script], os.path.join(work, "cells.log"))
    with open(models) as source:
        modelled = set(re.findall(r"^module\s+(\w+)", source.read(), re.M))

    # Liberty leaves out the clock gate, whose enable latch is open while
    # the clock is low.
    extra = []
    for master, connected in sorted(masters.items()):
        if master in modelled or master not in kit:
            continue
        if master.startswith("ICG"):
            extra.append(
                f"module {master}(CLK, ENA, SE, GCLK);\n"
                "  input CLK, ENA, SE;\n  output GCLK;\n  reg enable;\n"
                "  always @* if (!CLK) enable = ENA | SE;\n"
                "  assign GCLK = CLK & enable;\nendmodule\n")
        elif not connected:
            extra.append(f"module {master};\nendmodule\n")
        else:
            raise Failure(f"no model for {master}")
    with open(models, "a") as out:
        out.write("\n" + "\n".join(extra))
    return models


def timing_cell_models(masters, work):
    """The kit's Verilog cell models, which carry the specify paths that an
    SDF annotates. They exist for RVT only, so each flavour in use gets a
    renamed copy, and cells without pins get empty modules."""
    flavours = sorted({m.rsplit("_", 1)[1] for m in masters if "_ASAP7_75t_" in m})
    sources = sorted(glob.glob(os.path.join(VERILOG_CELLS, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(sources) != 5:
        raise Failure(f"{len(sources)} RVT cell model files in {VERILOG_CELLS}, expected 5")
    text = ""
    for source in sources:
        with open(source) as model:
            text += model.read() + "\n"

    # The simulator reads SDF figures in the time unit of each module, and
    # the SDF is in ps. A step of 1 fs keeps every figure of an SDF written
    # with three decimals as it is.
    text = re.sub(r"`timescale\s+\S+\s*/\s*\S+", "`timescale 1ps/1fs", text)
    models = os.path.join(work, "timing_cells.v")
    modelled = set()
    with open(models, "w") as out:
        for flavour in flavours:
            if flavour not in VT_LIBRARIES:
                raise Failure(f"unknown threshold flavour {flavour}")
            copy = re.sub(r"\b(\w+_ASAP7_75t)_R\b", r"\1_" + flavour, text)
            modelled.update(re.findall(r"^\s*module\s+(\w+)", copy, re.M))
            out.write(copy)
        for master, connected in sorted(masters.items()):
            if master in modelled or "_ASAP7_75t_" not in master:
                continue
            if connected:
                raise Failure(f"no timing model for {master}")
            out.write(f"module {master};\nendmodule\n")
    return models


def plain_names(netlist, sdf):
    """The netlist and the SDF with every escaped name made a plain
    identifier, because the simulator's SDF reader splits escaped names at
    their dots. Returns both texts and the new name of each escaped one."""
    with open(netlist) as source:
        text = source.read()
    taken = set(re.findall(r"(?<![\\\w$])[A-Za-z_]\w*", text))
    renamed = {}

    def plain(name):
        if name not in renamed:
            base = "esc_" + re.sub(r"\W", "_", name)
            candidate = base
            count = 0
            while candidate in taken:
                count += 1
                candidate = f"{base}_{count}"
            taken.add(candidate)
            renamed[name] = candidate
        return renamed[name]

    netlist_text = re.sub(r"\\(\S+)(?=\s)", lambda match: plain(match.group(1)), text)

    # An SDF name with a backslash is the escaped netlist name with its
    # special characters marked one by one.
    with open(sdf) as source:
        text = source.read()
    missing = set()

    def sdf_plain(match):
        name = re.sub(r"\\(.)", r"\1", match.group(0))
        if name not in renamed:
            missing.add(name)
            return match.group(0)
        return renamed[name]

    sdf_text = re.sub(r"(?:\w|\\.)*\\.(?:\w|\\.)*", sdf_plain, text)
    if missing:
        raise Failure(f"{len(missing)} SDF names are not in the netlist, for example {sorted(missing)[0]}")
    return netlist_text, sdf_text, renamed


SDF_CHECKS = ("SETUP", "HOLD", "SETUPHOLD", "RECOVERY", "REMOVAL", "RECREM", "WIDTH", "PERIOD", "SKEW", "NOCHANGE")


def sdf_entries(text):
    """Header and CELL entries of an SDF in OpenSTA's layout, which has one
    delay or timing check a line."""
    if re.search(r"\d\.\d{4,}", text):
        raise Failure("the SDF gives figures finer than 1 fs, the step of the simulation, so it must be written "
                      "with -digits 3")
    start = text.find("\n (CELL\n")
    end = text.rstrip().rfind(")")
    if start < 0 or end < start:
        raise Failure("the SDF has no CELL entry")
    header = text[:start + 1]
    entries = []
    for block in re.split(r"\n(?= \(CELL\n)", text[start + 1:end].strip("\n")):
        if block.count("(") != block.count(")"):
            raise Failure(f"an SDF CELL entry does not balance: {block.splitlines()[:3]}")
        lines = [line.strip() for line in block.splitlines()]
        celltype = re.fullmatch(r'\(CELLTYPE "(\S+)"\)', lines[1])
        instance = re.fullmatch(r"\(INSTANCE\s*(\S*)\)", lines[2])
        if lines[0] != "(CELL" or not celltype or not instance:
            raise Failure(f"unexpected SDF CELL entry: {lines[:3]}")
        entry = {"celltype": celltype.group(1), "instance": instance.group(1),
                 "paths": [], "conditional": [], "interconnects": [], "checks": 0}
        section = None
        index = 3
        while index < len(lines):
            line = lines[index]
            if line in ("(DELAY", "(ABSOLUTE", "(TIMINGCHECK"):
                section = line
            elif line == ")":
                pass
            elif section == "(ABSOLUTE" and line.startswith("(IOPATH "):
                entry["paths"].append(line)
            elif section == "(ABSOLUTE" and line.startswith("(COND ") and index + 1 < len(lines) \
                    and lines[index + 1].startswith("(IOPATH ") and lines[index + 1].endswith("))"):
                entry["conditional"].append((line[6:], lines[index + 1][:-1]))
                index += 1
            elif section == "(ABSOLUTE" and line.startswith("(INTERCONNECT "):
                entry["interconnects"].append(line)
            elif section == "(TIMINGCHECK" and line[1:].split(" ")[0] in SDF_CHECKS:
                entry["checks"] += 1
            else:
                raise Failure(f"unexpected SDF line in {entry['instance'] or entry['celltype']}: {line}")
            index += 1
        entries.append(entry)
    return header, entries


def iopath(line):
    """(IOPATH (posedge CLK) QN (1::2) (3::4)) -> ('(posedge CLK)', 'CLK', 'QN', ['1::2', '3::4'])"""
    match = re.fullmatch(r"\(IOPATH (\((?:posedge|negedge) (\S+?)\)|\S+) (\S+) ((?:\s*\([^()]*\))+)\)", line)
    if not match:
        raise Failure(f"cannot read the SDF path {line}")
    return match.group(1), match.group(2) or match.group(1), match.group(3), re.findall(r"\(([^()]*)\)", match.group(4))


def bound(values):
    """The earliest and latest of several SDF figures of one transition, as
    one min::max triple."""
    earliest, latest = [], []
    for value in values:
        if not value.strip():
            continue
        fields = value.split(":") if ":" in value else [value] * 3
        if len(fields) != 3:
            raise Failure(f"cannot read the SDF figure ({value})")
        defined = [field for field in fields if field.strip()]
        earliest.append(min(defined, key=float))
        latest.append(max(defined, key=float))
    if not earliest:
        return ""
    return f"{min(earliest, key=float)}::{max(latest, key=float)}"


def unconditional(entries):
    """Icarus 13 reads no Liberty-style COND and applies no SDF timing
    check, so the checks are left out and so is every conditional delay that
    has an unconditional one for the same arc. An arc with conditional
    delays only (XOR and XNOR) gets one delay from the earliest to the latest
    of them, so that it is early in the min run and late in the max run
    whatever the other input."""
    dropped = bounded = bounded_cells = checks = 0
    for entry in entries:
        covered = {(source, sink) for _, source, sink, _ in map(iopath, entry["paths"])}
        spans = {}
        for _, line in entry["conditional"]:
            edge, source, sink, values = iopath(line)
            if (source, sink) in covered:
                dropped += 1
            else:
                spans.setdefault((edge, sink), []).append(values)
        for (edge, sink), value_lists in spans.items():
            if len({len(values) for values in value_lists}) != 1:
                raise Failure(f"conditional delays of {entry['instance']} {edge} {sink} differ in their transitions")
            figures = " ".join(f"({bound(transition)})" for transition in zip(*value_lists))
            entry["paths"].append(f"(IOPATH {edge} {sink} {figures})")
            bounded += len(value_lists)
        bounded_cells += bool(spans)
        checks += entry["checks"]
        entry["conditional"] = []
    print(f"scan shift: {dropped} conditional delays left out of the SDF beside an unconditional one for the same arc")
    print(f"scan shift: {bounded} conditional delays on {bounded_cells} cells without an unconditional one, "
          "each arc annotated with the span of its conditions")
    print(f"scan shift: {checks} timing checks left out of the SDF")


def bus_paths(entries, modules):
    """Icarus 13 reads no bit index in an IOPATH, so the per-bit paths of a
    macro become one path to its bus, which needs the same figures on every
    bit. Returns the bus paths of each macro master."""
    paths = {}
    for entry in entries:
        buses = {}
        plain = []
        for line in entry["paths"]:
            edge, source, sink, values = iopath(line)
            bit = re.fullmatch(r"(\w+)\[(\d+)\]", sink)
            if bit:
                buses.setdefault((edge, bit.group(1)), {})[int(bit.group(2))] = " ".join(f"({value})" for value in values)
            else:
                plain.append(line)
        for (edge, bus), figures in sorted(buses.items()):
            span = modules.get(entry["celltype"], {}).get(bus, ("", None))[1]
            if edge.startswith("(") or not span or len(figures) != abs(span[0] - span[1]) + 1 \
                    or len(set(figures.values())) != 1:
                raise Failure(f"the per-bit paths {edge} -> {bus} of {entry['instance']} are not one bus path")
            plain.append(f"(IOPATH {edge} {bus} {figures[min(figures)]})")
            paths.setdefault(entry["celltype"], set()).add((edge, bus))
        entry["paths"] = plain
    return paths


def module_ports(text):
    """Direction and range of every port of every module in a Verilog text."""
    modules = {}
    for name, header, body in re.findall(r"^\s*module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
        ports = {}
        declarations = re.findall(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)",
                                  header)
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?"
                                                  r"(\[\s*\d+\s*:\s*\d+\s*\])?([^;]*);", body, re.M):
            declarations += [(direction, width, port.strip()) for port in names.split(",")]
        for direction, width, port in declarations:
            span = tuple(int(value) for value in width.strip("[] ").split(":")) if width else None
            ports[port] = (direction, span)
        modules[name] = ports
    return modules


def timing_macro_models(models, paths, work):
    """Copies of the macro models with a specify path for each bus path of
    the SDF."""
    copy = os.path.join(work, "timing_macros.sv")
    with open(copy, "w") as out:
        for model in models:
            with open(model) as source:
                text = source.read()
            for master, arcs in paths.items():
                block = "  specify\n" + "".join(f"    ({source} *> {sink}) = 0;\n" for source, sink in sorted(arcs)) \
                    + "  endspecify\n"
                text = re.sub(r"(^\s*module\s+%s\b.*?)(^\s*endmodule)" % re.escape(master),
                              lambda match: match.group(1) + block + match.group(2), text, flags=re.M | re.S)
            out.write(text + "\n")
    return copy


def connection_bits(expression, buses):
    """Net bits of a port connection, the most significant first, with None
    for a constant bit."""
    expression = expression.strip()
    if not expression:
        return []
    items = expression[1:-1].split(",") if expression.startswith("{") else [expression]
    bits = []
    for item in items:
        item = item.strip()
        if item in buses:
            high, low = buses[item]
            step = -1 if high >= low else 1
            bits += [f"{item}[{index}]" for index in range(high, low + step, step)]
        elif re.fullmatch(r"\w+(\[\d+\])?", item) and not re.fullmatch(r"\d\w*", item):
            bits.append(item)
        else:
            bits.append(None)
    return bits


def partition(text, top, cells, size):
    """The netlist with its cells in wrapper modules of size cells. The
    annotator finds every name by a linear search of its scope, which takes
    hours in a flat top of 129,000 cells. A wrapper's ports are the nets
    that leave it, and no net or cell changes. Returns the netlist and its
    layout."""
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(top), text, re.S)
    statements = [statement.strip() for statement in match.group(2).split(";") if statement.strip()]
    ports, wires, buses, assigns, instances = {}, [], {}, [], []
    for statement in statements:
        words = statement.split()
        if words[0] in ("input", "output", "inout", "wire"):
            width = re.match(r"\w+\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", statement)
            names = [name.strip() for name in re.sub(r"^\w+\s*(\[[^\]]*\])?", "", statement).split(",")]
            for name in names:
                if width:
                    buses[name] = (int(width.group(1)), int(width.group(2)))
                if words[0] == "wire":
                    wires.append(name)
                else:
                    ports[name] = words[0]
        elif words[0] == "assign":
            assign = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            if not assign:
                raise Failure(f"cannot read the netlist statement {statement[:80]}")
            assigns.append([assign.group(1), assign.group(2)])
        else:
            instance = re.fullmatch(r"(\w+)\s+(\w+)\s*\((.*)\)", statement, re.S)
            if not instance:
                raise Failure(f"cannot read the netlist statement {statement[:80]}")
            instances.append({"master": instance.group(1), "name": instance.group(2), "text": statement,
                              "pins": re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3))})

    # The driver and the loads of every net bit
    def port_bits(name):
        if name in buses:
            high, low = buses[name]
            return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        return [name]

    driver = {}
    outputs = {bit for name, direction in ports.items() if direction == "output" for bit in port_bits(name)}
    for name, direction in ports.items():
        if direction == "input":
            for bit in port_bits(name):
                driver[bit] = None
    for instance in instances:
        master = cells.get(instance["master"])
        if master is None:
            raise Failure(f"no port list for {instance['master']}")
        instance["bits"] = {}
        for pin, expression in instance["pins"]:
            if pin not in master:
                raise Failure(f"{instance['master']} has no pin {pin}")
            direction, span = master[pin]
            bits = connection_bits(expression, buses)
            width = abs(span[0] - span[1]) + 1 if span else 1
            if len(bits) != width:
                raise Failure(f"{instance['name']}.{pin} connects {len(bits)} bits to {width}")
            for position, bit in enumerate(bits):
                if bit is None:
                    continue
                index = None if not span else span[0] - position if span[0] >= span[1] else span[0] + position
                instance["bits"][(pin, index)] = bit
                if direction == "output":
                    if bit in driver:
                        raise Failure(f"net {bit} has more than one driver")
                    driver[bit] = (instance["name"], pin, index)

    # A wire that only carries a cell output to an output port becomes that
    # port, so that the cell drives the port itself.
    users = {}
    for instance in instances:
        for bit in instance["bits"].values():
            users[bit] = users.get(bit, 0) + 1
    by_name = {instance["name"]: instance for instance in instances}
    for assign in list(assigns):
        target, source = assign
        if target in outputs and source in wires and users.get(source) == 1 and driver.get(source):
            instance = by_name[driver[source][0]]
            pin, index = driver[source][1:]
            if index is not None or not re.search(r"\.%s\s*\(\s*%s\s*\)" % (pin, re.escape(source)), instance["text"]):
                continue
            instance["text"] = re.sub(r"(\.%s\s*\(\s*)%s(\s*\))" % (pin, re.escape(source)),
                                      lambda match: match.group(1) + target + match.group(2), instance["text"])
            instance["bits"][(pin, index)] = target
            driver[target] = driver.pop(source)
            wires.remove(source)
            assigns.remove(assign)

    # Wrappers of consecutive cells. The simulator puts no interconnect
    # delay on a path from a wrapper's port to a port of the top or to the
    # same bit of two macros, so the port drivers, the macros and the cells
    # that drive the macros stay in the top.
    macro_bits = {bit for instance in instances for (_, index), bit in instance["bits"].items() if index is not None}
    top_bits = outputs | macro_bits
    place = {}
    kept, grouped = [], []
    for instance in instances:
        bits = set(instance["bits"].values())
        pins = cells[instance["master"]]
        if bits & outputs or any(span for _, span in pins.values()) \
                or any(pins[pin][0] == "output" and bit in top_bits for (pin, _), bit in instance["bits"].items()):
            kept.append(instance)
        else:
            grouped.append(instance)
    taken = set(re.findall(r"[A-Za-z_]\w*", text))

    def fresh(base):
        name = base
        count = 0
        while name in taken:
            count += 1
            name = f"{base}_{count}"
        taken.add(name)
        return name

    parts = []
    for first in range(0, len(grouped), size):
        parts.append({"module": fresh(f"{top}_part_{len(parts)}"), "name": fresh(f"part_{len(parts)}"),
                      "instances": grouped[first:first + size]})
    for instance in kept:
        place[instance["name"]] = None
    for number, part in enumerate(parts):
        for instance in part["instances"]:
            place[instance["name"]] = number

    # Wrappers and top (None) that use each net bit
    used = {}
    for bit in driver:
        if driver[bit] is None:
            used.setdefault(bit, set()).add(None)
    for bit in outputs:
        used.setdefault(bit, set()).add(None)
    for target, source in assigns:
        for bit in (target, source):
            used.setdefault(bit, set()).add(None)
    for instance in instances:
        for bit in instance["bits"].values():
            used.setdefault(bit, set()).add(place[instance["name"]])
    port_name = {}
    for bit in used:
        if re.fullmatch(r"\w+", bit):
            port_name[bit] = bit
        else:
            port_name[bit] = fresh(re.sub(r"\W+", "_", bit).strip("_"))

    lines = ["`timescale 1ps/1fs"]
    top_nets = set()
    for number, part in enumerate(parts):
        local, crossing = [], []
        for instance in part["instances"]:
            for bit in instance["bits"].values():
                if used[bit] == {number}:
                    local.append(bit)
                else:
                    crossing.append(bit)
        local = sorted(set(local))
        crossing = sorted(set(crossing))
        part["ports"] = {bit: port_name[bit] for bit in crossing}
        top_nets.update(crossing)
        lines.append(f"module {part['module']} ({', '.join(port_name[bit] for bit in crossing)});")
        for bit in crossing:
            source = driver.get(bit)
            inside = source is not None and place[source[0]] == number
            lines.append(f"  {'output' if inside else 'input'} {port_name[bit]};")
        for bit in local:
            lines.append(f"  wire {bit};")
        for instance in part["instances"]:
            body = instance["text"]
            if any(bit != port_name[bit] for bit in instance["bits"].values()):
                body = re.sub(r"\b(\w+\[\d+\])", lambda found: port_name.get(found.group(1), found.group(1)), body)
            lines.append(f"  {body};")
        lines.append("endmodule\n")

    lines.append(f"module {top} ({match.group(1).strip()});")
    for statement in statements:
        if statement.split()[0] in ("input", "output", "inout"):
            lines.append(f"  {statement};")
    for instance in kept:
        top_nets.update(instance["bits"].values())
    for target, source in assigns:
        top_nets.update((target, source))
    for wire in wires:
        if wire in top_nets:
            lines.append(f"  wire {wire};")
    for instance in kept:
        lines.append(f"  {instance['text']};")
    for part in parts:
        connections = ", ".join(f".{name}({bit})" for bit, name in part["ports"].items())
        lines.append(f"  {part['module']} {part['name']} ({connections});")
    for target, source in assigns:
        lines.append(f"  assign {target} = {source};")
    lines.append("endmodule")
    layout = {"place": place, "parts": parts, "driver": driver, "instances": by_name}
    print(f"scan shift: {len(grouped)} cells in {len(parts)} wrappers and {len(kept)} in the top "
          f"for the annotator, {len(top_nets)} nets between them")
    return "\n".join(lines) + "\n", layout


def pin_ref(name):
    """u_x/A -> ('u_x', 'A', None), u_ram/wd_in[3] -> ('u_ram', 'wd_in', 3),
    scan_in[3] -> (None, 'scan_in[3]', None)"""
    if "/" not in name:
        return None, name, None
    instance, pin = name.split("/", 1)
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    return (instance, bit.group(1), int(bit.group(2))) if bit else (instance, pin, None)


def split_sdf(header, entries, layout, top, work):
    """One SDF for the top and one for each wrapper, each annotated in its
    own scope. An interconnect delay goes to the scope of its load, from the
    driver's pin when the driver is there too and otherwise from the port
    that brings the net in, which adds no delay. Returns the SDF files and
    their scopes."""
    place, parts, driver = layout["place"], layout["parts"], layout["driver"]
    cells = {number: [] for number in range(len(parts))}
    cells[None] = []
    wires = {number: [] for number in range(len(parts))}
    wires[None] = []
    for entry in entries:
        if entry["instance"]:
            if entry["instance"] not in place:
                raise Failure(f"SDF cell {entry['instance']} is not in the netlist")
            cells[place[entry["instance"]]].append(entry)
            continue
        if entry["celltype"] != top or entry["paths"]:
            raise Failure(f"unexpected top SDF entry for {entry['celltype']}")
        for line in entry["interconnects"]:
            words = re.fullmatch(r"\(INTERCONNECT (\S+) (\S+) (.*)\)", line)
            if not words:
                raise Failure(f"cannot read the SDF line {line}")
            source, sink = pin_ref(words.group(1)), pin_ref(words.group(2))
            if sink[0] and sink[0] not in place or source[0] and source[0] not in place:
                raise Failure(f"an instance of {line} is not in the netlist")
            scope = place[sink[0]] if sink[0] else None
            net = layout["instances"][sink[0]]["bits"].get((sink[1], sink[2])) if sink[0] else sink[1]
            if driver.get(net, "undriven") != (source if source[0] else None) or not source[0] and net != source[1]:
                raise Failure(f"the netlist does not connect {line}")
            if scope is not None and (source[0] is None or place[source[0]] != scope):
                if net not in parts[scope]["ports"]:
                    raise Failure(f"the load of {line} is not on a port of its wrapper")
                name = parts[scope]["ports"][net]
            elif scope is None and source[0] is not None and place[source[0]] is not None:
                if sink[0] is None:
                    raise Failure(f"{line} runs from a wrapper to a port of the top")
                part = parts[place[source[0]]]
                if net not in part["ports"]:
                    raise Failure(f"the driver of {line} is not on a port of its wrapper")
                name = f"{part['name']}/{part['ports'][net]}"
            else:
                name = words.group(1)
            wires[scope].append(f"(INTERCONNECT {name} {words.group(2)} {words.group(3)})")

    annotations = []
    folder = os.path.join(work, "sdf")
    os.makedirs(folder, exist_ok=True)
    for scope in [None] + list(range(len(parts))):
        celltype = top if scope is None else parts[scope]["module"]
        body = []
        if wires[scope]:
            body.append(f' (CELL\n  (CELLTYPE "{celltype}")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n    '
                        + "\n    ".join(wires[scope]) + "\n   )\n  )\n )")
        for entry in cells[scope]:
            if entry["paths"]:
                body.append(f' (CELL\n  (CELLTYPE "{entry["celltype"]}")\n  (INSTANCE {entry["instance"]})\n'
                            "  (DELAY\n   (ABSOLUTE\n    " + "\n    ".join(entry["paths"]) + "\n   )\n  )\n )")
        if not body:
            continue
        path = os.path.abspath(os.path.join(folder, f"{top if scope is None else parts[scope]['name']}.sdf"))
        with open(path, "w") as out:
            out.write(header + "\n".join(body) + "\n)\n")
        annotations.append((path, "dut" if scope is None else f"dut.{parts[scope]['name']}"))
    return annotations


def read_description(path):
    if not os.path.isfile(path):
        raise Failure(f"scan description {path} does not exist")
    chains = []
    holds = {}
    declared = None
    chain = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chains" and len(words) == 2:
                declared = int(words[1])
            elif words[0] == "hold" and len(words) % 2 == 1:
                holds.update(zip(words[1::2], (int(value) for value in words[2::2])))
            elif words[0] == "chain" and len(words) == 7 and chain is None:
                chain = {"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                         "length": int(words[4]), "lockup_count": int(words[5]), "parity": int(words[6]),
                         "cells": [], "lockups": [], "clocks": set()}
            elif words[0] == "cell" and len(words) == 6 and chain is not None:
                chain["cells"].append((int(words[1]), words[2], int(words[5])))
                chain["clocks"].add(words[4])
            elif words[0] == "lockup" and len(words) == 5 and chain is not None:
                chain["lockups"].append((len(chain["cells"]), words[1], int(words[4])))
                chain["clocks"].add(words[3])
            elif words[0] == "end" and chain is not None:
                if len(chain["cells"]) != chain["length"]:
                    raise Failure(f"{path}:{number}: chain {chain['index']} lists {len(chain['cells'])} cells, not {chain['length']}")
                if len(chain["lockups"]) != chain["lockup_count"]:
                    raise Failure(f"{path}:{number}: chain {chain['index']} lists {len(chain['lockups'])} lockup latches, "
                                  f"not {chain['lockup_count']}")
                chains.append(chain)
                chain = None
            else:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
    if chain is not None or declared is None or declared != len(chains) or not chains:
        raise Failure(f"{path}: {len(chains)} complete chains, header says {declared}")
    return chains, holds


def bit_ref(port):
    """scan_in[3] -> ('scan_in', 3)"""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def escaped(name, wrappers=None):
    plain = "\\" + name.replace("\\", "") + " "
    wrapper = (wrappers or {}).get(name.replace("\\", ""))
    return f"{wrapper}.{plain}" if wrapper else plain


def write_bench(path, top, ports, chains, holds, seed, annotations=None, wrappers=None):
    rng = random.Random(seed)
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 8
    clocks = sorted(set().union(*(chain["clocks"] for chain in chains)))
    for name in clocks + list(holds):
        if name not in ports or ports[name][0] != "input":
            raise Failure(f"{name} is not an input of {top}")

    # The SDF runs count in ps, like the SDF.
    sdf = bool(annotations)
    unit = 1000 if sdf else 1
    lines = [f"`timescale {'1ps/1fs' if sdf else '1ns/1ps'}", "module scan_shift_tb;"]
    for name, (direction, bits) in sorted(ports.items()):
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} [{bits - 1}:0] {name};")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for name in sorted(ports))});")
    lines.append("  integer errors = 0;")
    lines.append("  task check(input [8*160-1:0] what, input actual, input expected);")
    lines.append("    if (actual !== expected) begin")
    lines.append("      errors = errors + 1;")
    lines.append("      if (errors <= 20) $display(\"MISMATCH %0s: %b, expected %b\", what, actual, expected);")
    lines.append("    end")
    lines.append("  endtask")

    # The latest change of scan_out after a clock edge shows that the
    # delays were annotated.
    if sdf:
        lines.append("  initial begin")
        for file, scope in annotations:
            lines.append(f"    $sdf_annotate(\"{file}\", {scope});")
        lines.append("  end")
        lines.append("  realtime edge_time = 0;")
        lines.append("  realtime settle = 0;")
        lines.append(f"  always @(posedge {clocks[0]}) edge_time = $realtime;")
        lines.append("  always @(scan_out) if (edge_time > 0 && $realtime - edge_time > settle) settle = $realtime - edge_time;")
    lines.append("  initial begin")
    for name, (direction, bits) in sorted(ports.items()):
        if direction == "input":
            lines.append(f"    {name} = {holds.get(name, 0)};")

    # Patterns, one random bit a cycle per chain, with the expected scan_out
    # once a bit has passed through every cell.
    patterns = {chain["index"]: [rng.randint(0, 1) for _ in range(cycles)] for chain in chains}
    lines.append(f"    // {len(chains)} chains, {cycles} shift cycles")
    load_check = longest - 1
    for cycle in range(cycles):
        for chain in chains:
            port, bit = bit_ref(chain["scan_in"])
            lines.append(f"    {port}[{bit}] = {patterns[chain['index']][cycle]};")
        lines.append(f"    #{unit * SHIFT_PERIOD_NS // 2}; {' '.join(f'{clock} = 1;' for clock in clocks)}")
        lines.append(f"    #{unit * (SHIFT_PERIOD_NS // 2 - 1)};")
        for chain in chains:
            first = cycle - chain["length"] + 1
            if first < 0:
                continue
            port, bit = bit_ref(chain["scan_out"])
            expected = patterns[chain["index"]][first] ^ chain["parity"]
            lines.append(f"    check(\"chain {chain['index']} cycle {cycle}\", {port}[{bit}], {expected});")
        if cycle == load_check:
            for chain in chains:
                for position, name, inverted in chain["cells"]:
                    held = patterns[chain["index"]][cycle - position + 1] ^ inverted
                    lines.append(f"    check(\"chain {chain['index']} cell {position}\", dut.{escaped(name, wrappers)}.QN, {1 - held});")
                # A lockup latch closed at the edge on the bit that the cell
                # before it held until then.
                for after, name, inverted in chain["lockups"]:
                    held = patterns[chain["index"]][cycle - after] ^ inverted
                    lines.append(f"    check(\"chain {chain['index']} lockup {name}\", dut.{escaped(name, wrappers)}.Q, {held});")
        lines.append(f"    #{unit}; {' '.join(f'{clock} = 0;' for clock in clocks)}")
    if sdf:
        lines.append("    $display(\"SCAN OUT SETTLES %0.3f ns after the clock edge\", settle / 1000);")
    lines.append("    if (errors == 0) $display(\"SCAN SHIFT PASS\");")
    lines.append("    else $display(\"SCAN SHIFT FAIL %0d mismatches\", errors);")
    lines.append("    $finish(0);")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="final Verilog netlist")
    parser.add_argument("description", help="scan chain description")
    parser.add_argument("--top", default="csum")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--work", default="build/dft/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sdf", help="SDF of the netlist at one corner, annotated on the kit's timing models")
    parser.add_argument("--delays", choices=["min", "max"], default="max",
                        help="SDF figures to use, max at the slow corner and min at the fast one")
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.work, exist_ok=True)
        ports, masters = read_netlist(arguments.netlist, arguments.top)
        chains, holds = read_description(arguments.description)
        for model in arguments.models:
            if not os.path.isfile(model):
                raise Failure(f"model {model} does not exist")
        netlist = arguments.netlist
        macros = arguments.models
        annotations = wrappers = None
        options = []
        if arguments.sdf:
            if not os.path.isfile(arguments.sdf):
                raise Failure(f"SDF {arguments.sdf} does not exist")
            netlist_text, sdf_text, renamed = plain_names(arguments.netlist, arguments.sdf)
            header, entries = sdf_entries(sdf_text)
            del sdf_text
            unconditional(entries)
            models = timing_cell_models(masters, arguments.work)
            modules = {}
            for model in [models] + arguments.models:
                with open(model) as source:
                    modules.update(module_ports(source.read()))
            macro_paths = bus_paths(entries, modules)
            macros = [timing_macro_models(arguments.models, macro_paths, arguments.work)]
            netlist_text, layout = partition(netlist_text, arguments.top, modules, SDF_PART_SIZE)
            netlist = os.path.join(arguments.work, "netlist.v")
            with open(netlist, "w") as out:
                out.write(netlist_text)
            annotations = split_sdf(header, entries, layout, arguments.top, arguments.work)
            wrappers = {name: layout["parts"][number]["name"] for name, number in layout["place"].items()
                        if number is not None}
            for chain in chains:
                chain["cells"] = [(position, renamed.get(name.replace("\\", ""), name), inverted)
                                  for position, name, inverted in chain["cells"]]
                chain["lockups"] = [(after, renamed.get(name.replace("\\", ""), name), inverted)
                                    for after, name, inverted in chain["lockups"]]
            options = ["-gspecify", "-ginterconnect", f"-T{arguments.delays}"]
        else:
            models = cell_models(masters, arguments.work)
        bench = os.path.join(arguments.work, "scan_shift_tb.v")
        cycles = write_bench(bench, arguments.top, ports, chains, holds, arguments.seed, annotations, wrappers)
        binary = os.path.join(arguments.work, "scan_shift.vvp")
        started = time.monotonic()
        run(["iverilog", "-g2012"] + options + ["-o", binary, "-s", "scan_shift_tb", bench, netlist, models]
            + macros, os.path.join(arguments.work, "compile.log"))
        compiled = time.monotonic()
        log = os.path.join(arguments.work, "scan_shift.log")
        run(["vvp", "-n", binary], log)
        print(f"scan shift: compile {compiled - started:.0f} s, simulation {time.monotonic() - compiled:.0f} s")
        with open(log) as source:
            output = source.read()

        # The annotator reports every construct that it skips, so its
        # warnings are counted by kind rather than printed.
        lines = output.splitlines()
        annotator = [line for line in lines if re.match(r"SDF |VPI error|Error: |\s+port[12] = ", line)]
        print("\n".join(line for line in lines if line not in annotator).strip())
        lengths = [chain["length"] for chain in chains]
        lockups = sum(len(chain["lockups"]) for chain in chains)
        print(f"scan shift: {len(chains)} chains of {min(lengths)} to {max(lengths)} cells and {lockups} lockup latches, "
              f"{cycles} cycles")
        if not any(line.startswith("SCAN SHIFT ") for line in lines):
            raise Failure(f"the simulation stopped before its last cycle, see {log}")
        if annotations:
            kinds = {}
            for line in annotator:
                kind = re.sub(r"^(SDF \w+):.*?:\s*", r"\1: ", line)
                kind = re.sub(r"\s+(in|for)\s+\S+.*$", "", kind)
                kinds[kind] = kinds.get(kind, 0) + 1
            for kind, count in sorted(kinds.items(), key=lambda item: -item[1])[:10]:
                print(f"annotator: {count} x {kind}")
            if any(re.match(r"SDF ERROR|VPI error|Error: ", line) for line in annotator):
                raise Failure(f"the annotator could not read {arguments.sdf}")
            settle = re.search(r"^SCAN OUT SETTLES ([\d.]+) ns", output, re.M)
            if not settle or float(settle.group(1)) <= 0:
                raise Failure("scan_out moves with the clock edge, so no delay was annotated")
        if "SCAN SHIFT PASS" not in lines or "MISMATCH" in output:
            raise Failure("mismatches on the chains")
    except (Failure, OSError, ValueError) as failure:
        print(f"SCAN SHIFT FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
