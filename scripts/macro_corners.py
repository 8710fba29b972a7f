#!/usr/bin/env python3
"""Slow and fast views of the register-file macro, scaled from its typical view.

The kit gives fakeregfile_128x64 a typical view only. We scale every timing table of
that view by how the kit's own flop (DFFHQNx1, LVT) changes from TT to each corner:
delays, transitions and setup by the ratio of its clock-to-output delay at the least
input slew and load (the macro's delay has no load term), and hold never below its
typical value. At the slow corner the larger of the rise and fall ratios is used, at
the fast corner the smaller.

Usage: macro_corners.py TYPICAL_LIB KIT_LIB_DIR OUT_DIR
Writes OUT_DIR/fakeregfile_128x64_ss.lib, _ff.lib and factors.txt.
"""
import re
import sys
from pathlib import Path

FLOP = "DFFHQNx1_ASAP7_75t_L"
KIT_LIB = "asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib"


def cell_text(library, cell):
    start = library.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"macro_corners: {cell} is not in the kit's library")
    end = library.find("\n  cell (", start + 1)
    return library[start:end if end > 0 else None]


def clock_to_output(cell):
    """First entry of the flop's cell_rise and cell_fall tables on its clock arc."""
    values = []
    for group in re.finditer(r"timing\s*\(\)\s*\{(.*?)\n\s{6}\}", cell, re.S):
        body = group.group(1)
        if not re.search(r"timing_type\s*:\s*\"?rising_edge", body):
            continue
        for table in ("cell_rise", "cell_fall"):
            match = re.search(table + r"\s*\(\w+\)\s*\{.*?values\s*\((.*?)\)\s*;?\s*\}", body, re.S)
            if not match:
                sys.exit(f"macro_corners: no {table} on the flop's clock arc")
            values.append(float(re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", match.group(1))[0]))
    if len(values) != 2:
        sys.exit("macro_corners: expected one clock arc with rise and fall tables")
    return values


def ratios(typical, corner):
    return [c / t for t, c in zip(typical, corner)]


def scale_tables(text, delay_factor, setup_factor, hold_factor):
    """Scale the values of every timing table inside the macro's timing groups."""
    out = []
    position = 0
    for group in re.finditer(r"timing\s*\(\)\s*\{", text):
        start = group.end()
        depth = 1
        index = start
        while depth:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)", body)
        if not kind:
            sys.exit("macro_corners: a timing group without timing_type")
        kind = kind.group(1)
        if kind.startswith("setup"):
            factor = setup_factor
        elif kind.startswith("hold"):
            factor = hold_factor
        elif kind in ("rising_edge", "falling_edge", "combinational"):
            factor = delay_factor
        else:
            sys.exit(f"macro_corners: timing type {kind} has no scale")

        def scaled(match):
            numbers = re.sub(r"-?\d+\.\d+",
                             lambda n: f"{float(n.group(0)) * factor:.4f}", match.group(2))
            return match.group(1) + numbers + match.group(3)

        body = re.sub(r"(values\s*\()(.*?)(\))", scaled, body, flags=re.S)
        out.append(text[position:start])
        out.append(body)
        position = index
    out.append(text[position:])
    return "".join(out)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    typical_lib = Path(sys.argv[1]).read_text()
    kit = Path(sys.argv[2])
    out = Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)

    flop = {corner: clock_to_output(cell_text((kit / KIT_LIB.format(corner=corner)).read_text(), FLOP))
            for corner in ("TT", "SS", "FF")}
    slow = max(ratios(flop["TT"], flop["SS"]))
    fast = min(ratios(flop["TT"], flop["FF"]))

    lines = []
    for name, factor in (("ss", slow), ("ff", fast)):
        view = scale_tables(typical_lib, factor, factor, max(factor, 1.0))
        view = view.replace('comment : "SRAM";',
                            f'comment : "SRAM, typical view scaled by {factor:.4f} ({name})";', 1)
        (out / f"fakeregfile_128x64_{name}.lib").write_text(view)
        lines.append(f"{name} delay {factor:.4f} setup {factor:.4f} hold {max(factor, 1.0):.4f}")
    (out / "factors.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
