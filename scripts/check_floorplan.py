#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets of saluda_sme."""

import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
LEF_FILES = [
    os.path.join(PLATFORM, "sg13g2_stdcell.lef"),
    os.path.join(PLATFORM, "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"),
    os.path.join(PLATFORM, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
]
CALIBRATION = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
MEMORY = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FORBIDDEN_LAYERS = ["TopMetal2", "TopVia2"]
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48

# Expected macros: name, master, orientation (DEF: N is R0, FS is MX)
MACROS = (
    [(f"u_calib.gen_macro[{m}].u_sram.u_macro", CALIBRATION, "N") for m in (0, 1)]
    + [(f"u_calib.gen_macro[{m}].u_sram.u_macro", CALIBRATION, "FS") for m in (2, 3)]
    + [(f"u_projection.gen_macro[{m}].u_sram.u_macro", MEMORY, "N") for m in (0, 1, 2)]
    + [(f"u_average.gen_macro[{m}].u_sram.u_macro", MEMORY, "FS") for m in (0, 1)]
)


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if condition:
            print(f"pass: {message}")
        else:
            print(f"FAIL: {message}")
            self.failures += 1
        return condition


def read_lef_sizes():
    sizes = {}
    for path in LEF_FILES:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_settings(path):
    settings = {}
    with open(path) as tcl:
        for line in tcl:
            match = re.match(r"^set\s+(\w+)\s+([^\s;{}\[\]]+)\s*(;#.*)?$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def sections(path):
    """Statements of each DEF section, split at ';', with escapes taken out of names."""
    found = {}
    header = {}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    current = words[0]
                    found[current] = []
                elif words[0] in ("DIEAREA", "ROW", "UNITS"):
                    header.setdefault(words[0], []).append(line.replace("\\", ""))
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement.append(line.replace("\\", ""))
            if line.rstrip().endswith(";"):
                found[current].append(" ".join(statement))
                statement = []
    return header, found


def parse_layout(path):
    header, found = sections(path)
    if "DIEAREA" not in header or "UNITS" not in header:
        raise ValueError(f"{path}: no DIEAREA or UNITS")
    dbu = float(header["UNITS"][0].split()[3])
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", header["DIEAREA"][0])]
    die = (numbers[0] / dbu, numbers[1] / dbu, numbers[2] / dbu, numbers[3] / dbu)
    rows = []
    for line in header.get("ROW", []):
        words = line.split()
        site, x, y, count = words[2], float(words[3]) / dbu, float(words[4]) / dbu, int(words[7])
        step = float(words[11]) / dbu
        rows.append((x, y, x + count * step, site))
    components = {}
    for statement in found.get("COMPONENTS", []):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement)
        if not match:
            raise ValueError(f"{path}: unreadable component: {statement[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "placed": bool(place),
            "x": float(place.group(2)) / dbu if place else None,
            "y": float(place.group(3)) / dbu if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for statement in found.get("PINS", []):
        match = re.match(r"\s*-\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / dbu if place else None,
            "y": float(place.group(3)) / dbu if place else None,
            "special": "+ SPECIAL" in statement or "+ USE POWER" in statement or "+ USE GROUND" in statement,
        }
    nets = {}
    for statement in found.get("NETS", []):
        match = re.match(r"\s*-\s+(\S+)", statement)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        layers = re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", statement)
        nets[match.group(1)] = {"connections": connections, "layers": layers}
    special_layers = set()
    for statement in found.get("SPECIALNETS", []):
        special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)", statement))
        special_layers.update(re.findall(r"\+\s+LAYER\s+(\S+)", statement))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers, "has_nets": "NETS" in found}


