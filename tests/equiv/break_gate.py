#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("case", help="'change CELL NEW_CELL NET_PREFIX' lines")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as handle:
    netlist = handle.read()


# The first instance of a cell that reads a net whose name starts with the prefix.
def find_gate(cell, prefix):
    pattern = re.compile(r"^ " + re.escape(cell) + r" (\S+) \((.*?)\);", re.M | re.S)
    for match in pattern.finditer(netlist):
        for pin, net in re.findall(r"\.(\w+)\(\s*(\S+?)\s*\)", match.group(2)):
            if net.lstrip("\\").startswith(prefix) and pin != "X":
                return match, net
    sys.exit(f"break_gate: no {cell} reads a net named {prefix}*")


edits = []
with open(args.case) as handle:
    for line in handle:
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "change" and len(words) == 4:
            match, net = find_gate(words[1], words[3])
            edits.append((match.start() + 1, match.start() + 1 + len(words[1]), words[2]))
            print(f"break_gate: {match.group(1)} on {net.lstrip(chr(92))} made {words[2]}")
        else:
            sys.exit(f"break_gate: unparsed case line: {line.strip()}")
if not edits:
    sys.exit("break_gate: the case changes nothing")

for start, end, cell in sorted(edits, reverse=True):
    netlist = netlist[:start] + cell + netlist[end:]

with open(args.output, "w") as handle:
    handle.write(netlist)
