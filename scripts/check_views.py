#!/usr/bin/env python3
import argparse
import os
import re
import sys

OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
OPEN_LAYERS = ["TopMetal2"]
SUPPLIES = {"VDD": ("POWER", "primary_power"), "VSS": ("GROUND", "primary_ground")}
CONDITIONS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}  # volts, degrees
MODES = ["func", "shift"]

# Timer figures and model values agree within 10 ps. The model reads up to 5 ps late on setup and on the late
# clock-to-output, and within 1.3 ps elsewhere.
TOLERANCE_NS = 0.010

CHECK_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "recovery": "recovery_rising",
               "removal": "removal_rising"}
TRANSITION_VARIABLES = {"related_pin_transition", "constrained_pin_transition", "input_net_transition"}
LOAD_VARIABLE = "total_output_net_capacitance"


class Failures:
    def __init__(self):
        self.count = 0

    def __call__(self, message):
        print(message)
        self.count += 1


def close(value, reference):
    return abs(value - reference) <= TOLERANCE_NS


# GEOMETRY
# Boxes are (x1, y1, x2, y2) in nanometres.

def nanometres(microns):
    return round(float(microns) * 1000)


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def outermost(boxes):
    unique = sorted(set(boxes))
    return [box for box in unique if not any(other != box and contains(other, box) for other in unique)]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def union_area(boxes):
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] < right and box[2] > left)
        covered, top = 0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def side(boxes, die):
    sides = set()
    for box in boxes:
        if box[0] <= die[0]:
            sides.add("W")
        if box[2] >= die[2]:
            sides.add("E")
        if box[1] <= die[1]:
            sides.add("S")
        if box[3] >= die[3]:
            sides.add("N")
    return "".join(sorted(sides)) or "inside"


def orient(dx, dy, orientation):
    if orientation.startswith("F"):
        dx = -dx
    return {"N": (dx, dy), "S": (-dx, -dy), "W": (-dy, dx), "E": (dy, -dx)}[orientation[-1]]


# DEF
def read_def(path, fail):
    design, die, scale = None, None, 1000
    statements, current, inside = [], [], False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    scale = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = tuple(numbers[:4])
                elif words[0] == "PINS":
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            for word in words:
                if word == ";":
                    statements.append(current)
                    current = []
                else:
                    current.append(word)
    if design is None or die is None or not statements:
        fail(f"def: {path}: no design, die or pins")
        return None
    factor = 1000 / scale
    die = tuple(round(value * factor) for value in die)
    pins = {}
    for words in statements:
        name = words[1].replace("\\", "")
        pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
        shapes, index = [], 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT":
                shapes = []
            elif word == "LAYER":
                numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                shapes.append((words[index + 1], numbers[:4]))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                for layer, (x1, y1, x2, y2) in shapes:
                    corners = [orient(x1, y1, orientation), orient(x2, y2, orientation)]
                    box = (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                           max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)
                    pin["shapes"].setdefault(layer, []).append(tuple(round(v * factor) for v in box))
            index += 1
        pins[name] = pin
    return {"design": design, "die": die, "pins": pins}


# LEF
def read_lef(path, fail):
    lef = {"first": "", "macro": None, "class": None, "size": None, "pins": {}, "obs": {}}
    pin, layer, section = None, None, None
    with open(path) as handle:
        lef["first"] = handle.readline().strip()
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if section is None:
                if key == "MACRO":
                    lef["macro"] = words[1]
                elif key == "CLASS":
                    lef["class"] = words[1]
                elif key == "SIZE":
                    lef["size"] = (nanometres(words[1]), nanometres(words[3]))
                elif key == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
                    lef["pins"][words[1]] = pin
                    section = words[1]
                elif key == "OBS":
                    section = "OBS"
                continue
            if section == "OBS":
                if key == "LAYER":
                    layer = words[1]
                    lef["obs"].setdefault(layer, [])
                elif key == "RECT":
                    lef["obs"][layer].append(tuple(nanometres(value) for value in words[1:5]))
                elif key == "END":
                    section = None
                else:
                    fail(f"lef: {path}: unread obstruction line '{line.strip()}'")
                continue
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                pin["shapes"].setdefault(layer, []).append(tuple(nanometres(value) for value in words[1:5]))
            elif key == "END" and len(words) > 1 and words[1] == section:
                section = None
    if lef["macro"] is None or lef["size"] is None or not lef["pins"]:
        fail(f"lef: {path}: no macro, size or pins")
        return None
    return lef


