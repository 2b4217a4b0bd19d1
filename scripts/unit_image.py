#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Legend order, with the top-level instances of each group and its colour.
GROUPS = [
    ("lanes", ["gen_lane"], "#1f77b4"),
    ("ingress and calibration", ["u_ingress", "u_calib"], "#9ecae1"),
    ("column sum", ["u_column_sum"], "#17becf"),
    ("pager and projection", ["u_pager", "u_projection"], "#ff7f0e"),
    ("fit and divider", ["u_fit", "u_divider"], "#d62728"),
    ("moments", ["u_moments"], "#9467bd"),
    ("post pass", ["u_post"], "#8c564b"),
    ("average", ["u_average"], "#e377c2"),
    ("segmenter and spike table", ["u_segmenter", "u_spike_table"], "#2ca02c"),
    ("record and spectrum output", ["u_record_out", "u_spectrum_out"], "#bcbd22"),
    ("stall", ["u_stall"], "#000000"),
    ("fabric side", ["u_ahb", "u_fabric_cdc", "u_regs"], "#f0c419"),
    ("resets and other", [], "#636363"),
    ("unassigned", [], "#d9d9d9"),
]
OTHER = "resets and other"
UNASSIGNED = "unassigned"
GROUP_OF = {unit: name for name, units, _ in GROUPS for unit in units}

MACRO_LABELS = {"u_calib": "calibration", "u_projection": "projection", "u_average": "average"}

UNIT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)(\[\d+\])?\.")


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else None


def group_of(unit):
    return GROUP_OF.get(unit, OTHER)


# LEF AND DEF
def read_lef(paths):
    sizes = {}
    directions = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro, pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, directions, blocks


def statements(lines, section):
    inside = False
    text = []
    for line in lines:
        if line.startswith(section + " "):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END " + section):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    raise SystemExit(f"unit image: FAIL, no end of {section}")


def read_def(path):
    lines = open(path).read().splitlines()
    dbu = die = None
    for line in lines[:200]:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = 1.0 / float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
    if dbu is None or die is None:
        raise SystemExit(f"unit image: FAIL, {path} has no units or die area")

    components = {}
    for text in statements(lines, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            raise SystemExit(f"unit image: FAIL, unplaced or unparsed component: {text[:100]}")
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x) * dbu, int(y) * dbu, orient)

    nets = []
    for text in statements(lines, "NETS"):
        connections = text.split(" + ")[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", connections)
        nets.append([(instance.replace("\\", ""), pin) for instance, pin in pins if instance != "PIN"])
    return [value * dbu for value in die], components, nets


# UNITS OF THE SYNTHESIZED CELLS
def assign_units(components, nets, directions):
    unit = {name: unit_of(name) for name in components}
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for net in nets:
        sources = [instance for instance, pin in net
                   if directions.get((components[instance][0], pin)) == "OUTPUT"]
        sinks = [instance for instance, pin in net
                 if directions.get((components[instance][0], pin)) == "INPUT"]
        for source in sources:
            loads[source].extend(sinks)
        for sink in sinks:
            drivers[sink].extend(sources)

    # Each pass gives an open cell the unit most of its loads had after the pass before, so a cell takes the unit
    # of the nearest named registers it feeds, and cones that meet are decided by a vote.
    def spread(neighbours):
        passes = 0
        while True:
            found = {}
            for name, value in unit.items():
                if value is not None:
                    continue
                votes = Counter(unit[other] for other in neighbours[name] if unit[other] is not None)
                if votes:
                    found[name] = max(sorted(votes), key=votes.get)
            if not found:
                return passes
            unit.update(found)
            passes += 1

    backward = spread(loads)
    forward = spread(drivers)
    return unit, backward, forward


# PICTURE
def text_region(text, height, x, y):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, height / generator.dheight())
    return region.moved(int(x / 0.001), int(y / 0.001))


