#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 9

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("plusargs")
parser.add_argument("--order", help="file for the flops of each chain in shift order")
args = parser.parse_args()


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


# NETLIST
with open(args.netlist) as handle:
    source = handle.read()
source = re.sub(r"//[^\n]*", "", source)
source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)

pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
assign_pattern = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*$")

scan_loads = defaultdict(list)     # net -> flops whose SCD it drives
flop_output = {}                   # flop -> its Q net
flop_token = {}                    # flop -> its name as the netlist writes it
stage_outputs = defaultdict(list)  # net -> (net, inverted) through buffers and inverters
port_of = defaultdict(list)        # net -> output ports assigned from it
body = source[source.index(");") + 2:]
for statement in body.split(";"):
    if not statement.strip() or statement.strip() == "endmodule":
        continue
    match = assign_pattern.match(statement)
    if match:
        port_of[net_name(match.group(2))].append(net_name(match.group(1)))
        continue
    words = statement.split()
    if words[0] in ("input", "output", "wire", "inout"):
        continue
    match = instance_pattern.match(statement)
    if not match:
        sys.exit(f"FAIL: unparsed statement: {' '.join(words)[:120]}")
    cell, token, pin_text = match.groups()
    name = net_name(token)
    pins = {pin: net_name(net) for pin, net in pin_pattern.findall(pin_text)}
    if "SCD" in pins:
        scan_loads[pins["SCD"]].append(name)
        flop_output[name] = pins.get("Q")
        flop_token[name] = token
    elif cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        stage_outputs[pins["A"]].append((pins["X"], False))
    elif cell.startswith("sg13g2_inv_"):
        stage_outputs[pins["A"]].append((pins["Y"], True))

if not flop_output:
    sys.exit("FAIL: no scan flops in the netlist")


# A net reaches the SCD pins and ports behind it through buffers and inverters.
def fanout(net):
    loads, ports = [], []
    pending, seen = [(net, False)], set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        loads += [(flop, inverted) for flop in scan_loads.get(current, [])]
        ports += [(port, inverted) for port in port_of.get(current, [])]
        if re.fullmatch(r"scan_out\[\d+\]", current):
            ports.append((current, inverted))
        pending += [(following, inverted ^ flip) for following, flip in stage_outputs.get(current, [])]
    return loads, ports


# CHAIN WALK
failed = False
on_chain = set()
lengths, inversions, orders = [], [], []
for chain in range(CHAINS):
    net, inverted, length, end = f"scan_in[{chain}]", False, 0, "nothing"
    order = []
    while True:
        loads, ports = fanout(net)
        if len(loads) > 1:
            print(f"FAIL: chain {chain} forks after {length} flops into {', '.join(flop for flop, _ in loads)}")
            failed = True
            break
        if not loads:
            end = ", ".join(sorted({port for port, _ in ports})) or "no port"
            inverted ^= any(flip for port, flip in ports if port == f"scan_out[{chain}]")
            break
        flop, flip = loads[0]
        if flop in on_chain:
            print(f"FAIL: chain {chain} meets {flop} a second time")
            failed = True
            break
        on_chain.add(flop)
        order.append(flop)
        length += 1
        inverted ^= flip
        net = flop_output[flop]
        if net is None:
            end = f"{flop} with an open Q"
            break
    print(f"chain {chain}: {length} flops, scan_in[{chain}] to {end}{', inverted' if inverted else ''}")
    lengths.append(length)
    orders.append(order)
    inversions.append(int(inverted))

# COVERAGE
# Spare registers are left off the chains by the stitch, since their gates stay closed in every timed mode.
spare = {name for name in flop_output if name.startswith("gen_spare[")}
left = sorted(set(flop_output) - on_chain - spare)
print(f"scan flops: {len(flop_output)}, on chains: {len(on_chain)}, spare registers off the chains: {len(spare)}")
if spare & on_chain:
    print(f"FAIL: {len(spare & on_chain)} spare registers on a chain, first {sorted(spare & on_chain)[0]}")
    failed = True
if left:
    print(f"FAIL: {len(left)} scan flops on no chain, first {left[0]}")
    failed = True

with open(args.plusargs, "w") as handle:
    for chain in range(CHAINS):
        handle.write(f"+chain_length_{chain}={lengths[chain]}\n")
        handle.write(f"+chain_inverted_{chain}={inversions[chain]}\n")

if args.order:
    with open(args.order, "w") as handle:
        for chain, order in enumerate(orders):
            for position, flop in enumerate(order, 1):
                handle.write(f"{chain} {position} {flop_token[flop]}\n")

sys.exit(1 if failed else 0)
