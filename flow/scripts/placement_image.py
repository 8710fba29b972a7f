# Placement picture by unit from the dump of placement_dump.tcl (klayout -z, with dump and png given by -rd)
import csv

import pya

# classes in data-flow order, as the legend lists them
classes = [
    ("input", "input unit", "#1f5fb4"),
    ("runbuf", "run buffer and leaf feeders", "#17b0c8"),
    ("fifo1", "level 1 node FIFOs", "#b4dca8"),
    ("node1", "level 1 nodes", "#2c9a2c"),
    ("fifo_upper", "level 2 to root node FIFOs", "#f2c894"),
    ("node2", "level 2 nodes", "#a0a818"),
    ("node3", "level 3 nodes", "#e07010"),
    ("root", "root node", "#d62728"),
    ("arbiter", "tie arbiter", "#8c564b"),
    ("resolver0", "resolver 0", "#7b3fb8"),
    ("resolver1", "resolver 1", "#c898e8"),
    ("output", "output unit", "#203878"),
    ("regs", "registers, APB, resets, gate enables", "#5c6c2c"),
    ("clock_gate", "clock gates", "#f0e000"),
    ("clock_buffer", "clock buffers", "#404040"),
    ("repair", "hold, repair and port buffers, tie cells", "#a8a8a8"),
    ("unnamed", "unnamed logic, no unit reached", "#e0e0e0"),
]
colours = {name: colour for name, label, colour in classes}

# The grey classes go underneath and the clock cells on top.
drawing_order = ["unnamed", "repair"] + [name for name, label, colour in classes
                                         if name not in ("unnamed", "repair", "clock_buffer", "clock_gate")] \
    + ["clock_buffer", "clock_gate"]

cells = {name: [] for name in colours}
macros = []
ports = []
points = []
with open(dump) as source:
    for row in csv.DictReader(source):
        kind = row["kind"]
        if kind == "slack":
            slack, start, end = row["name"], row["x0"], row["y0"]
            continue
        box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
        if kind == "die":
            die = box
        elif kind == "core":
            core = box
        elif kind == "macro":
            macros.append((row["name"], box))
        elif kind == "cell":
            cells[row["name"]].append(box)
        elif kind == "port":
            ports.append(box)
        elif kind == "point":
            points.append(box)

# The die sits in a margin that leaves room for the pin marks, with the legend to its right.
layout_width = int(globals().get("width", 1600))
margin = 14
scale = layout_width / (die[2] - die[0])
layout_height = int(round((die[3] - die[1]) * scale))
legend_width = 600
image = pya.QImage(layout_width + 2 * margin + legend_width, layout_height + 2 * margin, pya.QImage.Format_RGB32)
image.fill(0xffffff)
painter = pya.QPainter(image)


def pen(colour, width):
    result = pya.QPen(pya.QColor(colour))
    result.setWidthF(width)
    return result


def pixels(box):
    x0 = margin + (box[0] - die[0]) * scale
    y0 = margin + (die[3] - box[3]) * scale
    return pya.QRectF(x0, y0, (box[2] - box[0]) * scale, (box[3] - box[1]) * scale)


def centre(box):
    rect = pixels(box)
    return pya.QPointF(rect.center().x, rect.center().y)


# die and core
painter.setPen(pen("#909090", 1))
painter.drawRect(pixels(core))
painter.setPen(pen("#000000", 1))
painter.drawRect(pixels(die))

# standard cells
for name in drawing_order:
    brush = pya.QBrush(pya.QColor(colours[name]))
    for box in cells[name]:
        painter.fillRect(pixels(box), brush)

# macros with their instance names along the long side
macro_font = pya.QFont("Sans", 13)
macro_font.setBold(True)
painter.setFont(macro_font)
for name, box in macros:
    rect = pixels(box)
    painter.fillRect(rect, pya.QBrush(pya.QColor("#5878a8")))
    painter.setPen(pen("#20304a", 1))
    painter.drawRect(rect)
    painter.save()
    painter.translate(rect.center())
    painter.rotate(-90)
    painter.setPen(pen("#ffffff", 1))
    text = name[: -len(".u_macro")] if name.endswith(".u_macro") else name
    painter.drawText(pya.QRectF(-rect.height / 2, -rect.width / 2, rect.height, rect.width),
                     text, pya.QTextOption(pya.Qt.AlignCenter))
    painter.restore()

