# IR sources under the bump pads, written into a sign-off configuration: openroad -python scripts/bump_sources.py CONFIG
import argparse
import re
import sys
import tomllib

import odb

BEGIN = "# bump sources, written by scripts/bump_sources.py from the M9 straps of files.odb"
END = "# end of bump sources"

parser = argparse.ArgumentParser()
parser.add_argument("config", help="sign-off configuration whose marked block is rewritten")
parser.add_argument("--odb", help="database with the power grid (default: the configuration's files.odb)")
parser.add_argument("--layer", default="M9")
parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail in x and y, um")
parser.add_argument("--pad", type=float, default=16.0, help="pad width, um")
parser.add_argument("--offset", type=float, default=25.0, help="offset of the VSS array from the VDD array in x and y, um")
parser.add_argument("--origin", type=float, nargs=2, help="centre of one VDD pad, um (default: the die centre)")
parser.add_argument("--step", type=float, default=2.0, help="largest distance between points along a strap, um")
args = parser.parse_args()

with open(args.config, "rb") as file:
    config = tomllib.load(file)
odb_path = args.odb or config["files"]["odb"]

db = odb.dbDatabase.create()
db = odb.read_db(db, odb_path)
if db is None:
    sys.exit(f"bump_sources: can't read {odb_path}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_x1, die_y1 = die.xMin() / dbu, die.yMin() / dbu
die_x2, die_y2 = die.xMax() / dbu, die.yMax() / dbu
origin_x, origin_y = args.origin or ((die_x1 + die_x2) / 2, (die_y1 + die_y2) / 2)


# top-layer strap segments of a supply net, as (x1, y1, x2, y2) in um
def straps(net):
    boxes = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == args.layer:
                boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    return boxes


# pad centres of one rail that reach into the die
def pads(shift):
    half = args.pad / 2
    first_x = origin_x + shift - args.pitch * ((origin_x + shift - die_x1 + half) // args.pitch)
    first_y = origin_y + shift - args.pitch * ((origin_y + shift - die_y1 + half) // args.pitch)
    centres = []
    x = first_x
    while x - half < die_x2:
        y = first_y
        while y - half < die_y2:
            centres.append((x, y))
            y += args.pitch
        x += args.pitch
    return centres


# evenly spaced points from a to b, no more than the step apart
def spread(a, b):
    count = max(1, int(-(-(b - a) // args.step)) + 1)
    if count == 1:
        return [(a + b) / 2]
    return [a + (b - a) * i / (count - 1) for i in range(count)]


# points on the strap centre lines under each pad
def sources(net, shift):
    half = args.pad / 2
    points = []
    fed = set()
    for pad_x, pad_y in pads(shift):
        for x1, y1, x2, y2 in straps(net):
            left, right = max(x1, pad_x - half), min(x2, pad_x + half)
            bottom, top = max(y1, pad_y - half), min(y2, pad_y + half)
            if left >= right or bottom >= top:
                continue
            if y2 - y1 >= x2 - x1:
                centre = (x1 + x2) / 2
                if left <= centre <= right:
                    points += [(centre, y) for y in spread(bottom, top)]
                    fed.add((pad_x, pad_y))
            else:
                centre = (y1 + y2) / 2
                if bottom <= centre <= top:
                    points += [(x, centre) for x in spread(left, right)]
                    fed.add((pad_x, pad_y))
    return sorted(set((round(x, 3), round(y, 3)) for x, y in points)), len(fed)


lines = [BEGIN]
for signal_type, shift in (("POWER", 0.0), ("GROUND", args.offset)):
    nets = [net for net in block.getNets() if net.getSigType() == signal_type and net.isSpecial()]
    if len(nets) != 1:
        sys.exit(f"bump_sources: expected one {signal_type} net, found {len(nets)}")
    points, pad_count = sources(nets[0], shift)
    if not points:
        sys.exit(f"bump_sources: no {args.layer} strap of {nets[0].getName()} lies under a pad")
    lines.append(f"sources.{nets[0].getName()} = [")
    for row in range(0, len(points), 4):
        lines.append("  " + " ".join(f'["{args.layer}", {x:g}, {y:g}],' for x, y in points[row:row + 4]))
    lines.append("]")
    print(f"{nets[0].getName()}: {len(points)} points under {pad_count} pads")
lines.append(END)

with open(args.config) as file:
    text = file.read()
pattern = re.compile("^" + re.escape(BEGIN) + "$.*?^" + re.escape(END) + "$", re.MULTILINE | re.DOTALL)
if not pattern.search(text):
    sys.exit(f"bump_sources: {args.config} has no block between '{BEGIN}' and '{END}'")
with open(args.config, "w") as file:
    file.write(pattern.sub(lambda match: "\n".join(lines), text, count=1))
