#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("order", help="chain order written by chain_lengths.py")
parser.add_argument("case", help="'swap CHAIN POSITION CHAIN POSITION' or 'cut CHAIN POSITION' lines")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as handle:
    netlist = handle.read()

flops = {}
with open(args.order) as handle:
    for line in handle:
        chain, position, token = line.split()
        flops[int(chain), int(position)] = token


# The scan data pin of a flop, as the span of its net in the netlist text.
def scan_data_span(chain, position):
    if (chain, position) not in flops:
        sys.exit(f"break_chain: chain {chain} has no flop {position}")
    token = flops[chain, position]
    start = re.search(r"\s" + re.escape(token) + r"\s*\(", netlist)
    if not start:
        sys.exit(f"break_chain: {token} is not in the netlist")
    end = netlist.index(";", start.end())
    pin = re.compile(r"\.SCD\(([^()]*)\)").search(netlist, start.end(), end)
    if not pin:
        sys.exit(f"break_chain: {token} has no SCD pin")
    return pin.span(1)


edits = []
with open(args.case) as handle:
    for line in handle:
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "swap" and len(words) == 5:
            first = scan_data_span(int(words[1]), int(words[2]))
            second = scan_data_span(int(words[3]), int(words[4]))
            edits += [(first, netlist[slice(*second)]), (second, netlist[slice(*first)])]
        elif words[0] == "cut" and len(words) == 3:
            edits.append((scan_data_span(int(words[1]), int(words[2])), "1'b0"))
        else:
            sys.exit(f"break_chain: unparsed case line: {line.strip()}")
if not edits:
    sys.exit("break_chain: the case changes nothing")

for (start, end), net in sorted(edits, reverse=True):
    netlist = netlist[:start] + net + netlist[end:]

with open(args.output, "w") as handle:
    handle.write(netlist)
