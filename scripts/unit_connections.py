#!/usr/bin/env python3
import argparse
import csv
import glob
import io
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

DEFINITION = (
    "A crossing bit from unit A to unit B is a register, macro output bit or input port bit of A whose value "
    "reaches a register, clock gate or macro input, or an output port, of B through combinational cells only. "
    "Bits are counted once per ordered pair, and a register counts once however many outputs it has. Clock "
    "pins and clock gate outputs are left out, because the clock tree is built after placement. The cells of a "
    "pair are the combinational cells that lie on at least one such path. Toggles are the sum of the source "
    "bits' transitions per second on the workload, in millions."
)


class Failure(Exception):
    pass


def readable(path, what):
    if not os.path.isfile(path):
        raise Failure(f"{what} {path} not found")
    try:
        with open(path, errors="strict") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"{what} {path} cannot be read: {error}")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# LIBERTY
LIBERTY_TOKEN = re.compile(
    r'\s+|\\\s*\n|/\*.*?\*/|//[^\n]*|("(?:[^"\\]|\\.)*"|[^\s(){};:,"\\]+|[(){};:,])|(.)', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.children = []


def liberty_tree(path):
    text = readable(path, "Liberty")
    tokens = []
    positions = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(2) is not None:
            raise Failure(f"{path} line {line_of(text, match.start())}: unexpected character {match.group(2)!r}")
        if match.group(1) is not None:
            tokens.append(match.group(1))
            positions.append(match.start())

    def fail(index, message):
        where = line_of(text, positions[min(index, len(positions) - 1)]) if positions else 1
        raise Failure(f"{path} line {where}: {message}")

    root = Group("file", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                fail(index, "unbalanced }")
            stack.pop()
            index += 1
            continue
        if index + 1 >= count:
            fail(index, f"statement {token} is not complete")
        following = tokens[index + 1]
        if following == ":":
            # The memories' files leave out some semicolons, which other Liberty readers accept too.
            if index + 2 >= count or tokens[index + 2] in ("(", ")", "{", "}", ";", ":", ","):
                fail(index, f"attribute {token} has no value")
            stack[-1].attributes[token] = tokens[index + 2].strip('"')
            index += 3
            if index < count and tokens[index] == ";":
                index += 1
        elif following == "(":
            end = index + 2
            while end < count and tokens[end] != ")":
                if tokens[end] in ("(", "{", "}", ";"):
                    fail(end, f"unexpected {tokens[end]} in the arguments of {token}")
                end += 1
            if end + 1 >= count:
                fail(index, f"statement {token} is not complete")
            names = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
            if tokens[end + 1] == "{":
                group = Group(token, names)
                stack[-1].children.append(group)
                stack.append(group)
                index = end + 2
            elif tokens[end + 1] == ";":
                index = end + 2
            else:
                fail(end + 1, f"{token}(...) is followed by {tokens[end + 1]}, not {{ or ;")
        else:
            fail(index, f"unparsed statement at {token}")
    if len(stack) != 1:
        fail(count - 1, "the file ends inside a group")
    return root


class Cell:
    def __init__(self, name, kind, area, pins):
        self.name = name
        self.kind = kind
        self.area = area
        self.pins = pins  # name: (direction, clock, bit names or None)


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = liberty_tree(path)
        libraries = [group for group in root.children if group.kind == "library"]
        if len(libraries) != 1:
            raise Failure(f"{path}: {len(libraries)} library groups, one expected")
        library = libraries[0]
        bus_types = {}
        for group in library.children:
            if group.kind == "type" and group.names:
                try:
                    bus_types[group.names[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
                except (KeyError, ValueError):
                    raise Failure(f"{path}: bus type {group.names[0]} has no whole bit_from and bit_to")
        for group in library.children:
            if group.kind != "cell" or not group.names:
                continue
            cell = read_cell(path, group, bus_types)
            if cell.name in cells and cells[cell.name].pins != cell.pins:
                raise Failure(f"{path}: cell {cell.name} is read twice with other pins")
            cells[cell.name] = cell
    return cells


def read_cell(path, group, bus_types):
    name = group.names[0]
    children = {child.kind for child in group.children}
    try:
        area = float(group.attributes.get("area", "0"))
    except ValueError:
        raise Failure(f"{path}: cell {name} has an unreadable area")
    pins = {}
    functions = []
    for child in group.children:
        if child.kind == "pin" and child.names:
            direction = child.attributes.get("direction")
            if direction is None:
                raise Failure(f"{path}: pin {name}/{child.names[0]} has no direction")
            if direction == "internal":
                continue
            clock = child.attributes.get("clock") == "true" or child.attributes.get("clock_gate_out_pin") == "true"
            pins[child.names[0]] = (direction, clock, None)
            if direction == "output":
                functions.append("function" in child.attributes)
        elif child.kind == "bus" and child.names:
            direction = child.attributes.get("direction")
            bus_type = child.attributes.get("bus_type")
            if direction is None or bus_type not in bus_types:
                raise Failure(f"{path}: bus {name}/{child.names[0]} has no direction or known bus type")
            first, last = bus_types[bus_type]
            step = -1 if first > last else 1
            bits = [f"{child.names[0]}[{bit}]" for bit in range(first, last + step, step)]
            pins[child.names[0]] = (direction, child.attributes.get("clock") == "true", bits)
            if direction == "output":
                functions.append("function" in child.attributes)
    if "clock_gating_integrated_cell" in group.attributes:
        kind = "clock gate"
    elif children & {"ff", "latch", "ff_bank", "latch_bank", "statetable"}:
        kind = "register"
    elif "memory" in children or not all(functions):
        kind = "macro"
    else:
        kind = "combinational"
    return Cell(name, kind, area, pins)


def default_liberty():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise Failure("no --liberty given and FLOW_HOME is not set")
    folder = os.path.join(home, "platforms", "ihp-sg13g2", "lib")
    standard = os.path.join(folder, "sg13g2_stdcell_slow_1p08V_125C.lib")
    memories = sorted(glob.glob(os.path.join(folder, "RM_IHPSG13_1P_*_slow_1p08V_125C.lib")))
    if not memories:
        raise Failure(f"no memory Liberty in {folder}")
    return [standard] + memories


# NETLIST
NETLIST_TOKEN = re.compile(
    r"\s+|/\*.*?\*/|//[^\n]*|"
    r"(\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{}.,;:#=])|(.)", re.S)
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$")
CONSTANT = re.compile(r"^(\d*)'[sS]?[bBoOdDhH]")
DECLARATIONS = ("input", "output", "inout", "wire")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = []          # (name, direction)
        self.ranges = {}         # name: (msb, lsb) or None
        self.instances = []      # (name, cell, {pin: [bits]})


class NetlistParser:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.text = readable(path, "netlist")
        self.tokens = []
        self.positions = []
        for match in NETLIST_TOKEN.finditer(self.text):
            if match.group(2) is not None:
                raise Failure(f"{path} line {line_of(self.text, match.start())}: unexpected character "
                              f"{match.group(2)!r}")
            if match.group(1) is not None:
                self.tokens.append(match.group(1))
                self.positions.append(match.start())
        self.index = 0

    def fail(self, message, index=None):
        index = self.index if index is None else index
        position = self.positions[min(index, len(self.positions) - 1)] if self.positions else 0
        raise Failure(f"{self.path} line {line_of(self.text, position)}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        if self.index >= len(self.tokens):
            self.fail("the file ends inside a statement")
        self.index += 1
        return self.tokens[self.index - 1]

    def expect(self, token):
        if self.take() != token:
            self.fail(f"{token} expected, found {self.tokens[self.index - 1]}", self.index - 1)

    def identifier(self):
        token = self.take()
        if not IDENTIFIER.match(token):
            self.fail(f"name expected, found {token}", self.index - 1)
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"number expected, found {token}", self.index - 1)
        return int(token)

    def parse(self):
        netlist = Netlist()
        if self.peek() != "module":
            self.fail("the netlist does not begin with a module")
        self.take()
        netlist.module = self.identifier()
        header = []
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                header.append(self.identifier())
                if self.peek() == ",":
                    self.take()
            self.take()
        self.expect(";")
        while True:
            start = self.index
            token = self.take()
            if token == "endmodule":
                break
            if token in DECLARATIONS:
                self.declaration(netlist, token)
            elif token == "assign":
                self.fail("assign statements are not handled, a netlist of cells is expected", start)
            elif IDENTIFIER.match(token) and token != "module":
                self.instance(netlist, token, start)
            else:
                self.fail(f"unparsed statement at {token}", start)
        if self.peek() is not None:
            self.fail(f"{self.peek()} after endmodule, a single flat module is expected")
        declared = {name for name, _ in netlist.ports}
        undeclared = [name for name in header if name not in declared]
        if undeclared or len(declared) != len(header):
            raise Failure(f"{self.path}: the module's port list and its input and output declarations differ"
                          + (f", first {undeclared[0]}" if undeclared else ""))
        return netlist

    def declaration(self, netlist, kind):
        if self.peek() in ("wire", "reg"):
            self.take()
        span = None
        if self.peek() == "[":
            self.take()
            msb = self.number()
            self.expect(":")
            lsb = self.number()
            self.expect("]")
            span = (msb, lsb)
        while True:
            name = self.identifier()
            netlist.ranges[name] = span
            if kind != "wire":
                netlist.ports.append((name, kind))
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                self.fail(f", or ; expected in a declaration, found {separator}", self.index - 1)

    def instance(self, netlist, cell_name, start):
        if self.peek() == "#":
            self.fail(f"parameters on a cell ({cell_name}) are not handled")
        name = self.identifier()
        cell = self.cells.get(cell_name[1:] if cell_name.startswith("\\") else cell_name)
        if cell is None:
            self.fail(f"cell {cell_name} (instance {name}) is in no Liberty file read", start)
        self.expect("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"connection by position on {name}, by name expected")
            self.take()
            pin = self.identifier()
            if pin not in cell.pins:
                self.fail(f"cell {cell.name} has no pin {pin} (instance {name})")
            if cell.pins[pin][0] not in ("input", "output"):
                self.fail(f"pin {cell.name}/{pin} is {cell.pins[pin][0]}, which is not handled (instance {name})")
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression(netlist)
            self.expect(")")
            width = len(cell.pins[pin][2] or [pin])
            if bits and len(bits) != width:
                self.fail(f"{name}/{pin} takes {width} bits, {len(bits)} connected")
            connections[pin] = bits
            if self.peek() == ",":
                self.take()
        self.take()
        self.expect(";")
        netlist.instances.append((name, cell, connections))

    def expression(self, netlist):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(netlist))
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    self.fail(f", or }} expected in a concatenation, found {separator}", self.index - 1)
        constant = CONSTANT.match(token or "")
        if constant:
            self.take()
            if not constant.group(1):
                self.fail(f"constant {token} has no width")
            return [None] * int(constant.group(1))
        name = self.identifier()
        if name not in netlist.ranges:
            self.fail(f"net {name} is not declared")
        span = netlist.ranges[name]
        if self.peek() == "[":
            self.take()
            first = self.number()
            last = first
            if self.peek() == ":":
                self.take()
                last = self.number()
            self.expect("]")
            if span is None or not (min(span) <= first <= max(span) and min(span) <= last <= max(span)):
                selected = f"{first}:{last}" if last != first else f"{first}"
                self.fail(f"select {name}[{selected}] outside the declared range")
            return bits_of(name, (first, last))
        return bits_of(name, span)


def bits_of(name, span):
    if span is None:
        return [name]
    first, last = span
    step = -1 if first > last else 1
    return [(name, bit) for bit in range(first, last + step, step)]


# UNITS
def unit_of(name):
    if re.fullmatch(r"_\d+_", name):
        return None
    return name.split(".")[0] if "." in name else "top"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def unit_order(name):
    return (name.startswith("port"), natural(name))


def port_edges(path):
    text = readable(path, "pin DEF")
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not die or not section:
        raise Failure(f"{path} has no die area or no whole PINS section")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    edges = {}
    for statement in section.group(1).split(";"):
        if not statement.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not name or not place:
            raise Failure(f"{path}: unparsed or unplaced pin: {' '.join(statement.split())[:100]}")
        x, y = (int(value) for value in place.groups())
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edges[name.group(1).replace("\\", "")] = min(distances, key=distances.get)
    return edges


def port_bit_name(key):
    return key if isinstance(key, str) else f"{key[0]}[{key[1]}]"


# ACTIVITY
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    text = readable(path, "activity")
    rates = {}
    trailing = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        if trailing:
            if line.startswith("set "):
                raise Failure(f"{path} line {number}: activity line after the loader code: {line[:100]}")
            trailing += 1
            continue
        if not line.startswith("set "):
            if not rates:
                raise Failure(f"{path} line {number}: unparsed activity line: {line[:100]}")
            trailing = 1
            continue
        match = ACTIVITY_LINE.match(line)
        try:
            rate, probability = float(match.group(2)), float(match.group(3))
        except (AttributeError, ValueError):
            raise Failure(f"{path} line {number}: unparsed activity line: {line[:100]}")
        if not (math.isfinite(rate) and rate >= 0 and 0 <= probability <= 1):
            raise Failure(f"{path} line {number}: activity out of range: {line[:100]}")
        rates[re.sub(r"\\(.)", r"\1", match.group(1))] = rate
    if not rates:
        raise Failure(f"{path} has no activity lines")
    return rates, trailing


# CONNECTIONS
class Design:
    def __init__(self, netlist, edges):
        self.units = []
        self.unit_index = {}
        self.net_index = {}
        self.net_driver = []       # combinational cell, -2 - source, or -1 for none
        self.net_driven = []
        self.net_sinks = []        # mask of the units that take the net at a sequential input or an output port
        self.net_loads = []        # combinational cells that take the net
        self.net_cell_driver = []  # any standard cell, for the vote
        self.net_cell_loads = []
        self.sources = []          # (unit, activity names)
        self.comb_names = []
        self.comb_inputs = []
        self.comb_outputs = []
        self.cell_names = []
        self.cell_units = []
        self.cell_areas = []
        self.cell_inputs = []
        self.cell_outputs = []
        self.counts = defaultdict(Counter)
        self.build(netlist, edges)

    def unit(self, name):
        if name not in self.unit_index:
            self.unit_index[name] = len(self.units)
            self.units.append(name)
        return self.unit_index[name]

    def net(self, key):
        index = self.net_index.get(key)
        if index is None:
            index = self.net_index[key] = len(self.net_driver)
            self.net_driver.append(-1)
            self.net_driven.append(False)
            self.net_sinks.append(0)
            self.net_loads.append([])
            self.net_cell_driver.append(-1)
            self.net_cell_loads.append([])
        return index

    def drive(self, net, driver, what):
        if self.net_driven[net]:
            raise Failure(f"net {port_bit_name(self.net_key(net))} has a second driver, {what}")
        self.net_driven[net] = True
        self.net_driver[net] = driver

    def net_key(self, index):
        for key, value in self.net_index.items():
            if value == index:
                return key
        return index

    def port_group(self, key, edges):
        name = port_bit_name(key)
        if edges is None:
            return f"port {(key if isinstance(key, str) else key[0]).split('_')[0]}"
        if name not in edges:
            raise Failure(f"port {name} is not in the pin DEF")
        return f"port {edges[name]}"

    def build(self, netlist, edges):
        for name, direction in netlist.ports:
            for key in bits_of(name, netlist.ranges[name]):
                unit = self.unit(self.port_group(key, edges))
                net = self.net(key)
                self.counts[self.units[unit]]["port bits"] += 1
                if direction == "input":
                    self.drive(net, -2 - len(self.sources), f"input port {port_bit_name(key)}")
                    self.sources.append((unit, [port_bit_name(key)]))
                elif direction == "output":
                    self.net_sinks[net] |= 1 << unit
                else:
                    raise Failure(f"port {name} is {direction}, which is not handled")

        for name, cell, connections in netlist.instances:
            unit_name = unit_of(name)
            if unit_name is None and cell.kind != "combinational":
                unit_name = "unnamed"
            unit = self.unit(unit_name) if unit_name else None
            if unit_name:
                self.counts[unit_name][cell.kind] += 1
                self.counts[unit_name]["named"] += 1
            standard = cell.kind != "macro"
            if standard:
                cell_index = len(self.cell_names)
                self.cell_names.append(name)
                self.cell_units.append(unit)
                self.cell_areas.append(cell.area)
                self.cell_inputs.append([])
                self.cell_outputs.append([])
            if cell.kind == "combinational":
                comb = len(self.comb_names)
                self.comb_names.append(name)
                self.comb_inputs.append([])
                self.comb_outputs.append([])
            register_source = None
            for pin, bits in connections.items():
                direction, clock, bit_names = cell.pins[pin]
                for position, key in enumerate(bits):
                    if key is None:
                        continue
                    net = self.net(key)
                    pin_bit = bit_names[position] if bit_names else pin
                    if direction == "input":
                        if standard:
                            self.net_cell_loads[net].append(cell_index)
                            self.cell_inputs[cell_index].append(net)
                        if cell.kind == "combinational":
                            self.net_loads[net].append(comb)
                            self.comb_inputs[comb].append(net)
                        elif not clock:
                            self.net_sinks[net] |= 1 << unit
                        continue
                    if standard:
                        if self.net_cell_driver[net] == -1:
                            self.net_cell_driver[net] = cell_index
                        self.cell_outputs[cell_index].append(net)
                    if cell.kind == "combinational":
                        self.drive(net, comb, f"{name}/{pin}")
                        self.comb_outputs[comb].append(net)
                    elif clock:
                        self.drive(net, -1, f"{name}/{pin}")
                    elif cell.kind == "register":
                        if register_source is None:
                            register_source = len(self.sources)
                            self.sources.append((unit, []))
                        self.sources[register_source][1].append(f"{name}.{pin_bit}")
                        self.drive(net, -2 - register_source, f"{name}/{pin}")
                    else:
                        self.drive(net, -2 - len(self.sources), f"{name}/{pin_bit}")
                        self.sources.append((unit, [f"{name}.{pin_bit}"]))
            if register_source is not None:
                names = self.sources[register_source][1]
                names.sort(key=lambda value: not value.endswith(".Q"))

    def order(self):
        count = len(self.comb_names)
        waiting = [0] * count
        for comb in range(count):
            waiting[comb] = sum(1 for net in self.comb_inputs[comb] if self.net_driver[net] >= 0)
        ready = [comb for comb in range(count) if waiting[comb] == 0]
        order = []
        while ready:
            comb = ready.pop()
            order.append(comb)
            for net in self.comb_outputs[comb]:
                for load in self.net_loads[net]:
                    waiting[load] -= 1
                    if waiting[load] == 0:
                        ready.append(load)
        if len(order) != count:
            stuck = next(comb for comb in range(count) if waiting[comb] > 0)
            raise Failure(f"combinational loop through {count - len(order)} cells, one of them "
                          f"{self.comb_names[stuck]}")
        return order

    def connections(self):
        order = self.order()
        source_mask = [0] * len(self.comb_names)
        for comb in order:
            mask = 0
            for net in self.comb_inputs[comb]:
                driver = self.net_driver[net]
                if driver >= 0:
                    mask |= source_mask[driver]
                elif driver <= -2:
                    mask |= 1 << self.sources[-2 - driver][0]
            source_mask[comb] = mask
        sink_mask = [0] * len(self.comb_names)
        for comb in reversed(order):
            mask = 0
            for net in self.comb_outputs[comb]:
                mask |= self.net_sinks[net]
                for load in self.net_loads[net]:
                    mask |= sink_mask[load]
            sink_mask[comb] = mask

        members = {}

        def units_of(mask):
            if mask not in members:
                members[mask] = [unit for unit in range(len(self.units)) if mask >> unit & 1]
            return members[mask]

        reach = [0] * len(self.sources)
        for net, driver in enumerate(self.net_driver):
            if driver <= -2:
                mask = self.net_sinks[net]
                for load in self.net_loads[net]:
                    mask |= sink_mask[load]
                reach[-2 - driver] |= mask

        cells = Counter()
        pair_cells = Counter()
        for comb in range(len(self.comb_names)):
            sources = units_of(source_mask[comb])
            sinks = units_of(sink_mask[comb])
            pairs = set()
            for source in sources:
                for sink in sinks:
                    if source != sink:
                        cells[source, sink] += 1
                        pairs.add((min(source, sink), max(source, sink)))
            for pair in pairs:
                pair_cells[pair] += 1
        return reach, units_of, cells, pair_cells

    # The vote of the placement script: a cell without a unit takes, pass by pass, the unit that most of its
    # loads have, and then the one that most of its drivers have.
    def vote(self):
        unit = list(self.cell_units)
        loads = [[] for _ in self.cell_names]
        drivers = [[] for _ in self.cell_names]
        for index, outputs in enumerate(self.cell_outputs):
            for net in outputs:
                loads[index].extend(self.net_cell_loads[net])
        for index, inputs in enumerate(self.cell_inputs):
            for net in inputs:
                driver = self.net_cell_driver[net]
                if driver >= 0:
                    drivers[index].append(driver)
        for neighbours in (loads, drivers):
            open_cells = [index for index, value in enumerate(unit) if value is None]
            while open_cells:
                found = {}
                for index in open_cells:
                    votes = Counter(unit[other] for other in neighbours[index] if unit[other] is not None)
                    if votes:
                        best = max(votes.values())
                        found[index] = min((value for value, count in votes.items() if count == best),
                                           key=lambda value: self.units[value])
                if not found:
                    break
                for index, value in found.items():
                    unit[index] = value
                open_cells = [index for index in open_cells if unit[index] is None]
        return unit


# REPORT
def table(headings, rows, aligns):
    text_rows = [[str(value) for value in row] for row in rows]
    widths = [max([len(heading)] + [len(row[column]) for row in text_rows]) for column, heading in
              enumerate(headings)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        cells = [value.ljust(width) if align == "l" else value.rjust(width)
                 for value, width, align in zip(values, widths, aligns)]
        return "  ".join(cells).rstrip()

    return [rule, line(headings), rule] + [line(row) for row in text_rows] + [rule, ""]


def millions(value):
    return f"{value / 1e6:.2f}"


class Figures:
    def __init__(self, design, activity):
        self.design = design
        self.names = design.units
        self.activity = activity is not None
        reach, units_of, self.cells, self.pair_cells = design.connections()

        self.bits = Counter()
        self.toggles = Counter()
        self.leaving = Counter()
        self.leaving_toggles = Counter()
        self.matched = 0
        self.unmatched = Counter()
        for index, (source, names) in enumerate(design.sources):
            targets = [unit for unit in units_of(reach[index]) if unit != source]
            if not targets:
                continue
            rate = next((activity[name] for name in names if name in activity), None) if activity else None
            if rate is not None:
                self.matched += 1
            elif activity:
                self.unmatched[self.names[source]] += 1
            self.leaving[source] += 1
            self.leaving_toggles[source] += rate or 0.0
            for target in targets:
                self.bits[source, target] += 1
                self.toggles[source, target] += rate or 0.0
        self.crossing = sum(self.leaving.values())

        self.unordered = Counter()
        self.unordered_toggles = Counter()
        for (source, target), count in self.bits.items():
            pair = (min(source, target), max(source, target))
            self.unordered[pair] += count
            self.unordered_toggles[pair] += self.toggles[source, target]

        self.voted_cells = Counter()
        self.voted_area = Counter()
        for index, unit in enumerate(design.vote()):
            self.voted_cells[unit] += 1
            self.voted_area[unit] += design.cell_areas[index]

        self.units = sorted(range(len(self.names)), key=lambda unit: unit_order(self.names[unit]))
        self.pairs = sorted(self.bits, key=lambda pair: (-self.bits[pair], self.pair_order(pair)))
        self.top_pairs = sorted(self.unordered, key=lambda pair: (-self.unordered[pair],
                                                                  self.pair_order(pair)))[:30]

    def pair_order(self, pair):
        return [unit_order(self.names[unit]) for unit in pair]

    def label(self, pair):
        first, second = sorted(pair, key=lambda unit: unit_order(self.names[unit]))
        return f"{self.names[first]} - {self.names[second]}"


def write_report(path, figures, args, by_edge, loader_lines):
    design = figures.design
    names = figures.names
    toggle_column = ["toggles (M/s)"] if figures.activity else []
    lines = [
        f".. Generated by scripts/unit_connections.py from {args.netlist}"
        + (f" and {args.activity}" if figures.activity else "") + ".",
        "",
        "Connections between units",
        "=========================",
        "",
        "A unit is the first component of a named cell's hierarchical name. Combinational cells carry no unit "
        "name and are only passed through. "
        + ("Ports are grouped by the die edge of their pin. " if by_edge else
           "Ports are grouped by the first word of their name. ") + DEFINITION,
        "",
        f"The netlist has {len(design.cell_names) + sum(design.counts[name]['macro'] for name in names):,} cells, "
        f"{len(design.comb_names):,} of them combinational, and {len(design.sources):,} source bits, of which "
        f"{figures.crossing:,} reach another unit.",
    ]
    if figures.activity:
        share = 100.0 * figures.matched / figures.crossing if figures.crossing else 0.0
        missing = ", ".join(f"{name} {count}" for name, count in
                            sorted(figures.unmatched.items(), key=lambda item: unit_order(item[0])))
        lines[-1] += (
            f" The activity file gives a rate for {figures.matched:,} of the {figures.crossing:,} crossing source "
            f"bits ({share:.1f}%), found by the register's output pin, the macro's output bit or the port bit. "
            + (f"The others ({missing}) count as zero toggles. " if missing else "")
            + f"The {loader_lines} lines of loader code at the end of the activity file were not read.")
    else:
        lines[-1] += " No activity file was given, so the toggle columns are left out."

    lines += ["", "Units", "-----", "",
              "Cells by vote are the standard cells of the unit once every combinational cell has taken the unit "
              "that most of its loads (then its drivers) have, as the placement script assigns them. Their area "
              "is from the Liberty files.", ""]
    headings = ["unit", "registers", "clock gates", "macros", "named cells", "cells by vote", "area (um2)",
                "bits out"] + (["toggles out (M/s)"] if figures.activity else [])
    rows = []
    for unit in figures.units:
        count = design.counts[names[unit]]
        if names[unit].startswith("port"):
            port_bits = f"{count['port bits']} bit" + ("s" if count["port bits"] != 1 else "")
            row = [names[unit], "", "", "", port_bits, "", "", figures.leaving[unit]]
        else:
            row = [names[unit], count["register"], count["clock gate"], count["macro"], count["named"],
                   f"{figures.voted_cells[unit]:,}", f"{figures.voted_area[unit]:,.0f}", figures.leaving[unit]]
        rows.append(row + ([millions(figures.leaving_toggles[unit])] if figures.activity else []))
    if figures.voted_cells[None]:
        rows.append(["(no unit)", "", "", "", "", f"{figures.voted_cells[None]:,}",
                     f"{figures.voted_area[None]:,.0f}", ""] + ([""] if figures.activity else []))
    lines += table(headings, rows, "l" + "r" * (len(headings) - 1))

    lines += ["Pairs", "-----", "", f"The {len(figures.top_pairs)} pairs with the most bits in either direction.",
              ""]
    headings = ["units", "bits"] + toggle_column + ["cells"]
    rows = [[figures.label(pair), figures.unordered[pair]]
            + ([millions(figures.unordered_toggles[pair])] if figures.activity else [])
            + [figures.pair_cells[pair]] for pair in figures.top_pairs]
    lines += table(headings, rows, "l" + "r" * (len(headings) - 1))

    lines += ["Ordered pairs", "-------------", "",
              "Every ordered pair with at least one crossing bit. A control bit (a stall or an enable) that reaches "
              "the muxes of a wide datapath brings that whole cone into the cells column, so the column is an upper "
              "bound on the logic between the pair and is large where few bits cross.", ""]
    headings = ["from", "to", "bits"] + toggle_column + ["cells"]
    rows = [[names[source], names[target], figures.bits[source, target]]
            + ([millions(figures.toggles[source, target])] if figures.activity else [])
            + [figures.cells[source, target]] for source, target in figures.pairs]
    lines += table(headings, rows, "ll" + "r" * (len(headings) - 2))
    write(path, "\n".join(lines).rstrip() + "\n")


def write_json(path, figures, args):
    counts = figures.design.counts
    names = figures.names
    document = {
        "definition": DEFINITION,
        "netlist": args.netlist,
        "activity": args.activity,
        "units": [{"name": names[unit], "registers": counts[names[unit]]["register"],
                   "clock_gates": counts[names[unit]]["clock gate"], "macros": counts[names[unit]]["macro"],
                   "named_cells": counts[names[unit]]["named"], "port_bits": counts[names[unit]]["port bits"],
                   "cells_by_vote": figures.voted_cells[unit], "area_um2": round(figures.voted_area[unit], 1),
                   "bits_out": figures.leaving[unit]} for unit in figures.units],
        "pairs": [{"from": names[source], "to": names[target], "bits": figures.bits[source, target],
                   "toggles_per_second": figures.toggles[source, target] if figures.activity else None,
                   "cells": figures.cells[source, target]} for source, target in figures.pairs],
        "bits": {names[source]: {names[target]: figures.bits[source, target] for target in figures.units
                                 if figures.bits[source, target]} for source in figures.units},
    }
    write(path, json.dumps(document, indent=1) + "\n")


def write_csv(path, figures):
    rows = io.StringIO()
    writer = csv.writer(rows, lineterminator="\n")
    writer.writerow(["from", "to", "bits", "toggles_per_second", "cells"])
    for source, target in figures.pairs:
        writer.writerow([figures.names[source], figures.names[target], figures.bits[source, target],
                         f"{figures.toggles[source, target]:.6g}" if figures.activity else "",
                         figures.cells[source, target]])
    write(path, rows.getvalue())


def write(path, text):
    try:
        with open(path, "w") as handle:
            handle.write(text)
    except OSError as error:
        raise Failure(f"cannot write {path}: {error.strerror}")


def run(args):
    cells = read_liberty(args.liberty or default_liberty())
    netlist = NetlistParser(args.netlist, cells).parse()
    edges = port_edges(args.pins) if args.pins else None
    activity, loader_lines = read_activity(args.activity) if args.activity else (None, 0)

    figures = Figures(Design(netlist, edges), activity)
    write_report(args.out, figures, args, edges is not None, loader_lines)
    if args.json:
        write_json(args.json, figures, args)
    if args.csv:
        write_csv(args.csv, figures)

    print(f"unit connections: {len(figures.names)} units, {len(figures.pairs)} ordered pairs, "
          f"{figures.crossing:,} crossing bits"
          + (f", a rate for {figures.matched:,} of them" if figures.activity else "") + f", written to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Bits and toggles crossing between the units of the synthesized netlist.")
    parser.add_argument("--netlist", required=True, help="synthesized flat netlist")
    parser.add_argument("--liberty", action="append",
                        help="Liberty files, by default the slow corner's standard cells and memories of the "
                             "platform under $FLOW_HOME")
    parser.add_argument("--activity", help="workload activity, set \"::so::activity(NAME)\" lines")
    parser.add_argument("--pins", help="DEF whose PINS section groups the ports by die edge")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    parser.add_argument("--json", help="also write the units and pairs as JSON")
    parser.add_argument("--csv", help="also write the ordered pairs as CSV")
    args = parser.parse_args()
    try:
        return run(args)
    except Failure as error:
        print(f"unit connections: FAIL, {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
