#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from scan_in to scan_out for the shift testbench."""

import re
import sys

CHAINS = 16

netlist_path, include_path = sys.argv[1], sys.argv[2]
with open(netlist_path) as netlist:
    text = netlist.read()

# cell instances with their pin connections
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\)\s*;", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")

scan_input_of = {}
buffer_input_of = {}
for match in statement.finditer(text):
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in connection.findall(body)}
    if master.startswith("SDFH"):
        scan_input_of.setdefault(pins.get("SI"), []).append((name, pins.get("QN")))
    elif re.match(r"(BUF|HB|INV)", master) and "A" in pins and "Y" in pins:
        buffer_input_of.setdefault(pins["A"], []).append((pins["Y"], master.startswith("INV")))

# a plain assign joins two nets like a buffer
for target, source in re.findall(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", text, re.M):
    buffer_input_of.setdefault(source.strip(), []).append((target.strip(), False))

scan_flops = sum(len(loads) for loads in scan_input_of.values())


def next_stages(net, chain, inverted=False):
    """Scan inputs and the chain's scan_out that a net reaches through buffers and inverters."""
    stages = [(name, output, inverted) for name, output in scan_input_of.get(net, [])]
    if net == f"scan_out[{chain}]":
        stages.append((None, None, inverted))
    for output, inverts in buffer_input_of.get(net, []):
        stages += next_stages(output, chain, inverted ^ inverts)
    return stages


lengths = []
inversions = []
covered = 0
problems = []
for chain in range(CHAINS):
    net = f"scan_in[{chain}]"
    length = 0
    inverted = False
    visited = set()
    while True:
        stages = next_stages(net, chain)
        if len(stages) != 1:
            problems.append(f"chain {chain} reaches {len(stages)} scan stages from net {net} after {length} flops")
            break
        name, net, inverts = stages[0]
        inverted ^= inverts
        if name is None:
            break
        if name in visited:
            problems.append(f"chain {chain} loops at {name}")
            break
        visited.add(name)
        length += 1
        inverted = not inverted
    lengths.append(length)
    inversions.append(int(inverted))
    covered += length

if covered != scan_flops:
    problems.append(f"chains hold {covered} of {scan_flops} scan flops")

for problem in problems:
    print(f"chain trace: {problem}")

with open(include_path, "w") as include:
    for chain in range(CHAINS):
        include.write(f"chain_length[{chain}] = {lengths[chain]};\n")
        include.write(f"chain_inverts[{chain}] = 1'b{inversions[chain]};\n")

print("chain lengths " + " ".join(str(length) for length in lengths))
sys.exit(1 if problems else 0)
