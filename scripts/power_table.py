#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CORNER = "slow_1p08V_125C"
TOLERANCE_MW = 0.01
SWITCHING_TOLERANCE = 0.02  # nets' wire and pin power against the sign-off switching power, relative

# A register group is clocked with no new data when both hold
FULL_RATE = 0.9  # clock toggles over root clock toggles, at least
IDLE_DATA = 0.05  # Q toggles per rising clock edge, under

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
PORT = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s+\(")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^\s(){}]*)\s*\)")
NET = re.compile(r"\\\S+|[^\s,{}]+")

SPECIAL_ROWS = ("clock trunk", "several units", "output ports only", "no load", "other")


class InputError(Exception):
    pass


def open_input(path, what):
    try:
        return open(path, encoding="utf-8")
    except OSError as error:
        raise InputError(f"{what} {path}: {error.strerror}") from None


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def mw(watts):
    return f"{watts * 1e3:.2f}"


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


# INPUTS
def read_instances(path):
    power = {}
    header = None
    with open_input(path, "instances file") as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                missing = [name for name in COLUMNS if name not in header]
                if missing:
                    raise InputError(f"{path}:{number}: no column {', '.join(missing)} in the header")
                index = [header.index(name) for name in COLUMNS]
                continue
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            name, cell, *values = (fields[position] for position in index)
            try:
                total = float(values[3])
            except ValueError:
                raise InputError(f"{path}:{number}: total_w is not a number") from None
            if name in power:
                raise InputError(f"{path}:{number}: instance {name} listed twice")
            power[name] = (cell, total)
    if header is None or not power:
        raise InputError(f"{path}: no instances")
    return power


def read_activity(path):
    activity = {}
    depth = 0
    with open_input(path, "activity file") as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if depth:
                depth += text.count("{") - text.count("}")
                continue
            if not text or text.startswith("#"):
                continue
            match = ACTIVITY.match(text)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    value = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed line: {text}") from None
                if name in activity:
                    raise InputError(f"{path}:{number}: {name} listed twice")
                activity[name] = value
                continue

            # The loop that applies the entries to the timer's pins follows them, and is skipped whole.
            if text.startswith("foreach ") and text.endswith("{"):
                depth = text.count("{") - text.count("}")
                continue
            raise InputError(f"{path}:{number}: unparsed line: {text}")
    if depth:
        raise InputError(f"{path}: unbalanced braces at the end")
    if not activity:
        raise InputError(f"{path}: no activity entries")
    return activity


def read_report(path):
    with open_input(path, "report") as stream:
        try:
            figures = json.load(stream)["figures"]
            split = {group: float(figures[f"{group}_power_mw"])
                     for group in ("sequential", "clock", "combinational", "macro", "switching")}
            return float(figures["power_mw"]), split
        except (ValueError, KeyError, TypeError) as error:
            raise InputError(f"{path}: no power figure ({error})") from None


def read_liberty(path, cells):
    stack = []
    with open_input(path, "Liberty") as stream:
        for line in stream:
            opened = GROUP.match(line)
            opens = line.count("{")
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                stack.append((kind, name))
                opens -= 1
                if kind == "cell" and len(stack) == 2:
                    cells[name] = {"pins": {}, "caps": {}, "clocks": set(), "sequential": None, "macro": False}
                elif kind in ("ff", "latch") and len(stack) == 3 and stack[1][0] == "cell":
                    cell = cells[stack[1][1]]
                    if cell["sequential"] != "gate":
                        cell["sequential"] = "flop" if kind == "ff" else "latch"
            elif len(stack) >= 2 and stack[1][0] == "cell" and stack[-1][0] in ("cell", "pin", "bus"):
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    cell = cells[stack[1][1]]
                    key, value = attribute.group(1), attribute.group(2).strip()
                    pin = stack[-1][1].split("[")[0] if stack[-1][0] != "cell" else None
                    if key == "direction" and pin:
                        cell["pins"][pin] = value
                    elif key == "capacitance" and pin:
                        try:
                            cell["caps"][pin] = float(value)
                        except ValueError:
                            raise InputError(f"{path}: capacitance of {stack[1][1]}.{pin} is not a number") from None
                    elif key == "clock" and pin and value == "true":
                        cell["clocks"].add(pin)
                    elif key == "clock_gating_integrated_cell" and not pin:
                        cell["sequential"] = "gate"
            stack.extend([("", "")] * opens)
            for _ in range(line.count("}")):
                if not stack:
                    raise InputError(f"{path}: unbalanced braces")
                stack.pop()
    if stack:
        raise InputError(f"{path}: unbalanced braces at the end")