def draw(path, width, die, components, unit, sizes, blocks):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {name: layout.layer(index, 0) for index, (name, _, _) in enumerate(GROUPS)}
    frame = layout.layer(100, 0)
    labels = layout.layer(101, 0)

    def box(x0, y0, x1, y1):
        return db.Box(int(x0 / 0.001), int(y0 / 0.001), int(x1 / 0.001), int(y1 / 0.001))

    for name, (master, x, y, orient) in components.items():
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master in blocks:
            top.shapes(frame).insert(box(x, y, x + w, y + h))
            base = unit_of(name)
            index = re.search(r"gen_macro\[(\d+)\]", name)
            label = f"{MACRO_LABELS.get(base, base)} {index.group(1) if index else ''}".strip()
            size = min(70.0, 0.6 * h, 0.85 * w / (0.75 * len(label)))
            top.shapes(labels).insert(text_region(label, size, x + 0.05 * w, y + (h - size) / 2))
            continue
        group = group_of(unit[name]) if unit[name] else UNASSIGNED
        top.shapes(layers[group]).insert(box(x, y, x + w, y + h))

    x0, y0, x1, y1 = die
    line = 4.0
    outline = db.Region(box(x0, y0, x1, y1)) - db.Region(box(x0 + line, y0 + line, x1 - line, y1 - line))
    top.shapes(labels).insert(outline)

    # Legend to the east of the die
    step = (y1 - y0) / len(GROUPS)
    left = x1 + 120.0
    for row, (name, _, _) in enumerate(GROUPS):
        y = y1 - (row + 1) * step + 20.0
        top.shapes(layers[name]).insert(box(left, y, left + 100.0, y + 100.0))
        top.shapes(labels).insert(text_region(name, 85.0, left + 150.0, y + 7.0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, (_, _, colour) in enumerate(GROUPS):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for source, fill in (("100/0", None), ("101/0", 0x000000)):
        node = lay.LayerPropertiesNode()
        node.source = f"{source}@{index + 1}"
        node.frame_color = 0x000000
        node.width = 2
        if fill is None:
            node.dither_pattern = 1
            node.fill_color = 0xffffff
        else:
            node.fill_color = fill
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    target = top.dbbox().enlarged(40.0, 40.0)
    height = int(round(width * target.height() / target.width()))
    view.save_image_with_options(path, width, height, 0, 1, 0, target, False)
    return height


# TABLE
def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description="Placement picture with the standard cells coloured by unit.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--image", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--units", action="store_true", help="also list the cells and area of every unit")
    args = parser.parse_args()

    sizes, directions, blocks = read_lef(args.lef)
    die, components, nets = read_def(args.def_file)
    missing = sorted({master for master, _, _, _ in components.values() if master not in sizes})
    if missing:
        print(f"unit image: FAIL, masters without LEF: {' '.join(missing)}")
        return 1
    unknown = [(instance, pin) for net in nets for instance, pin in net if instance not in components]
    if unknown:
        print(f"unit image: FAIL, {len(unknown)} net pins on unknown instances, first {unknown[0]}")
        return 1

    unit, backward, forward = assign_units(components, nets, directions)
    cells = [name for name, (master, _, _, _) in components.items() if master not in blocks]
    named = sum(1 for name in cells if unit_of(name))
    members = defaultdict(list)
    for name in cells:
        members[group_of(unit[name]) if unit[name] else UNASSIGNED].append(name)

    height = draw(args.image, args.width, die, components, unit, sizes, blocks)

    print(f"unit image: {args.image}, {args.width} x {height} px, {len(cells):,} standard cells, "
          f"{named:,} named, "
          f"{len(members[UNASSIGNED]):,} unassigned, {backward} backward and {forward} forward passes")
    print(f"{'unit':28s} {'cells':>7s} {'named':>7s} {'centroid (um)':>15s} {'x from 5% to 95%':>18s} "
          f"{'y from 5% to 95%':>18s}")
    for name, _, _ in GROUPS:
        names = members.get(name, [])
        if not names:
            print(f"{name:28s} {0:7d}")
            continue
        xs = [components[cell][1] for cell in names]
        ys = [components[cell][2] for cell in names]
        print(f"{name:28s} {len(names):7,d} {sum(1 for cell in names if unit_of(cell)):7,d} "
              f"{sum(xs) / len(xs):7.0f} {sum(ys) / len(ys):7.0f} "
              f"{percentile(xs, 0.05):8.0f} {percentile(xs, 0.95):8.0f}   {percentile(ys, 0.05):7.0f} "
              f"{percentile(ys, 0.95):7.0f}")

    if args.units:
        counts = Counter()
        areas = Counter()
        for name in cells:
            master = components[name][0]
            counts[unit[name]] += 1
            areas[unit[name]] += sizes[master][0] * sizes[master][1]
        print(f"{'unit':20s} {'cells':>7s} {'area (um2)':>11s}")
        for name in sorted(counts, key=lambda value: (-areas[value], str(value))):
            print(f"{str(name):20s} {counts[name]:7,d} {areas[name]:11,.0f}")
        print(f"{'total':20s} {sum(counts.values()):7,d} {sum(areas.values()):11,.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