def check_lef(lef, layout, fail):
    die = layout["die"]
    if not lef["first"].startswith("# Generated by make views"):
        fail("lef: the first line does not say that make views generated it")
    if lef["macro"] != layout["design"]:
        fail(f"lef: macro {lef['macro']} where the DEF has design {layout['design']}")
    if lef["class"] != "BLOCK":
        fail(f"lef: class {lef['class']}, not BLOCK")
    if die[:2] != (0, 0) or lef["size"] != (die[2] - die[0], die[3] - die[1]):
        fail(f"lef: size {lef['size'][0] / 1000:g} x {lef['size'][1] / 1000:g} um where the DEF's die is "
             f"({die[0] / 1000:g}, {die[1] / 1000:g}) to ({die[2] / 1000:g}, {die[3] / 1000:g})")

    # PINS
    for name in sorted(set(layout["pins"]) - set(lef["pins"])):
        fail(f"lef: pin {name} is missing")
    for name in sorted(set(lef["pins"]) - set(layout["pins"])):
        fail(f"lef: pin {name} is not in the DEF")
    for name in sorted(set(lef["pins"]) & set(layout["pins"])):
        ours, theirs = lef["pins"][name], layout["pins"][name]
        if ours["direction"] != theirs["direction"]:
            fail(f"lef: pin {name}: direction {ours['direction']} where the DEF has {theirs['direction']}")
        if ours["use"] != theirs["use"]:
            fail(f"lef: pin {name}: use {ours['use']} where the DEF has {theirs['use']}")
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            fail(f"lef: pin {name}: layer {' '.join(sorted(ours['shapes']))} where the DEF has "
                 f"{' '.join(sorted(theirs['shapes']))}")
            continue
        boxes = [box for layer in ours["shapes"] for box in ours["shapes"][layer]]
        others = [box for layer in theirs["shapes"] for box in theirs["shapes"][layer]]
        if side(boxes, die) != side(others, die):
            fail(f"lef: pin {name}: side {side(boxes, die)} where the DEF has {side(others, die)}")
        for layer in ours["shapes"]:
            if outermost(ours["shapes"][layer]) != outermost(theirs["shapes"][layer]):
                first = outermost(ours["shapes"][layer])[0]
                other = outermost(theirs["shapes"][layer])[0]
                fail(f"lef: pin {name}: place ({first[0] / 1000:g}, {first[1] / 1000:g}) on {layer} where the DEF "
                     f"has ({other[0] / 1000:g}, {other[1] / 1000:g})")
    for name, (use, _) in SUPPLIES.items():
        if lef["pins"].get(name, {}).get("use") != use:
            fail(f"lef: no supply pin {name} of use {use}")

    # OBSTRUCTIONS
    for layer in OBSTRUCTED_LAYERS:
        if layer not in lef["obs"]:
            fail(f"lef: no obstruction on {layer}")
            continue
        pins = [box for pin in lef["pins"].values() for box in pin["shapes"].get(layer, [])]
        if union_area(lef["obs"][layer] + pins) != (die[2] - die[0]) * (die[3] - die[1]):
            fail(f"lef: obstructions and pins on {layer} leave part of the die open")
        for name, pin in sorted(lef["pins"].items()):
            if any(overlap(box, obs) for box in pin["shapes"].get(layer, []) for obs in lef["obs"][layer]):
                fail(f"lef: pin {name} lies under an obstruction on {layer}")
    for layer in sorted(set(lef["obs"]) - set(OBSTRUCTED_LAYERS)):
        fail(f"lef: obstruction on {layer}, which the chip routes over the block")
    for name, pin in sorted(lef["pins"].items()):
        for layer in OPEN_LAYERS:
            if layer in pin["shapes"]:
                fail(f"lef: pin {name} on {layer}, which the chip routes over the block")
    return len(lef["pins"])


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.complex, self.groups = {}, {}, []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    first = text.split("\n", 1)[0].strip()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ValueError("the file ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise ValueError(f"'{expected}' expected, '{token}' found near token {position}")
        position += 1
        return token

    def peek():
        if position >= len(tokens):
            raise ValueError("the file ends inside a group")
        return tokens[position]

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def body(group):
        while peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                parts = []
                while peek() != ";":
                    parts.append(value(take()))
                take(";")
                group.attributes[name] = " ".join(parts)
                continue
            take("(")
            args = []
            while peek() != ")":
                token = take()
                if token != ",":
                    args.append(value(token))
            take(")")
            if peek() == "{":
                take("{")
                child = Group(name, args)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                if peek() == ";":
                    take(";")
                group.complex.setdefault(name, []).append(args)

    root = Group("file", [])
    body_tokens_end = len(tokens)
    tokens.append("}")
    body(root)
    if position != body_tokens_end:
        raise ValueError("text after the library")
    return first, root


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table_value(table, templates, point):
    template = templates.get(table.args[0]) if table.args else None
    if table.args and table.args[0] == "scalar":
        return numbers(table.complex["values"][0][0])[0]
    if template is None:
        raise ValueError(f"no template {table.args}")
    variables = [template.attributes.get(f"variable_{n}") for n in (1, 2)]
    indices = []
    for n, variable in enumerate(variables, 1):
        if variable is None:
            break
        source = table.complex.get(f"index_{n}") or template.complex.get(f"index_{n}")
        indices.append((variable, numbers(source[0][0])))
    rows = [numbers(row) for row in table.complex["values"][0]]

    def interpolate(axis, x):
        if len(axis) == 1:
            return 0, 0, 0.0
        i = max(0, min(len(axis) - 2, next((k for k in range(len(axis) - 1) if x <= axis[k + 1]), len(axis) - 2)))
        return i, i + 1, (x - axis[i]) / (axis[i + 1] - axis[i])

    if len(indices) == 1:
        i, j, t = interpolate(indices[0][1], point[indices[0][0]])
        row = rows[0] if len(rows) == 1 else [r[0] for r in rows]
        return row[i] + t * (row[j] - row[i])
    i, j, t = interpolate(indices[0][1], point[indices[0][0]])
    k, m, u = interpolate(indices[1][1], point[indices[1][0]])
    low = rows[i][k] + u * (rows[i][m] - rows[i][k])
    high = rows[j][k] + u * (rows[j][m] - rows[j][k])
    return low + t * (high - low)


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.children("pin"):
                pins[pin.args[0]] = pin
    return pins


def library_name(design, mode, corner):
    return f"{design}_{corner}" if mode == "func" else f"{design}_{mode}_{corner}"


def read_timer(path, fail, mode, corner):
    label = f"timer {mode} {corner}"
    timer = {"mode": None, "corner": None, "database": None, "ports": {}, "clocks": {}, "latency": {}, "checks": {},
             "bounds": set(), "outputs": {}, "ended": False}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                if words[0] == "mode":
                    timer["mode"] = words[1]
                elif words[0] == "corner":
                    timer["corner"] = words[1]
                elif words[0] == "database":
                    timer["database"] = words[1]
                elif words[0] == "port":
                    timer["ports"][words[1]] = words[2]
                elif words[0] == "clock":
                    timer["clocks"][words[1]] = words[2]
                elif words[0] == "latency":
                    timer["latency"][(words[1], words[2], words[3])] = float(words[4])
                elif words[0] == "check":
                    timer["checks"][(words[1], words[2], words[3])] = float(words[4])
                elif words[0] == "bound":
                    timer["bounds"].add((words[1], words[2]))
                elif words[0] == "output":
                    timer["outputs"][(words[1], words[2], words[3])] = float(words[4])
                elif words == ["end"]:
                    timer["ended"] = True
                else:
                    raise ValueError
            except (IndexError, ValueError):
                fail(f"{label}: {path}:{number}: unread line '{line.strip()}'")
    if not timer["ended"]:
        fail(f"{label}: {path} has no end line")
    if (timer["mode"], timer["corner"]) != (mode, corner):
        fail(f"{label}: {path} holds mode {timer['mode']}, corner {timer['corner']}")
    return timer


def check_liberty(mode, corner, first, root, timer, layout, fail):
    label = f"liberty {mode} {corner}"
    if not first.startswith("/* Generated by make views"):
        fail(f"{label}: the first line does not say that make views generated it")
    if not first.endswith(f"mode {mode}. */"):
        fail(f"{label}: the first line does not name mode {mode}")
    libraries = root.children("library")
    if len(libraries) != 1:
        fail(f"{label}: {len(libraries)} libraries in the file")
        return 0
    library = libraries[0]
    expected = library_name(layout["design"], mode, corner)
    if library.args != [expected]:
        fail(f"{label}: library {' '.join(library.args)}, not {expected}")
    templates = {group.args[0]: group for group in library.groups if group.kind.endswith("_template")}
    voltage, temperature = CONDITIONS[corner]
    if abs(float(library.attributes.get("nom_voltage", "nan")) - voltage) > 1e-6 or \
            abs(float(library.attributes.get("nom_temperature", "nan")) - temperature) > 1e-6:
        fail(f"{label}: conditions {library.attributes.get('nom_voltage')} V, "
             f"{library.attributes.get('nom_temperature')} C, not {voltage:g} V, {temperature:g} C")
    cells = [cell for cell in library.children("cell") if cell.args == [layout["design"]]]
    if len(cells) != 1:
        fail(f"{label}: no cell {layout['design']}")
        return 0
    cell = cells[0]
    die = layout["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / 1e6
    if abs(float(cell.attributes.get("area", "0")) - die_area) > 0.01:
        fail(f"{label}: area {cell.attributes.get('area')} um2 where the die has {die_area:.3f}")
    supplies = {group.args[0]: group.attributes.get("pg_type") for group in cell.children("pg_pin")}
    for name, (_, pg_type) in SUPPLIES.items():
        if supplies.get(name) != pg_type:
            fail(f"{label}: no pg_pin {name} of type {pg_type}")

    # PORTS
    pins = liberty_pins(cell)
    for name in sorted(set(timer["ports"]) - set(pins) - set(supplies)):
        fail(f"{label}: port {name} is missing")
    for name in sorted(set(pins) - set(timer["ports"])):
        fail(f"{label}: pin {name} is no port of the layout")
    for name in sorted(set(pins) & set(timer["ports"])):
        pin = pins[name]
        if pin.attributes.get("direction") != timer["ports"][name]:
            fail(f"{label}: pin {name}: direction {pin.attributes.get('direction')} where the timer has "
                 f"{timer['ports'][name]}")
        if not any(key in pin.attributes for key in ("capacitance", "rise_capacitance")):
            fail(f"{label}: pin {name} has no capacitance")
    clocks = {name for name, pin in pins.items() if pin.attributes.get("clock") == "true"}
    if clocks != set(timer["clocks"].values()):
        fail(f"{label}: clock pins {' '.join(sorted(clocks))} where the timer has "
             f"{' '.join(sorted(timer['clocks'].values()))}")
    port_of = timer["clocks"]

    def compare(what, value, reference):
        if not close(value, reference):
            fail(f"{label}: {what}: {value:.4f} ns where the timer has {reference:.4f} ns")

    compared = 0

    # CLOCK TREE
    for (clock, bound, edge), reference in sorted(timer["latency"].items()):
        pin = pins.get(port_of.get(clock))
        arcs = [arc for arc in pin.children("timing") if arc.attributes.get("timing_type") == f"{bound}_clock_tree_path"] \
            if pin else []
        tables = [table for arc in arcs for table in arc.children(f"cell_{edge}")]
        if not tables:
            fail(f"{label}: clock {clock}: no {bound}_clock_tree_path for a {edge} edge")
            continue
        values = [table_value(table, templates, {"input_net_transition": 0.0}) for table in tables]
        compare(f"clock {clock} {bound} insertion, {edge} edge", min(values) if bound == "min" else max(values),
                reference)
        compared += 1

    # INTERFACE ARCS
    seen = set()
    for name, pin in sorted(pins.items()):
        load = float(pin.attributes.get("capacitance", "0"))
        point = {variable: 0.0 for variable in TRANSITION_VARIABLES}
        point[LOAD_VARIABLE] = load
        for arc in pin.children("timing"):
            kind = arc.attributes.get("timing_type", "combinational")
            clock = next((c for c, port in port_of.items() if port == arc.attributes.get("related_pin")), None)
            if kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            if clock is None:
                fail(f"{label}: pin {name}: {kind} arc from {arc.attributes.get('related_pin')}, which is no clock")
                continue
            if kind in CHECK_TYPES.values():
                check = next(c for c, t in CHECK_TYPES.items() if t == kind)
                seen.add((name, clock, check))
                if (name, clock, check) not in timer["checks"]:
                    fail(f"{label}: pin {name}: {kind} arc against {clock}, which the timer does not find")
            elif kind == "rising_edge":
                seen.add((name, clock, "output"))
                if (name, clock, "max") not in timer["outputs"]:
                    fail(f"{label}: pin {name}: clock-to-output arc from {clock}, which the timer does not find")
            else:
                fail(f"{label}: pin {name}: {kind} arc from {clock} is not compared")

        for (port, clock, check), reference in timer["checks"].items():
            if port != name:
                continue
            arcs = [arc for arc in pin.children("timing") if arc.attributes.get("related_pin") == port_of[clock]
                    and arc.attributes.get("timing_type") == CHECK_TYPES[check]]
            tables = [table for arc in arcs for table in arc.groups if table.kind.endswith("_constraint")]
            if not tables:
                fail(f"{label}: pin {name}: no {CHECK_TYPES[check]} arc against {clock}")
                continue
            compare(f"pin {name} {check} against {clock}", max(table_value(t, templates, point) for t in tables),
                    reference)
            compared += 1
        for port, clock in timer["bounds"]:
            if port == name and any(check[:2] == (name, clock) for check in seen if check[2] in CHECK_TYPES):
                fail(f"{label}: pin {name}: check arcs against {clock}, where the timer bounds it only by a "
                     "path delay")
        for (port, clock, bound), reference in timer["outputs"].items():
            if port != name:
                continue
            arcs = [arc for arc in pin.children("timing") if arc.attributes.get("related_pin") == port_of[clock]
                    and arc.attributes.get("timing_type") == "rising_edge"]
            tables = [table for arc in arcs for table in arc.groups if table.kind in ("cell_rise", "cell_fall")]
            if not tables:
                fail(f"{label}: pin {name}: no clock-to-output arc from {clock}")
                continue
            values = [table_value(t, templates, point) for t in tables]
            compare(f"pin {name} {bound} clock-to-output from {clock}", max(values) if bound == "max" else min(values),
                    reference)
            compared += 1
    return compared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="MODE:CORNER=FILE")
    parser.add_argument("--timer", action="append", default=[], help="MODE:CORNER=FILE")
    args = parser.parse_args()
    fail = Failures()
    counts = []

    try:
        layout = read_def(args.def_path, fail)
    except Exception as error:
        fail(f"def: {args.def_path}: {error}")
        layout = None
    if layout is None:
        print(f"views: FAIL, {fail.count} failure{'' if fail.count == 1 else 's'}")
        return 1

    try:
        lef = read_lef(args.lef, fail)
        if lef is not None:
            counts.append(f"lef {check_lef(lef, layout, fail)} pins")
    except Exception as error:
        fail(f"lef: {args.lef}: {error}")

    # Every mode at every corner needs its model and the timer's figures.
    libraries = dict(item.split("=", 1) for item in args.liberty)
    timers = dict(item.split("=", 1) for item in args.timer)
    required = {f"{mode}:{corner}" for mode in MODES for corner in CONDITIONS}
    for key in sorted(set(libraries) | set(timers) | required):
        label = key.replace(":", " ")
        if key not in required:
            fail(f"liberty {label}: no such mode and corner")
            continue
        if key not in libraries or key not in timers:
            fail(f"liberty {label}: {'no model' if key not in libraries else 'no timer figures'} given")
            continue
        mode, corner = key.split(":")
        missing = [path for path in (libraries[key], timers[key]) if not os.path.isfile(path)]
        if missing:
            fail(f"liberty {label}: {' and '.join(missing)} missing")
            continue
        try:
            timer = read_timer(timers[key], fail, mode, corner)
            if os.path.dirname(timer["database"] or "") != os.path.dirname(args.def_path):
                fail(f"timer {label}: figures of {timer['database']}, not of the database beside {args.def_path}")
            first, root = read_liberty(libraries[key])
            counts.append(f"{label} {check_liberty(mode, corner, first, root, timer, layout, fail)} figures")
        except Exception as error:
            fail(f"liberty {label}: {libraries[key]}: {error}")

    if fail.count:
        print(f"views: FAIL, {fail.count} failure{'' if fail.count == 1 else 's'}")
        return 1
    print(f"views: PASS ({', '.join(counts)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