def oriented_size(size, orient):
    width, height = size
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def box_of(component, sizes):
    width, height = oriented_size(sizes[component["master"]], component["orient"])
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def core_of(layout):
    rows = layout["rows"]
    if not rows:
        raise ValueError("no rows")
    row_height = 3.78
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + row_height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--scan-def", required=True, help="DEF after the flop swap, before placement")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    args = parser.parse_args()

    check = Check()
    sizes = read_lef_sizes()
    settings = read_settings(args.settings)
    for key in ("target_utilization", "die_aspect", "macro_halo", "min_routing_layer", "max_routing_layer",
                "supply_stripe_layer", "stripe_layer", "frozen_rows", "frozen_sites"):
        if key not in settings:
            raise ValueError(f"{args.settings}: no setting {key}")
    halo = float(settings["macro_halo"])

    # FLOW SETTINGS
    check.expect(abs(float(settings["target_utilization"]) - 0.62) < 1e-9, "target utilization setting is 0.62")
    check.expect(1.58 <= float(settings["die_aspect"]) <= 1.62, "die aspect setting within 1.58 to 1.62")
    layers_ok = (settings["min_routing_layer"] in SIGNAL_LAYERS and settings["max_routing_layer"] in SIGNAL_LAYERS)
    check.expect(layers_ok, f"signal routing layers {settings['min_routing_layer']}-{settings['max_routing_layer']}"
                 " within Metal1..Metal5")
    check.expect(settings["supply_stripe_layer"] == "TopMetal1" and settings["stripe_layer"] == "Metal5",
                 "supply stripes on TopMetal1, grid stripes on Metal5")

    # STARTING UTILIZATION
    scan = parse_layout(args.scan_def)
    scan_core = core_of(scan)
    missing = sorted({c["master"] for c in scan["components"].values() if c["master"] not in sizes})
    if missing:
        raise ValueError(f"no LEF size for {', '.join(missing)}")
    scan_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in scan["components"].values())
    core_area = (scan_core[2] - scan_core[0]) * (scan_core[3] - scan_core[1])
    utilization = 100 * scan_area / core_area
    print(f"info: scan netlist {len(scan['components'])} instances, {scan_area:.0f} um2 over a core of "
          f"{core_area:.0f} um2")
    check.expect(abs(utilization - 62.0) <= 0.5, f"starting utilization {utilization:.2f}% is 62% within half a point")
    rows, sites = int(settings["frozen_rows"]), int(settings["frozen_sites"])
    frozen_area = rows * ROW_HEIGHT * sites * SITE_WIDTH
    check.expect(abs(core_area - frozen_area) < 1.0, f"core of {core_area:.0f} um2 is the frozen outline of {rows} rows "
                 f"of {sites} sites")
    plain = [n for n, c in scan["components"].items()
             if re.match(r"sg13g2_df", c["master"])]
    check.expect(not plain, f"every flop of the scan netlist is a scan flop ({len(plain)} left)")

    # DIE
    layout = parse_layout(args.placed)
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    area = width * height
    print(f"info: die {width:.2f} x {height:.2f} um")
    check.expect(1.58 <= width / height <= 1.62, f"die aspect {width / height:.4f} within 1.58 to 1.62, long side east-west")
    check.expect(area < 7e6, f"die area {area / 1e6:.3f} mm2 under 7 mm2")
    core = core_of(layout)

    # MACROS
    components = layout["components"]
    boxes = {}
    for name, master, orient in MACROS:
        component = components.get(name)
        if not check.expect(component is not None and component["master"] == master,
                            f"macro {name} is an instance of {master}"):
            continue
        if not check.expect(component["placed"], f"macro {name} is placed"):
            continue
        check.expect(component["orient"] == orient,
                     f"macro {name} orientation {component['orient']}, expected {orient}")
        boxes[name] = box_of(component, sizes)
    macro_count = sum(1 for c in components.values() if c["master"] in (CALIBRATION, MEMORY))
    check.expect(macro_count == len(MACROS), f"{macro_count} macros in the layout, expected {len(MACROS)}")

    def box(kind, index):
        return boxes.get(f"u_{kind}.gen_macro[{index}].u_sram.u_macro")

    tolerance = 4.0
    if all(box("calib", m) for m in range(4)):
        check.expect(all(abs(box("calib", m)[3] - core[3]) < tolerance for m in (0, 1)),
                     "north calibration pair on the north edge")
        check.expect(all(abs(box("calib", m)[1] - core[1]) < tolerance for m in (2, 3)),
                     "south calibration pair on the south edge")
        check.expect(box("calib", 0)[2] <= box("calib", 1)[0] and box("calib", 2)[2] <= box("calib", 3)[0],
                     "calibration macros 0 and 2 west of 1 and 3")
    calibration_east = max(b[2] for n, b in boxes.items() if n.startswith("u_calib")) if boxes else core[0]
    if all(box("projection", m) for m in range(3)):
        stack = [box("projection", m) for m in range(3)]
        check.expect(abs(stack[0][3] - core[3]) < tolerance and stack[0][1] > stack[1][3] > stack[1][1] > stack[2][3],
                     "projection stack on the north edge, macro 0 on top")
        check.expect(min(b[0] for b in stack) >= calibration_east, "projection stack east of the calibration pair")
    if all(box("average", m) for m in range(2)):
        stack = [box("average", m) for m in range(2)]
        check.expect(abs(stack[0][1] - core[1]) < tolerance and abs(max(b[2] for b in stack) - core[2]) < tolerance
                     and stack[1][1] > stack[0][3], "average stack in the south-east corner, macro 0 at the bottom")

    # HALOS
    for name, macro in boxes.items():
        keepout = (macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[3] + halo)
        row_hits = [r for r in layout["rows"] if overlaps((r[0], r[1], r[2], r[1] + 3.78), keepout)]
        cell_hits = [n for n, c in components.items()
                     if c["placed"] and c["master"] not in (CALIBRATION, MEMORY)
                     and overlaps(box_of(c, sizes), keepout)]
        check.expect(not row_hits and not cell_hits,
                     f"halo of {halo:g} um around {name} holds no row and no cell "
                     f"({len(row_hits)} rows, {len(cell_hits)} cells{': ' + cell_hits[0] if cell_hits else ''})")

    # PINS
    pins = {n: p for n, p in layout["pins"].items() if not p["special"]}
    unplaced = [n for n, p in pins.items() if p["x"] is None]
    check.expect(not unplaced, f"every pin is placed ({len(unplaced)} not)")
    bad_layers = [n for n, p in pins.items() if p["layer"] not in SIGNAL_LAYERS]
    check.expect(not bad_layers, f"every signal pin on Metal1..Metal5 ({', '.join(bad_layers[:5])})")
    south_top = max((b[3] for n, b in boxes.items() if n in ("u_calib.gen_macro[2].u_sram.u_macro",
                                                             "u_calib.gen_macro[3].u_sram.u_macro")), default=core[1])
    north_bottom = min((b[1] for n, b in boxes.items() if n in ("u_calib.gen_macro[0].u_sram.u_macro",
                                                                "u_calib.gen_macro[1].u_sram.u_macro")), default=core[3])
    average_top = max((b[3] for n, b in boxes.items() if n.startswith("u_average")), default=core[1])
    average_west = min((b[0] for n, b in boxes.items() if n.startswith("u_average")), default=core[2])
    edge = 1.0
    sides = [
        (r"in_", "west, between the calibration rows",
         lambda p: p["x"] <= die[0] + edge and south_top <= p["y"] <= north_bottom),
        (r"(spec|rec)_", "east, above the average stack",
         lambda p: p["x"] >= die[2] - edge and average_top <= p["y"] <= die[3]),
        (r"(ahb_|clk$|fab_clk$|rst_n$|fab_rst_n$|scan_|test_mode$)",
         "south, between the south calibration pair and the average stack",
         lambda p: p["y"] <= die[1] + edge and calibration_east <= p["x"] <= average_west),
    ]
    grouped = set()
    for pattern, where, rule in sides:
        group = sorted(n for n in pins if re.match(pattern, n))
        grouped.update(group)
        wrong = [n for n in group if pins[n]["x"] is not None and not rule(pins[n])]
        check.expect(group and not wrong, f"{len(group)} pins {pattern} on the {where}"
                     + (f" (wrong: {', '.join(wrong[:8])})" if wrong else ""))
    others = sorted(set(pins) - grouped)
    check.expect(not others, f"every pin belongs to a side ({', '.join(others[:8])})")

    # ROUTING LAYERS
    check.expect(not (layout["special_layers"] & set(FORBIDDEN_LAYERS)), "nothing of the grid on TopMetal2")
    signal_layers = set()
    for net in layout["nets"].values():
        signal_layers.update(net["layers"])
    above = sorted(layer for layer in signal_layers if layer not in SIGNAL_LAYERS and not layer.startswith("Via"))
    check.expect(not above, f"signal wires only on Metal1..Metal5 ({', '.join(above)})")

    # SCAN CHAINS
    # A chain end may reach its port through the buffers of repair, some of which hold repair made delay cells.
    if check.expect(layout["has_nets"], "the layout has nets"):
        scan_flops = {n for n, c in components.items() if c["master"].startswith("sg13g2_sdf")}
        net_of = {}
        for net_name, net in layout["nets"].items():
            for connection in net["connections"]:
                net_of[connection] = net_name

        # Repair also buffers with pairs of inverters, so an even number of them may stand on the way.
        def reaches(name, pin, forward):
            net_name = net_of.get(("PIN", name))
            inverted = False
            for _ in range(64):
                if net_name is None:
                    return False
                connections = layout["nets"][net_name]["connections"]
                if any(inst in scan_flops and term == pin for inst, term in connections):
                    return not inverted
                stages = []
                for inst, term in connections:
                    master = components[inst]["master"] if inst in components else ""
                    if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and term == ("A" if forward else "X"):
                        stages.append((inst, "X" if forward else "A", False))
                    if master.startswith("sg13g2_inv_") and term == ("A" if forward else "Y"):
                        stages.append((inst, "Y" if forward else "A", True))
                if len(stages) != 1:
                    return False
                inst, term, inverts = stages[0]
                inverted ^= inverts
                net_name = net_of.get((inst, term))
            return False

        for chain in range(9):
            check.expect(reaches(f"scan_in[{chain}]", "SCD", True), f"scan_in[{chain}] reaches a scan flop's SCD")
            check.expect(reaches(f"scan_out[{chain}]", "Q", False), f"scan_out[{chain}] is driven by a scan flop's Q")

    print(f"{'FAILED' if check.failures else 'PASSED'}: {check.failures} failures")
    return 1 if check.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL: check could not run: {error}")
        sys.exit(2)
