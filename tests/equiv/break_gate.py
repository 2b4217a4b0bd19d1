#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("case", help="'change CELL NEW_CELL NET_PREFIX' and 'connect-copy PIN NET' lines")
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


# The first copy of a clock gate, which the placement stage names after its gate with '_cluster'.
def find_copy(pin):
    pattern = re.compile(r"^ sg13g2_slgcp_1 (\S+_cluster)\s+\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(netlist):
        if re.search(r"\." + pin + r"\(", match.group(2)):
            return match, pin
    sys.exit(f"break_gate: no copy of a clock gate with a pin {pin}")


# An edit that gives a pin of the matched instance another net.
def pin_edit(match, pin, net):
    body_start = match.start(2)
    pin_match = re.search(r"\." + pin + r"\(\s*(\S+?)\s*\)", match.group(2))
    start = body_start + pin_match.start(1)
    end = body_start + pin_match.end(1)
    return (start, end, net)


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
        elif words[0] == "connect-copy" and len(words) == 3:
            match, pin = find_copy(words[1])
            edits.append(pin_edit(match, words[1], words[2]))
            print(f"break_gate: {match.group(1)} takes {words[1]} from {words[2]}")
        else:
            sys.exit(f"break_gate: unparsed case line: {line.strip()}")
if not edits:
    sys.exit("break_gate: the case changes nothing")

for start, end, cell in sorted(edits, reverse=True):
    netlist = netlist[:start] + cell + netlist[end:]

with open(args.output, "w") as handle:
    handle.write(netlist)