def read_voltage(path):
    with open_input(path, "Liberty") as stream:
        for line in stream:
            match = re.match(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", line)
            if match:
                return float(match.group(1))
    raise InputError(f"{path}: no nom_voltage")


# Only the capacitance unit, the name map and each net's total capacitance are read.
def read_spef(path):
    names = {}
    capacitance = {}
    unit = None
    with open_input(path, "parasitics") as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = {"PF": 1e-12, "FF": 1e-15}.get(fields[2] if len(fields) == 3 else "")
                try:
                    unit = float(fields[1]) * scale
                except (ValueError, TypeError):
                    raise InputError(f"{path}:{number}: unparsed capacitance unit: {line.strip()}") from None
            elif line.startswith("*D_NET"):
                fields = line.split()
                if unit is None:
                    raise InputError(f"{path}:{number}: a net comes before the capacitance unit")
                try:
                    value = float(fields[2])
                except (ValueError, IndexError):
                    raise InputError(f"{path}:{number}: unparsed net: {line.strip()}") from None
                name = re.sub(r"\\(.)", r"\1", names.get(fields[1], fields[1]))
                if name in capacitance:
                    raise InputError(f"{path}:{number}: net {name} listed twice")
                capacitance[name] = value * unit
            elif line[:1] == "*" and line[1:2].isdigit():
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
    if not capacitance:
        raise InputError(f"{path}: no nets")
    return capacitance


def read_netlist(path):
    ports = {}
    instances = {}
    with open_input(path, "netlist") as stream:
        text = stream.read()
    parts = text.split(");", 1)
    if len(parts) != 2 or not parts[0].lstrip().startswith("module "):
        raise InputError(f"{path}: no module header")

    # Statements end with a semicolon, which the escaped names here never hold.
    for statement in parts[1].split(";"):
        line = statement.strip()
        if not line or line.startswith("wire ") or line == "endmodule":
            continue
        declared = PORT.match(line)
        if declared:
            direction, high, low, name = declared.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        instance = INSTANCE.match(line)
        if not instance or not line.endswith(")"):
            raise InputError(f"{path}: unparsed statement: {line.splitlines()[0]}")
        cell, name = instance.group(1), instance.group(2).lstrip("\\")
        rest = line[instance.end():]
        if set(CONNECTION.sub("", rest)) - set(" \n,)"):
            raise InputError(f"{path}: unparsed connection of {name}")
        connections = []
        for pin, nets in CONNECTION.findall(rest):
            if nets.startswith("{"):
                bits = [net.lstrip("\\") for net in NET.findall(nets[1:-1])]
                for position, net in enumerate(bits):
                    connections.append((pin, f"{pin}[{len(bits) - 1 - position}]", net))
            elif nets.strip():
                connections.append((pin, pin, nets.strip().lstrip("\\")))
        if name in instances:
            raise InputError(f"{path}: instance {name} declared twice")
        instances[name] = (cell, connections)
    if not instances:
        raise InputError(f"{path}: no instances")
    return ports, instances


class Design:
    def __init__(self, arguments):
        self.power = read_instances(arguments.instances)
        self.activity = read_activity(arguments.activity)
        self.total_mw, self.split_mw = read_report(arguments.report)
        self.ports, self.instances = read_netlist(arguments.netlist)

        self.library = {}
        read_liberty(arguments.liberty_dir / f"sg13g2_stdcell_{CORNER}.lib", self.library)
        for cell in sorted({cell for cell, _ in self.instances.values()} - set(self.library)):
            read_liberty(arguments.liberty_dir / f"{cell}_{CORNER}.lib", self.library)
            if cell not in self.library:
                raise InputError(f"no cell {cell} in {arguments.liberty_dir / f'{cell}_{CORNER}.lib'}")
            self.library[cell]["macro"] = True

        # Only cells without signal pins (fill, decap) are left out of the netlist.
        for name, (cell, _) in self.power.items():
            if cell not in self.library:
                raise InputError(f"cell {cell} of {name} is in no Liberty file")
            if name not in self.instances and self.signal_pins(cell):
                raise InputError(f"{name} ({cell}) is in the power table but not in the netlist")
        for name in self.instances:
            if name not in self.power:
                raise InputError(f"{name} is in the netlist but not in the power table")

        self.drivers = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for name, (cell, connections) in self.instances.items():
            pins = self.library[cell]["pins"]
            for pin, full, net in connections:
                if pin not in pins:
                    raise InputError(f"{name}: {pin} is not a pin of {cell}")
                if pins[pin] == "output":
                    if net in self.drivers:
                        raise InputError(f"net {net} has two drivers")
                    self.drivers[net] = (name, full)
                else:
                    self.loads[net].append((name, full))

    def signal_pins(self, cell):
        return {pin: direction for pin, direction in self.library[cell]["pins"].items() if direction != "internal"}

    def entry(self, name):
        return self.library[self.instances[name][0]]

    def nets(self, name, direction):
        cell, connections = self.instances[name]
        pins = self.library[cell]["pins"]
        return [net for pin, _, net in connections if pins[pin] == direction]

    def net_of(self, name, pin):
        return next((net for base, full, net in self.instances[name][1] if full == pin), None)

    def is_buffer(self, name):
        entry = self.entry(name)
        directions = list(self.signal_pins(self.instances[name][0]).values())
        return (entry["sequential"] is None and not entry["macro"]
                and directions.count("input") == 1 and directions.count("output") == 1)

    def toggles(self, key, what):
        if key not in self.activity:
            raise InputError(f"no activity entry for the {what} {key}")
        return self.activity[key]


# CLOCK TREE
def trace_clocks(design):
    sinks = {}
    for name, (cell, _) in design.instances.items():
        entry = design.library[cell]
        if entry["sequential"] in ("flop", "latch"):
            if len(entry["clocks"]) != 1:
                raise InputError(f"{cell} has {len(entry['clocks'])} clock pins")
            pin = next(iter(entry["clocks"]))
            net = design.net_of(name, pin)
            if net is None:
                raise InputError(f"the clock pin of {name} is not connected")
            sinks[(name, pin)] = net

    # Roots are found back from the flops, so no clock is named here.
    roots = set()
    for (name, pin), net in sinks.items():
        seen = set()
        while True:
            if net in seen or net not in design.drivers:
                raise InputError(f"the clock of {name}.{pin} has no driver (net {net})")
            seen.add(net)
            source, source_pin = design.drivers[net]
            if source is None:
                roots.add(net)
                break
            entry = design.entry(source)
            if entry["sequential"] == "gate":
                net = design.net_of(source, sorted(entry["clocks"])[0])
            elif design.is_buffer(source):
                net = design.nets(source, "input")[0]
            else:
                raise InputError(f"the clock of {name}.{pin} comes from {source}.{source_pin}, "
                                 f"which is neither a buffer nor a clock gate")

    # Forward from each root. Every cell reached keeps its root and the nearest gate ahead of it.
    place = {}
    stray = []
    for root in sorted(roots):
        pending = [(root, None)]
        while pending:
            net, gate = pending.pop()
            for name, pin in design.loads.get(net, []):
                if name is None:
                    stray.append(f"port {pin}")
                    continue
                entry = design.entry(name)
                base = pin.split("[")[0]
                if name in place and not (entry["macro"] and place[name] == (root, gate)):
                    raise InputError(f"{name} is reached twice from the clock roots")
                if entry["sequential"] == "gate" and base in entry["clocks"]:
                    place[name] = (root, gate)
                    pending.extend((output, name) for output in design.nets(name, "output"))
                elif design.is_buffer(name):
                    place[name] = (root, gate)
                    pending.extend((output, gate) for output in design.nets(name, "output"))
                elif base in entry["clocks"]:
                    place[name] = (root, gate)
                else:
                    stray.append(f"{name}.{pin}")
    for name, pin in sinks:
        if name not in place:
            raise InputError(f"{name}.{pin} is not reached from any clock root")
    return roots, place, stray


# KINDS AND UNITS
def classify(design, place):
    kinds = {}
    for name, (cell, _) in design.power.items():
        entry = design.library[cell]
        if entry["macro"]:
            kinds[name] = "macro"
        elif entry["sequential"] == "gate":
            if name not in place:
                raise InputError(f"clock gate {name} is not reached from any clock root")
            kinds[name] = "gate"
        elif entry["sequential"] in ("flop", "latch"):
            kinds[name] = entry["sequential"]
        elif name in place:
            kinds[name] = "buffer"
        elif "output" not in design.signal_pins(cell).values():
            kinds[name] = "other"
        else:
            kinds[name] = "combinational"
    return kinds


def attribute_logic(design, kinds):
    units = sorted({unit_of(name) for name in design.instances if unit_of(name)}, key=natural)
    bit = {unit: 1 << position for position, unit in enumerate(units)}
    port_bit = 1 << len(units)
    flat = [name for name in design.instances if kinds[name] == "combinational" and unit_of(name) is None]
    flat_set = set(flat)
    successors = defaultdict(list)
    mask = defaultdict(int)
    for name in flat:
        for net in design.nets(name, "output"):
            for load, _ in design.loads.get(net, []):
                if load is None:
                    mask[name] |= port_bit
                elif load in flat_set:
                    successors[name].append(load)
                elif unit_of(load):
                    mask[name] |= bit[unit_of(load)]

    # Reverse topological order: a cell is done once every cell it drives is done.
    predecessors = defaultdict(list)
    remaining = {}
    for name in flat:
        remaining[name] = len(successors[name])
        for successor in successors[name]:
            predecessors[successor].append(name)
    ready = [name for name in flat if remaining[name] == 0]
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        for predecessor in predecessors[name]:
            mask[predecessor] |= mask[name]
            remaining[predecessor] -= 1
            if remaining[predecessor] == 0:
                ready.append(predecessor)
    if done != len(flat):
        raise InputError(f"{len(flat) - done} combinational cells sit on or ahead of a loop")

    owner = {}
    for name in flat:
        reached = [unit for unit in units if mask[name] & bit[unit]]
        if len(reached) == 1:
            owner[name] = reached[0]
        elif reached:
            owner[name] = "several units"
        elif mask[name] & port_bit:
            owner[name] = "output ports only"
        else:
            owner[name] = "no load"
    return owner


# TABLES
def table(header, rows, align):
    cells = [list(header)] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(f"{text:{side}{width}}" for text, side, width in zip(row, align, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n\n"


def paragraph(text):
    return textwrap.fill(text, width=118) + "\n\n"


def section(title):
    return f"{title}\n{'-' * len(title)}\n\n"


def kind_table(design, kinds, place, root_names, stray):
    watts = design.power
    groups = defaultdict(lambda: [0, 0.0])
    for name, kind in kinds.items():
        root, gate = place.get(name, (None, None))
        if kind in ("flop", "latch"):
            key = (f"{kind}s", root)
        elif kind == "buffer":
            key = ("clock buffers behind gates" if gate else "clock buffers ahead of gates", root)
        elif kind == "gate":
            key = ("clock gates", root)
        elif kind == "macro":
            key = ("macros", None)
        elif kind == "combinational":
            key = ("combinational", None)
        else:
            key = ("other (fill, antenna)", None)
        groups[key][0] += 1
        groups[key][1] += watts[name][1]

    order = ["flops", "latches", "clock buffers ahead of gates", "clock gates", "clock buffers behind gates",
             "combinational", "macros", "other (fill, antenna)"]
    rows = []
    for label in order:
        for root in [None] + root_names:
            if (label, root) in groups:
                count, value = groups[(label, root)]
                rows.append([label, f"``{root}``" if root else "", f"{count:,}", mw(value)])
    total_w = sum(value for _, value in groups.values())
    rows.append(["total", "", f"{sum(count for count, _ in groups.values()):,}", mw(total_w)])
    text = section("Power by kind")
    text += table(["kind", "clock", "instances", "mW"], rows, ["<", "<", ">", ">"])

    def summed(*labels):
        return sum(value for (label, _), (_, value) in groups.items() if label in labels) * 1e3

    ours = {"sequential": summed("flops", "latches"),
            "clock": summed("clock buffers ahead of gates", "clock gates", "clock buffers behind gates"),
            "combinational": summed("combinational", "other (fill, antenna)"),
            "macro": summed("macros")}
    text += paragraph("The sign-off command's own split counts the clock gates as clock power, and fill and antenna "
                      "cells as combinational. The rows above, summed the same way, compare with it as follows.")
    rows = [[group, f"{value:.2f}", f"{design.split_mw[group]:.2f}", f"{value - design.split_mw[group]:+.2f}"]
            for group, value in ours.items()]
    text += table(["group", "rows above (mW)", "sign-off (mW)", "difference (mW)"], rows, ["<", ">", ">", ">"])
    if stray:
        text += paragraph(f"Clock nets also reach {len(stray)} pins that are neither clock pins nor buffer inputs, "
                          f"for example {stray[0]}. Their cells are counted by their own kind.")
    else:
        text += paragraph("Clock nets reach no pin other than buffer inputs, clock gate clock pins and the clock "
                          "pins of flops and macros.")
    return text


def unit_table(design, kinds, place, owner):
    units = defaultdict(lambda: defaultdict(float))
    for name, kind in kinds.items():
        value = design.power[name][1]
        if kind in ("flop", "latch"):
            row = units[unit_of(name) or "top"]
            row["flops"] += 1
            row["flop"] += value
        elif kind == "gate":
            row = units[unit_of(name) or "top"]
            row["gates"] += 1
            row["gate"] += value
        elif kind == "buffer":
            root, gate = place[name]
            units[(unit_of(gate) or "top") if gate else f"clock trunk (``{root}``)"]["clock"] += value
        elif kind == "macro":
            units[unit_of(name) or "top"]["macro"] += value
        elif kind == "combinational":
            units[unit_of(name) or owner[name]]["logic"] += value
        else:
            units["other (fill, antenna)"]["logic"] += value

    named = sorted((key for key in units if not key.startswith(SPECIAL_ROWS)), key=natural)
    special = sorted((key for key in units if key.startswith(SPECIAL_ROWS)),
                     key=lambda key: next(i for i, start in enumerate(SPECIAL_ROWS) if key.startswith(start)))
    fields = ("flop", "gate", "clock", "logic", "macro")
    rows = []
    for key in named + special:
        row = units[key]
        rows.append([key, f"{int(row['flops']):,}", mw(row["flop"]), f"{int(row['gates'])}", mw(row["gate"]),
                     mw(row["clock"]), mw(row["logic"]), mw(row["macro"]), mw(sum(row[f] for f in fields))])
    column = {field: sum(row[field] for row in units.values()) for field in fields + ("flops", "gates")}
    rows.append(["total", f"{int(column['flops']):,}", mw(column["flop"]), f"{int(column['gates'])}",
                 mw(column["gate"]), mw(column["clock"]), mw(column["logic"]), mw(column["macro"]),
                 mw(sum(column[f] for f in fields))])

    count = defaultdict(int)
    for key in owner.values():
        count[key] += 1
    single = len(owner) - count["several units"] - count["output ports only"] - count["no load"]
    text = section("Power by unit")
    text += paragraph(
        "A unit is the first part of an instance name. Combinational cells with flat names, from synthesis and from "
        "timing repair, are given to the unit whose cells their output cone reaches, through other flat-named cells, "
        "up to the next flop, clock gate, macro or output port. "
        f"Of {len(owner):,} such cells, {single:,} reach exactly one unit. {count['several units']:,} reach several "
        f"units, {count['output ports only']:,} reach output ports only and {count['no load']:,} drive nothing, and "
        "these keep rows of their own. A clock buffer behind a gate is counted in the gate's unit, and one ahead of "
        "the gates in the clock trunk.")
    text += table(["unit", "flops", "flops mW", "gates", "gates mW", "clock buffers mW", "combinational mW",
                   "macros mW", "total mW"], rows, ["<"] + [">"] * 8)
    return text


def wire_table(design, kinds, place, roots, owner, capacitance, voltage):
    def rate(net, depth=0):
        name, pin = design.drivers[net]
        key = pin if name is None else f"{name}.{pin}"
        if key in design.activity:
            return design.activity[key][0]
        if name is not None and design.is_buffer(name) and depth < 200:
            return rate(design.nets(name, "input")[0], depth + 1)
        raise InputError(f"no activity for the driver of net {net}, {key}")

    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for net, (name, pin) in design.drivers.items():
        loads = design.loads.get(net, [])
        if not loads:
            continue
        if net not in capacitance:
            raise InputError(f"net {net} has loads but no parasitics")
        pins = 0.0
        for load, load_pin in loads:
            if load is None:
                continue
            caps = design.entry(load)["caps"]
            if load_pin.split("[")[0] not in caps:
                raise InputError(f"no capacitance for {load}.{load_pin} ({design.instances[load][0]}) in Liberty")
            pins += caps[load_pin.split("[")[0]] * 1e-12
        if name is None:
            key = "clock nets ahead of the gates" if net in roots else "input ports"
        elif name in place and kinds[name] in ("buffer", "gate"):
            gate = name if kinds[name] == "gate" else place[name][1]
            key = "clock nets behind the gates" if gate else "clock nets ahead of the gates"
        else:
            key = unit_of(name) or owner.get(name, "other")
            if key.startswith("gen_spare["):
                key = "spare cells"
        toggles = rate(net)
        row = rows[key]
        row[0] += 1
        row[1] += capacitance[net]
        row[2] += 0.5 * capacitance[net] * voltage ** 2 * toggles
        row[3] += 0.5 * pins * voltage ** 2 * toggles

    wire_w = sum(row[2] for row in rows.values())
    pin_w = sum(row[3] for row in rows.values())
    switching_mw = design.split_mw["switching"]
    if abs((wire_w + pin_w) * 1e3 - switching_mw) > SWITCHING_TOLERANCE * switching_mw:
        raise InputError(f"the nets' wire and pin power sum to {(wire_w + pin_w) * 1e3:.3f} mW and the sign-off "
                         f"switching power is {switching_mw:.3f} mW")
    order = sorted(rows, key=lambda key: (not key.startswith("clock nets"), -rows[key][2]))
    table_rows = [[key, f"{rows[key][0]:,}", f"{rows[key][1] * 1e12:.1f}", mw(rows[key][2]), mw(rows[key][3])]
                  for key in order]
    table_rows.append(["total", f"{sum(row[0] for row in rows.values()):,}",
                       f"{sum(row[1] for row in rows.values()) * 1e12:.1f}", mw(wire_w), mw(pin_w)])
    text = section("Wire switching power")
    text += paragraph(
        f"A net switches 0.5 C V^2 for each toggle, at {voltage:g} V. C is the net's wire capacitance from the "
        "parasitics, or the sum of its loads' pin capacitances from Liberty, and the toggle rate is its driver's, "
        "found back through buffers that have no activity of their own. Output ports' loads are left out. Wire and "
        f"pins sum to {(wire_w + pin_w) * 1e3:.2f} mW against the sign-off command's switching power of "
        f"{switching_mw:.2f} mW, and the wire's share, {wire_w * 1e3:.2f} mW, is the part of the total that "
        "placement and routing set. Signal nets are counted in the unit of their driver, as in the table by unit.")
    text += table(["nets", "count", "wire pF", "wire mW", "pins mW"], table_rows, ["<", ">", ">", ">", ">"])
    return text


def gate_table(design, kinds, place, root_rate):
    behind = defaultdict(lambda: defaultdict(float))
    for name, (root, gate) in place.items():
        if gate:
            row = behind[gate]
            kind = kinds[name]
            if kind in ("flop", "latch"):
                row["flops"] += 1
                row["flop"] += design.power[name][1]
            elif kind == "macro":
                row["macros"] += 1
            elif kind == "buffer":
                row["clock"] += design.power[name][1]

    rows = []
    for gate in sorted((name for name, kind in kinds.items() if kind == "gate"), key=natural):
        entry = design.entry(gate)
        pins = design.signal_pins(design.instances[gate][0])
        clock_pin = sorted(entry["clocks"])[0]
        inputs = sorted(pin for pin, direction in pins.items() if direction == "input" and pin != clock_pin)
        enable = "GATE" if "GATE" in inputs else inputs[0]
        output = next(pin for pin, direction in pins.items() if direction == "output")
        root, parent = place[gate]
        duty = design.toggles(f"{gate}.{enable}", "clock gate enable")[1]
        seen = design.toggles(f"{gate}.{output}", "gated clock")[0] / root_rate[root]
        row = behind[gate]
        rows.append([gate + (f" (behind {parent})" if parent else ""), unit_of(gate) or "top", f"``{root}``",
                     f"{int(row['flops']):,}", f"{int(row['macros'])}", f"{duty:.3f}", f"{seen:.3f}",
                     mw(row["flop"]), mw(row["clock"]), mw(design.power[gate][1])])
    text = section("Clock gates")
    text += paragraph(
        "The enable duty is the static probability of the gate's enable pin (GATE). The clock duty is the toggle "
        "rate of its output (GCLK) over that of its root clock, which is the rate the flops behind it see. Flops and "
        "buffers are those behind the gate up to the next gate.")
    text += table(["gate", "unit", "clock", "flops", "macros", "enable duty", "clock duty", "flops mW", "buffers mW",
                   "gate mW"], rows, ["<", "<", "<"] + [">"] * 7)
    return text


def group_table(design, kinds, place, root_rate):
    buffers = defaultdict(float)
    for name, (root, gate) in place.items():
        if gate and kinds[name] == "buffer":
            buffers[gate] += design.power[name][1]
    members = defaultdict(list)
    for name, kind in kinds.items():
        if kind in ("flop", "latch"):
            root, gate = place[name]
            members[gate if gate else (root, unit_of(name) or "top")].append(name)

    rows = []
    flagged = []
    for key, flops in members.items():
        if isinstance(key, tuple):
            root, unit = key
            source, clock_w = f"``{root}``, ungated", None
        else:
            root, unit, source, clock_w = place[key][0], unit_of(key) or "top", key, buffers[key]
        clock = 0.0
        data = 0.0
        for name in flops:
            entry = design.entry(name)
            clock += design.toggles(f"{name}.{sorted(entry['clocks'])[0]}", "flop clock pin")[0]
            outputs = sorted(pin for pin, direction in entry["pins"].items() if direction == "output")
            data += design.toggles(f"{name}.{'Q' if 'Q' in outputs else outputs[0]}", "flop output")[0]
        rate = clock / len(flops) / root_rate[root]
        per_cycle = data / len(flops) / (root_rate[root] / 2)
        per_edge = data / (clock / 2) if clock else None
        value = sum(design.power[name][1] for name in flops)
        idle = rate >= FULL_RATE and per_edge is not None and per_edge < IDLE_DATA
        if idle:
            flagged.append((len(flops), value, clock_w or 0.0))
        rows.append((-value, natural(unit), [unit, source, f"{len(flops):,}", f"{rate:.3f}", f"{per_cycle:.4f}",
                                             "no edges" if per_edge is None else f"{per_edge:.4f}", mw(value),
                                             "trunk" if clock_w is None else mw(clock_w), "yes" if idle else ""]))
    rows.sort(key=lambda row: row[:2])
    text = section("Register groups")
    text += paragraph(
        "Flops are grouped by the clock gate they sit behind, or by unit where they take the root clock directly. "
        "The clock rate is the toggle rate of their clock pins over that of the root clock. Q toggles are given per "
        "root clock cycle (the mean over the group's flops) and per rising edge of their own clock (the group's Q "
        "toggles over its clock edges). Clock buffers are those behind the group's gate. Ungated groups share the "
        "trunk.")
    text += paragraph(
        f"A group is flagged as clocked with no new data when its clock runs at {FULL_RATE:.0%} of the root rate or "
        f"more while its Q outputs toggle on under {IDLE_DATA:.0%} of its clock edges. "
        f"{len(flagged)} groups are flagged. They hold {sum(count for count, _, _ in flagged):,} flops with "
        f"{mw(sum(value for _, value, _ in flagged))} mW of flop power, and "
        f"{mw(sum(clock for _, _, clock in flagged))} mW of clock buffers sit behind their gates. Rows are in order "
        "of flop power.")
    text += table(["unit", "clock source", "flops", "clock rate", "Q toggles per cycle", "Q toggles per edge",
                   "flops mW", "clock buffers mW", "no new data"], [row for _, _, row in rows],
                  ["<", "<"] + [">"] * 6 + ["<"])
    return text


def write(arguments):
    design = Design(arguments)
    sum_mw = sum(value for _, value in design.power.values()) * 1e3
    if abs(sum_mw - design.total_mw) > TOLERANCE_MW:
        raise InputError(f"the instances sum to {sum_mw:.3f} mW and the sign-off total is "
                         f"{design.total_mw:.3f} mW")
    roots, place, stray = trace_clocks(design)
    root_rate = {root: design.toggles(root, "clock root")[0] for root in roots}
    for root, rate in root_rate.items():
        if rate <= 0:
            raise InputError(f"clock root {root} never toggles")
    root_names = sorted(roots, key=lambda root: -root_rate[root])
    kinds = classify(design, place)
    owner = attribute_logic(design, kinds)

    sources = ", ".join(str(path) for path in (arguments.instances, arguments.activity, arguments.netlist,
                                               arguments.report, arguments.spef))
    text = f".. Written by scripts/power_table.py from {sources}; do not edit by hand.\n\n"
    text += paragraph(
        f"Power is the sign-off command's figure per instance. The instances sum to {sum_mw:.2f} mW against "
        f"{design.total_mw:.2f} mW in its report. The clock roots, found back from the flops' clock pins, are "
        + " and ".join(f"``{root}`` ({root_rate[root]:.5e} toggles/s)" for root in root_names) + ".")
    text += kind_table(design, kinds, place, root_names, stray)
    text += wire_table(design, kinds, place, roots, owner, read_spef(arguments.spef),
                       read_voltage(arguments.liberty_dir / f"sg13g2_stdcell_{CORNER}.lib"))
    text += unit_table(design, kinds, place, owner)
    text += gate_table(design, kinds, place, root_rate)
    text += group_table(design, kinds, place, root_rate)
    return text.rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power tables of a routed run, in reStructuredText.")
    parser.add_argument("--run", type=Path, help="the sign-off command's folder for the run")
    parser.add_argument("--instances", type=Path, help="power per instance (default RUN/power/instances.tsv)")
    parser.add_argument("--activity", type=Path, help="activity per pin (default RUN/activity/activity.tcl)")
    parser.add_argument("--netlist", type=Path, help="flat routed netlist (default RUN/layout/final.v)")
    parser.add_argument("--report", type=Path, help="sign-off figures (default RUN/report.json)")
    parser.add_argument("--spef", type=Path, help=f"parasitics (default RUN/parasitics/{CORNER}.spef)")
    parser.add_argument("--liberty-dir", type=Path, help="the kit's Liberty folder (default from FLOW_HOME)")
    parser.add_argument("--output", type=Path, help="the tables (default standard output)")
    arguments = parser.parse_args()
    for name, default in (("instances", "power/instances.tsv"), ("activity", "activity/activity.tcl"),
                          ("netlist", "layout/final.v"), ("report", "report.json"),
                          ("spef", f"parasitics/{CORNER}.spef")):
        if getattr(arguments, name) is None:
            if arguments.run is None:
                parser.error(f"--{name} or --run is required")
            setattr(arguments, name, arguments.run / default)
    if arguments.liberty_dir is None:
        if not os.environ.get("FLOW_HOME"):
            parser.error("--liberty-dir or FLOW_HOME is required")
        arguments.liberty_dir = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"

    try:
        text = write(arguments)
        if arguments.output:
            arguments.output.write_text(text)
        else:
            sys.stdout.write(text)
    except InputError as error:
        print(f"power table: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
    except OSError as error:
        print(f"power table: FAIL, {arguments.output}: {error.strerror}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
