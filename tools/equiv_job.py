#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


def fail(message):
    sys.exit(f"equiv_job: {message}")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# NETLIST COPY
# A removed output becomes a plain wire, so the assignments that drive it stay legal.
def copy_netlist(source, target, removed_ports):
    with open(source) as handle:
        netlist = handle.read()
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", netlist, re.S | re.M)
    if not header:
        fail(f"{source} has no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    for port in removed_ports:
        if port not in ports:
            fail(f"{source} has no port {port}")
        ports.remove(port)
        netlist, count = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                                 lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};",
                                 netlist, count=1, flags=re.M)
        if count != 1:
            fail(f"{source} declares no output {port}")
    start, end = header.span(1)
    netlist = netlist[:start] + ",\n    ".join(ports) + netlist[end:]
    with open(target, "w") as handle:
        handle.write(netlist)


def write(args):
    directory = os.path.realpath(args.dir)
    inputs = os.path.join(directory, "inputs")
    os.makedirs(inputs, exist_ok=True)
    copy_netlist(args.netlist, os.path.join(inputs, "netlist.v"), args.remove_port)

    with open(args.design) as handle:
        design = json.load(handle)
    clocks = [clock["port"] for clock in design["clocks"]]
    if not clocks:
        fail(f"{args.design} lists no clock")
    constants = []
    for constant in args.constant:
        name, _, value = constant.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {constant} is not NAME=0 or NAME=1")
        constants.append(f"{name}: {value}")

    # JOB
    lines = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        f"liberty_files: {quoted(os.path.realpath(library) for library in args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "constants: {" + ", ".join(constants) + "}",
        f"hints: {quoted([os.path.realpath(args.hints)])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: log.txt",
    ]
    # With several clocks the guard has to be off, so glitches on clocks and resets and the crossings between
    # the clocks are not judged by this check.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    with open(os.path.join(directory, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for name in ("report.json", "log.txt"):
        if os.path.exists(os.path.join(directory, name)):
            os.remove(os.path.join(directory, name))


# VERDICT
# Only exit 0 with a pass in the report is a pass. Exit 2 (no answer) can hide a real difference.
def verdict(args):
    outcomes = {1: "not equivalent", 2: "no answer", 3: "netlist refused", 4: "job refused", 5: "could not run"}
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"equiv: FAIL, no report (exit {args.status}): {error}")
        return 1

    name = report.get("verdict", "none")
    open_points = sum(entry["compare_points"]["open"] for entry in report.get("designs", []))
    counted = report.get("counted", {})
    if args.status == 0 and name == "EQUIVALENT" and report.get("exit_code") == 0 and open_points == 0:
        print(f"equiv: PASS, {report['claim']}")
        print(f"equiv: compared {counted['outputs_compared']} output bits and {counted['box_pins_compared']} "
              f"macro pins, with {counted['stores'][0]} and {counted['stores'][1]} storage bits")
        return 0

    outcome = outcomes.get(args.status, "unexpected exit")
    print(f"equiv: FAIL, {outcome} (exit {args.status}, verdict {name}, {open_points} points open)")
    if report.get("why"):
        print(f"equiv: {report['why']}")
    for difference in report.get("comparison", {}).get("differences", []):
        print(f"equiv: differs at {difference.get('golden')} (netlist {difference.get('candidate')}) "
              f"after {difference.get('frames')} frames")
    return 1


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

write_parser = commands.add_parser("write")
write_parser.add_argument("--netlist", required=True)
write_parser.add_argument("--dir", required=True)
write_parser.add_argument("--design", required=True)
write_parser.add_argument("--hints", required=True)
write_parser.add_argument("--lib", action="append", required=True)
write_parser.add_argument("--remove-port", action="append", default=[])
write_parser.add_argument("--constant", action="append", default=[])
write_parser.add_argument("--threads", type=int, required=True)
write_parser.add_argument("--budget", type=int, required=True)

verdict_parser = commands.add_parser("verdict")
verdict_parser.add_argument("--status", type=int, required=True)
verdict_parser.add_argument("--report", required=True)

args = parser.parse_args()
if args.command == "write":
    write(args)
else:
    sys.exit(verdict(args))
