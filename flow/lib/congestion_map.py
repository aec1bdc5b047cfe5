#!/usr/bin/env python3
"""Congestion map"""

import argparse
import re
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--report", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--scale", type=float, default=2.5, help="pixels per um")
args = parser.parse_args()

# Read the macro sizes
sizes = {}
for lef in args.lef:
    name = None
    for line in open(lef):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
        if match and name:
            sizes[name] = (float(match.group(1)), float(match.group(2)))

# Read the die and the macros' places
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
macros = []
for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", text, re.M):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((float(x) / units, float(y) / units, width, height))
if not macros:
    sys.exit(f"congestion map: no macro of the given LEFs in {args.def_file}")

# Read the crowded gcell edges
report = open(args.report).read()
edges = re.findall(r"violation type: (\S+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*"
                   r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", report, re.S)
if report.count("violation type") != len(edges):
    sys.exit(f"congestion map: {report.count('violation type')} entries in {args.report}, {len(edges)} read")

# Draw the die, the macros and the edges
scale = args.scale
width = int(die[2] * scale) + 1
height = int(die[3] * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def box(x1, y1, x2, y2, colour, fill):
    left, right = int(x1 * scale), max(int(x1 * scale) + 1, int(x2 * scale))
    top, bottom = height - max(int(y1 * scale) + 1, int(y2 * scale)), height - int(y1 * scale)
    if fill:
        image[top:bottom, left:right] = colour
    else:
        image[top:bottom, left:left + 1] = colour
        image[top:bottom, right - 1:right] = colour
        image[top:top + 1, left:right] = colour
        image[bottom - 1:bottom, left:right] = colour


for x, y, w, h in macros:
    box(x, y, x + w, y + h, (215, 215, 215), True)
    box(x, y, x + w, y + h, (90, 90, 90), False)
box(die[0], die[1], die[2], die[3], (0, 0, 0), False)
worst = max([int(edge[3]) for edge in edges], default=1)
for kind, capacity, usage, congestion, x1, y1, x2, y2 in edges:
    share = int(congestion) / worst
    colour = (255, int(200 * (1 - share)), 0) if kind == "Vertical" else (200 * (1 - share), 0, 255)
    box(float(x1) - 0.6, float(y1) - 0.6, float(x2) + 0.6, float(y2) + 0.6, colour, True)

# Write the PNG
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(rows, 9)), (b"IEND", b"")]
with open(args.out, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        out.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
print(f"congestion map: {len(edges)} crowded gcell edges, worst {worst} over capacity, {len(macros)} macros, {args.out}")
