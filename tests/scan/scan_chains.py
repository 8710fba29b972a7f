#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from scan_in to scan_out for the shift testbench."""

import re
import sys

CHAINS = 16

# cell instances with their pin connections
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\)\s*;", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
assignment = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def read_netlist(path):
    """Cells as (master, name, pins) and plain assigns as (target, source)."""
    with open(path) as netlist:
        text = netlist.read()
    cells = []
    for match in statement.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in connection.findall(body)}
        cells.append((master, name, pins))
    assigns = [(target.strip(), source.strip()) for target, source in assignment.findall(text)]
    return cells, assigns


def trace_chains(cells, assigns):
    """Each chain as its flops in shift order, with the inversion of the link into each, and
    the inversion of the link from the last flop to scan_out."""
    scan_input_of = {}
    buffer_input_of = {}
    for master, name, pins in cells:
        if master.startswith("SDFH"):
            scan_input_of.setdefault(pins.get("SI"), []).append((name, pins.get("QN")))
        elif re.match(r"(BUF|HB|INV)", master) and "A" in pins and "Y" in pins:
            buffer_input_of.setdefault(pins["A"], []).append((pins["Y"], master.startswith("INV")))

    # a plain assign joins two nets like a buffer
    for target, source in assigns:
        buffer_input_of.setdefault(source, []).append((target, False))

    scan_flops = sum(len(loads) for loads in scan_input_of.values())

    def next_stages(net, chain, inverted=False):
        """Scan inputs and the chain's scan_out that a net reaches through buffers and inverters."""
        stages = [(name, output, inverted) for name, output in scan_input_of.get(net, [])]
        if net == f"scan_out[{chain}]":
            stages.append((None, None, inverted))
        for output, inverts in buffer_input_of.get(net, []):
            stages += next_stages(output, chain, inverted ^ inverts)
        return stages

    chains = []
    covered = 0
    problems = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        tail_inverts = False
        visited = set()
        while True:
            stages = next_stages(net, chain)
            if len(stages) != 1:
                problems.append(f"chain {chain} reaches {len(stages)} scan stages from net {net} after {len(flops)} flops")
                break
            name, net, inverts = stages[0]
            if name is None:
                tail_inverts = inverts
                break
            if name in visited:
                problems.append(f"chain {chain} loops at {name}")
                break
            visited.add(name)
            flops.append((name, inverts))
        chains.append((flops, tail_inverts))
        covered += len(flops)

    if covered != scan_flops:
        problems.append(f"chains hold {covered} of {scan_flops} scan flops")
    return chains, problems


def chain_inverts(flops, tail_inverts):
    """Whether scan_out shows the inverse of what scan_in fed in; each flop inverts once."""
    inverted = tail_inverts
    for _, inverts in flops:
        inverted ^= not inverts
    return inverted


def main():
    netlist_path, include_path = sys.argv[1], sys.argv[2]
    chains, problems = trace_chains(*read_netlist(netlist_path))
    for problem in problems:
        print(f"chain trace: {problem}")

    with open(include_path, "w") as include:
        for chain, (flops, tail_inverts) in enumerate(chains):
            include.write(f"chain_length[{chain}] = {len(flops)};\n")
            include.write(f"chain_inverts[{chain}] = 1'b{int(chain_inverts(flops, tail_inverts))};\n")

    print("chain lengths " + " ".join(str(len(flops)) for flops, _ in chains))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