# pins, as marks from the die edge outwards
painter.setPen(pen("#000000", 1.5))
for box in ports:
    point = centre(box)
    die_rect = pixels(die)
    distances = {
        "west": point.x - die_rect.left,
        "east": die_rect.right - point.x,
        "south": die_rect.bottom - point.y,
        "north": point.y - die_rect.top,
    }
    side = min(distances, key=distances.get)
    if side == "west":
        painter.drawLine(pya.QPointF(die_rect.left, point.y), pya.QPointF(die_rect.left - margin + 4, point.y))
    elif side == "east":
        painter.drawLine(pya.QPointF(die_rect.right, point.y), pya.QPointF(die_rect.right + margin - 4, point.y))
    elif side == "south":
        painter.drawLine(pya.QPointF(point.x, die_rect.bottom), pya.QPointF(point.x, die_rect.bottom + margin - 4))
    else:
        painter.drawLine(pya.QPointF(point.x, die_rect.top), pya.QPointF(point.x, die_rect.top - margin + 4))

# worst setup path, black over white so that it reads over every colour
path_points = [centre(box) for box in points]
painter.setRenderHint(pya.QPainter.Antialiasing, True)
for colour, thickness in (("#ffffff", 6), ("#000000", 2.5)):
    line_pen = pen(colour, thickness)
    line_pen.setJoinStyle(pya.Qt.RoundJoin)
    line_pen.setCapStyle(pya.Qt.RoundCap)
    painter.setPen(line_pen)
    for first, second in zip(path_points, path_points[1:]):
        painter.drawLine(first, second)
painter.setPen(pen("#ffffff", 2))
painter.setBrush(pya.QBrush(pya.QColor("#000000")))
painter.drawEllipse(path_points[0], 7, 7)
painter.drawRect(pya.QRectF(path_points[-1].x - 7, path_points[-1].y - 7, 14, 14))

# legend
left = layout_width + 2 * margin + 16
line = 22
y = margin + 24
text_font = pya.QFont("Sans", 12)
title_font = pya.QFont("Sans", 15)
title_font.setBold(True)
painter.setPen(pen("#000000", 1))
painter.setFont(title_font)
painter.drawText(pya.QPointF(left, y), "Standard cells by unit")
y += line + 6
painter.setFont(text_font)
for name, label, colour in classes:
    painter.setBrush(pya.QBrush(pya.QColor(colour)))
    painter.drawRect(pya.QRectF(left, y - 13, 18, 16))
    painter.drawText(pya.QPointF(left + 30, y), "%s (%d)" % (label, len(cells[name])))
    y += line
painter.setBrush(pya.QBrush(pya.QColor("#5878a8")))
painter.drawRect(pya.QRectF(left, y - 13, 18, 16))
painter.drawText(pya.QPointF(left + 30, y), "register-file macros (%d)" % len(macros))
y += line
painter.setPen(pen("#000000", 1.5))
painter.drawLine(pya.QPointF(left, y - 5), pya.QPointF(left + 18, y - 5))
painter.drawText(pya.QPointF(left + 30, y), "signal pins (%d)" % len(ports))
y += line + 10

notes = [
    "Most logic cells have no name from synthesis.",
    "Each takes the unit that most of its neighbours",
    "belong to, on nets of up to 16 pins, in steps",
    "out from the named registers. Buffers pass a",
    "unit on but are drawn grey.",
]
for note in notes:
    painter.drawText(pya.QPointF(left, y), note)
    y += line - 3
y += 26

painter.setFont(title_font)
painter.drawText(pya.QPointF(left, y), "Worst setup path, slow corner")
y += line + 6
painter.setFont(text_font)
painter.setPen(pen("#000000", 2.5))
painter.drawLine(pya.QPointF(left, y - 5), pya.QPointF(left + 18, y - 5))
painter.setPen(pen("#000000", 1))
painter.drawText(pya.QPointF(left + 30, y), "slack %s ps, through %d pins" % (slack, len(points)))
y += line
painter.setBrush(pya.QBrush(pya.QColor("#000000")))
painter.drawEllipse(pya.QPointF(left + 9, y - 5), 6, 6)
painter.drawText(pya.QPointF(left + 30, y), start)
y += line
painter.drawRect(pya.QRectF(left + 3, y - 11, 12, 12))
painter.drawText(pya.QPointF(left + 30, y), end)

painter.end()
image.save(png)
