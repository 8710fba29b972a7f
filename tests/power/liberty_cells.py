#!/usr/bin/env python3
"""Zero-delay Verilog models of the combinational cells in Liberty files"""
import gzip
import re
import sys

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([\w]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"\s*;')
OPERATORS = {'!': '~', '*': '&', '&': '&', '+': '|', '|': '|', '^': '^', '(': '(', ')': ')'}


def verilog_expression(function, pins):
    out = []
    for token in re.findall(r"\w+|\S", function):
        if token in OPERATORS:
            out.append(OPERATORS[token])
        elif token in ('0', '1'):
            out.append("1'b" + token)
        elif token in pins:
            out.append(token)
        else:
            raise ValueError(f"can't translate '{token}' in function '{function}'")
    return ' '.join(out)


def read_cells(path):
    opener = gzip.open if path.endswith('.gz') else open
    cells = {}
    depth = 0
    cell = pin = None
    cell_depth = pin_depth = -1
    with opener(path, 'rt') as lib:
        for line in lib:
            match = CELL.match(line)
            if match:
                cell = {'pins': {}, 'order': []}
                cells[match.group(1)] = cell
                cell_depth = depth
            match = PIN.match(line)
            if match and cell is not None and depth == cell_depth + 1:
                pin = {'direction': None, 'function': None}
                cell['pins'][match.group(1)] = pin
                cell['order'].append(match.group(1))
                pin_depth = depth
            if pin is not None and depth == pin_depth + 1:
                match = DIRECTION.match(line)
                if match:
                    pin['direction'] = match.group(1)
                match = FUNCTION.match(line)
                if match:
                    pin['function'] = match.group(1)
            depth += line.count('{') - line.count('}')
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: liberty_cells.py OUT.v LIB [LIB ...]")
    modules = []
    for path in sys.argv[2:]:
        for name, cell in read_cells(path).items():
            pins = cell['pins']
            outputs = [p for p in cell['order'] if pins[p]['direction'] == 'output']
            inputs = [p for p in cell['order'] if pins[p]['direction'] == 'input']
            # Each output becomes a single assign and nothing else is declared, so the
            # trace holds only the cells' own pins. A cell with an output that has no
            # function gets no model, and the netlist check reports it if it is used.
            if any(pins[p]['function'] is None for p in outputs):
                continue
            lines = [f"module {name} ({', '.join(outputs + inputs)});"]
            lines += [f"  input {p};" for p in inputs]
            lines += [f"  output {p};" for p in outputs]
            lines += [f"  assign {p} = {verilog_expression(pins[p]['function'], pins)};" for p in outputs]
            lines.append("endmodule\n")
            modules.append('\n'.join(lines))
    if not modules:
        sys.exit("no cells found")
    with open(sys.argv[1], 'w') as out:
        out.write('\n'.join(modules))


if __name__ == '__main__':
    main()
