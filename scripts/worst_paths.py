#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"^\s*(?:-?\d+(?:\.\d+)?\s+){2,5}[\^v]\s+(\S+)\s+\((\S+)\)$")
LABELS = re.compile(
    r"^\s*(?:-?\d+(?:\.\d+)?\s+){1,2}(?:[\^v]\s+)?("
    r"clock \S+ \((?:rise|fall) edge\)|clock source latency|clock network delay \((?:propagated|ideal)\)|"
    r"input external delay|output external delay|clock uncertainty|clock reconvergence pessimism|"
    r"library (?:setup|hold|recovery|removal) time|max_delay|min_delay|data (?:arrival|required) time|"
    r"slack \((?:MET|VIOLATED)\))$"
)
HEADER = re.compile(r"^\s*(?:Fanout\s+)?(?:Cap\s+)?(?:Slew\s+)?Delay\s+Time\s+Description$")
FIELD = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type|Corner): (.*)$")
UNIT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*(?:\[\d+\])?)\.")

CHECKS = [
    ("setup", "func", "slow", "setup.rpt", 5),
    ("hold", "func", "fast", "hold.rpt", 5),
    ("setup", "shift", "slow", "setup.rpt", 1),
    ("hold", "shift", "fast", "hold.rpt", 1),
]


class ReportError(Exception):
    pass


def unit_of(name):
    match = UNIT.match(name.replace("\\", ""))
    return match.group(1) if match else None


def parse_block(lines, where):
    fields = {}
    points = []
    arrival = False
    slack = None
    last_field = None
    for number, line in lines:
        text = line.rstrip()
        field = FIELD.match(text)
        if field:
            last_field = field.group(1)
            fields[last_field] = field.group(2)
            continue
        if not text.strip() or set(text.strip()) == {"-"} or HEADER.match(text):
            continue
        if text.startswith(" ") and text.strip().startswith("(") and last_field in ("Startpoint", "Endpoint"):
            fields[last_field] += " " + text.strip()
            continue
        point = POINT.match(text)
        if point:
            if not arrival:
                points.append(point.group(1))
            continue
        label = LABELS.match(text)
        if label:
            if label.group(1) == "data arrival time":
                arrival = True
            elif label.group(1).startswith("slack"):
                slack = float(text.split()[0])
            continue
        raise ReportError(f"{where}:{number}: unparsed line: {text.strip()}")
    for name in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if name not in fields:
            raise ReportError(f"{where}:{lines[0][0]}: path without {name}")
    if slack is None or not arrival:
        raise ReportError(f"{where}:{lines[0][0]}: path without slack or arrival time")
    start = fields["Startpoint"].split(" (")[0]
    end = fields["Endpoint"].split(" (")[0]
    if points and points[-1].startswith(end + "/"):
        end = points[-1]

    # The data path begins at the startpoint, after the expanded launch clock.
    first = None
    for index, pin in enumerate(points):
        if pin == start or pin.startswith(start + "/"):
            first = index
            break
    if first is None:
        raise ReportError(f"{where}:{lines[0][0]}: startpoint {start} not found on the path")
    units = []
    for pin in [start] + points[first:] + [end]:
        unit = unit_of(pin)
        if unit and unit not in units:
            units.append(unit)
    return {
        "start": start,
        "end": end,
        "group": fields["Path Group"],
        "slack": slack,
        "units": units,
    }


def parse_report(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    blocks = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("Startpoint: "):
            current = []
            blocks.append(current)
        if current is None:
            if line.strip():
                raise ReportError(f"{path}:{number}: unparsed line before the first path: {line.strip()}")
            continue
        current.append((number, line))
    if not blocks:
        raise ReportError(f"{path}: no path")
    return [parse_block(block, path) for block in blocks]


def corner_folder(mode_folder, corner):
    found = sorted(folder for folder in mode_folder.glob(corner + "_*") if folder.is_dir())
    if len(found) != 1:
        raise ReportError(f"{mode_folder}/{corner}_*: {len(found)} corner folders, one expected")
    return found[0]


def cell(text):
    return f"``{text}``"


def main():
    parser = argparse.ArgumentParser(description="Digest of the worst paths of a sign-off run's timing reports.")
    parser.add_argument("run", type=Path, help="sign-off out folder, or its timing folder")
    args = parser.parse_args()

    timing = args.run / "timing" if (args.run / "timing").is_dir() else args.run
    rows = []
    try:
        if not (timing / "func").is_dir():
            raise ReportError(f"{args.run}/timing: missing")
        for check, mode, corner, report, count in CHECKS:
            paths = parse_report(corner_folder(timing / mode, corner) / report)
            paths.sort(key=lambda path: path["slack"])
            rows += [(f"{check}, {mode}, {corner}", path) for path in paths[:count]]
    except ReportError as error:
        print(f"worst paths: FAIL, {error}", file=sys.stderr)
        return 1

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("check", "slack (ns)", "startpoint", "endpoint", "path group", "units"):
        print(f"   {'*' if heading == 'check' else ' '} - {heading}")
    for label, path in rows:
        print(f"   * - {label}")
        print(f"     - {path['slack']:+.3f}")
        print(f"     - {cell(path['start'])}")
        print(f"     - {cell(path['end'])}")
        print(f"     - {path['group']}")
        print(f"     - {', '.join(path['units']) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
