# Picture of a level for the run records: SRAMs green, partitions blue, the core outline red, and in grey
# the cell density after placement (STAGE unset) or the signal wiring after routing (STAGE=final).
# With CONGESTION set to a global router's congestion report, the picture shows the cell density of the
# stage's database with the overflowing gcells in orange (one overflow) to red (four or more), and is
# written as DESIGN.STAGE.congestion.png.

import os
import struct
import zlib

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
stage = os.environ.get("STAGE", "place")
congestion = os.environ.get("CONGESTION")
cells = stage == "place" or congestion is not None
design.readDb(os.path.join(os.environ["OUT"], stage + ".odb"))
block = design.getBlock()

die = block.getDieArea()
scale = block.getDbUnitsPerMicron()
zoom = 2 if os.environ["DESIGN"] == "attn_partition" else 1
width = die.dx() // scale + 1
height = die.dy() // scale + 1
density = [[0.0] * width for _ in range(height)]
colour = {}

for inst in block.getInsts():
    box = inst.getBBox()
    master = inst.getMaster()
    left, right = box.xMin() // scale, box.xMax() // scale
    bottom, top = box.yMin() // scale, box.yMax() // scale
    if master.isBlock():
        for y in range(bottom, min(top, height - 1) + 1):
            for x in range(left, min(right, width - 1) + 1):
                colour[(x, y)] = (120, 200, 90) if master.getName() != "attn_partition" else (70, 110, 170)
        continue
    if not cells:
        continue
    area = box.getDX() * box.getDY() / (scale * scale)
    density[min(bottom, height - 1)][min(left, width - 1)] += area

# signal wire length per square micron, white at the 99th percentile of the level's own wiring
if not cells:
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        decoder.begin(wire)
        previous = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                previous = None
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()[:2]
                if previous is not None:
                    x0, x1 = sorted((previous[0] // scale, point[0] // scale))
                    y0, y1 = sorted((previous[1] // scale, point[1] // scale))
                    for y in range(y0, min(y1, height - 1) + 1):
                        for x in range(x0, min(x1, width - 1) + 1):
                            density[y][x] += 0.25
                previous = point

if not cells:
    wired = sorted(value for line in density for value in line if value > 0)
    if wired:
        brightest = wired[int(0.99 * (len(wired) - 1))]
        density = [[value / brightest for value in line] for line in density]

# core outline, whose top edge at the top level is the north strip's
core = block.getCoreArea()
for x in range(core.xMin() // scale, core.xMax() // scale + 1):
    colour[(x, core.yMax() // scale)] = (220, 60, 60)
    colour[(x, core.yMin() // scale)] = (220, 60, 60)
for y in range(core.yMin() // scale, core.yMax() // scale + 1):
    colour[(core.xMin() // scale, y)] = (220, 60, 60)
    colour[(core.xMax() // scale, y)] = (220, 60, 60)

# overflow per gcell, from the router's report (its boxes are in microns)
if congestion is not None:
    import re

    with open(congestion) as handle:
        text = handle.read()
    found = re.findall(r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if not found and "violation type" in text:
        raise SystemExit(f"{congestion}: no overflow entry could be read")
    overflow = {}
    for amount, x0, y0, x1, y1 in found:
        for y in range(int(float(y0)), min(int(float(y1)), height - 1) + 1):
            for x in range(int(float(x0)), min(int(float(x1)), width - 1) + 1):
                overflow[(x, y)] = overflow.get((x, y), 0) + int(amount)
    for point, amount in overflow.items():
        colour[point] = (255, max(0, 170 - 40 * (amount - 1)), 0)

rows = []
for y in range(height - 1, -1, -1):
    row = bytearray([0])
    for x in range(width):
        if (x, y) in colour:
            pixel = bytes(colour[(x, y)])
        else:
            level = int(255 * min(1.0, density[y][x]))
            pixel = bytes((level, level, level))
        row += pixel * zoom
    rows += [bytes(row)] * zoom


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", zoom * width, zoom * height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b"")
name = os.environ["DESIGN"] + "." + stage + (".congestion" if congestion is not None else "") + ".png"
with open(os.path.join("runs", name), "wb") as handle:
    handle.write(png)
