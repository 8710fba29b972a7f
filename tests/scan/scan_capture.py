#!/usr/bin/env python3
"""Scan chains and clock gates of a flat netlist, written out for the capture testbench."""

import re
import sys

from scan_chains import read_netlist, trace_chains

CLOCK_ROOTS = ("clk", "pclk")


def reference(name):
    """Hierarchical reference to a cell of the netlist under the testbench's dut."""
    return f"dut.{name} " if name.startswith("\\") else f"dut.{name}"


def string_literal(name):
    """A cell name as a SystemVerilog string, without the escape of its identifier."""
    text = name.lstrip("\\").replace("\\", "\\\\").replace('"', '\\"')
    return f'"{text}"'


netlist_path, include_path = sys.argv[1], sys.argv[2]
cells, assigns = read_netlist(netlist_path)
chains, problems = trace_chains(cells, assigns)

# what drives each clock net
gate_clock = {}
driver_of = {}
for master, name, pins in cells:
    if master.startswith("ICG"):
        gate_clock[name] = pins.get("CLK")
        driver_of[pins.get("GCLK")] = ("gate", name, False)
    elif re.match(r"(BUF|HB|INV|CKINV)", master) and "A" in pins and "Y" in pins:
        driver_of[pins["Y"]] = ("buffer", pins["A"], "INV" in master)
for target, source in assigns:
    driver_of[target] = ("buffer", source, False)


def nearest_gate(net):
    """The clock gate that drives a clock net through buffers, or None below a root clock."""
    gate = None
    inverted = False
    seen = set()
    while net not in CLOCK_ROOTS:
        if net in seen or net not in driver_of:
            return None, f"net {net} does not lead to a clock gate or to {' or '.join(CLOCK_ROOTS)}"
        seen.add(net)
        kind, source, inverts = driver_of[net]
        if kind == "gate":
            gate = source
            break
        inverted ^= inverts
        net = source
    if inverted:
        return None, f"net {net} carries an inverted clock"
    return gate, None


# gate tree, each gate below the gate that clocks it
parent_of = {}
for gate, clock in sorted(gate_clock.items()):
    parent_of[gate], problem = nearest_gate(clock)
    if problem:
        problems.append(f"clock gate {gate}: {problem}")


def depth(gate):
    return 0 if parent_of.get(gate) is None else 1 + depth(parent_of[gate])


gates = sorted(gate_clock, key=lambda gate: (depth(gate), gate))
gate_index = {gate: index for index, gate in enumerate(gates)}

# flops in shift order, chain after chain, each with the inversion on its way to scan_out
flops = []
for chain, (chain_flops, tail_inverts) in enumerate(chains):
    unload = tail_inverts
    ordered = []
    for name, inverts in reversed(chain_flops):
        ordered.append((name, unload))
        unload ^= not inverts
    flops += [(chain, name, unload) for name, unload in reversed(ordered)]

clock_of = {name: pins.get("CLK") for master, name, pins in cells if master.startswith("SDFH")}
flop_gate = []
for chain, name, unload in flops:
    gate, problem = nearest_gate(clock_of[name])
    if problem:
        problems.append(f"flop {name}: {problem}")
    flop_gate.append(-1 if gate is None else gate_index[gate])

gated = {gate for gate in flop_gate if gate >= 0}
for gate in gates:
    if gate_index[gate] in gated:
        parent = parent_of.get(gate)
        while parent is not None:
            gated.add(gate_index[parent])
            parent = parent_of.get(parent)

# structure and state of the netlist for the testbench
with open(include_path, "w") as include:
    include.write("task automatic read_structure;\n")
    include.write(f"  flop_name = new[{len(flops)}];\n")
    include.write(f"  flop_gate = new[{len(flops)}];\n")
    include.write(f"  unload_inverts = new[{len(flops)}];\n")
    include.write(f"  gate_name = new[{len(gates)}];\n")
    include.write(f"  gate_parent = new[{len(gates)}];\n")
    for chain, (chain_flops, _) in enumerate(chains):
        include.write(f"  chain_length[{chain}] = {len(chain_flops)};\n")
    for index, (chain, name, unload) in enumerate(flops):
        include.write(f"  flop_name[{index}] = {string_literal(name)};\n")
        include.write(f"  flop_gate[{index}] = {flop_gate[index]};\n")
        include.write(f"  unload_inverts[{index}] = 1'b{int(unload)};\n")
    for index, gate in enumerate(gates):
        parent = parent_of.get(gate)
        include.write(f"  gate_name[{index}] = {string_literal(gate)};\n")
        include.write(f"  gate_parent[{index}] = {-1 if parent is None else gate_index[parent]};\n")
    include.write("endtask\n\n")

    include.write("task automatic read_state;\n")
    for index, (chain, name, unload) in enumerate(flops):
        include.write(f"  flop_state[{index}] = {reference(name)}.QN;\n")
        include.write(f"  flop_load[{index}] = ~{reference(name)}.D;\n")
    for index, gate in enumerate(gates):
        include.write(f"  gate_enable[{index}] = {reference(gate)}.ENA;\n")
    include.write("endtask\n\n")

    include.write("task automatic fill_macros;\n")
    for master, name, pins in cells:
        if master.startswith("fakeregfile"):
            include.write("  for (int address = 0; address < MACRO_WORDS; address++)\n")
            include.write(f"    {reference(name)}.memory[address] = {{$urandom, $urandom}};\n")
    include.write("endtask\n")

for problem in problems:
    print(f"netlist trace: {problem}")
print(f"chain lengths {' '.join(str(len(chain_flops)) for chain_flops, _ in chains)}")
print(f"clock gates {len(gates)}, {len(gated)} with scan flops behind them, "
      f"{sum(1 for gate in flop_gate if gate < 0)} scan flops ungated")
sys.exit(1 if problems else 0)
