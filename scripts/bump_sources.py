#!/usr/bin/env python3
"""Put each bump's source points on the M9 strap of its rail.

usage: bump_sources.py FINAL_DEF SITES_TOML > SOURCES_TOML

The [power] sources of SITES_TOML (signoff/bump_sites.toml) give the
nominal bump sites of doc/plan.rst (Power): three points along each 16 um
pad. The straps of the final layout do not fall on that 40 um grid, so each
point moves in x to the centre of the nearest M9 strap of its own net, and in
y onto that strap where the point lies beyond its end (the straps stop at the
PHY's halo), so a bump site moves by up to half the 21.6 um strap pitch. The
script prints the new [power] sources as TOML and, on stderr, the largest
move of each net. It fails on a DEF without units or special nets, on a net
with no vertical M9 strap, or on a move over 10.8 um.
"""
import re
import sys
import tomllib

if len(sys.argv) != 3:
    sys.exit(__doc__)
def_path, toml_path = sys.argv[1], sys.argv[2]

with open(toml_path, "rb") as f:
    nominal = tomllib.load(f)["power"]["sources"]

text = open(def_path).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
if not units or not section:
    sys.exit(f"FAIL bump_sources: {def_path} has no units or no SPECIALNETS")
dbu = float(units.group(1))

straps = {}
for block in re.split(r"^\s*- ", section.group(0), flags=re.M)[1:]:
    net = block.split()[0]
    for width, x1, y1, x2, y2 in re.findall(
            r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if x1 == x2:
            low, high = sorted((int(y1), int(y2)))
            straps.setdefault(net, []).append((int(x1) / dbu, low / dbu, high / dbu))

lines = []
for net, points in nominal.items():
    if net not in straps:
        sys.exit(f"FAIL bump_sources: no vertical M9 strap of {net} in {def_path}")
    moved = []
    worst = 0.0
    for layer, x, y in points:
        def place(strap):
            sx, low, high = strap
            return sx, min(max(y, low + 0.8), high - 0.8)
        sx, sy = min((place(s) for s in straps[net]), key=lambda p: (p[0] - x) ** 2 + (p[1] - y) ** 2)
        move = ((sx - x) ** 2 + (sy - y) ** 2) ** 0.5
        worst = max(worst, move)
        if move > 10.8:
            sys.exit(f"FAIL bump_sources: the {net} point ({x}, {y}) is {move:.3f} um from its nearest strap")
        moved.append(f'["{layer}", {sx:.3f}, {sy:.3f}]')
    print(f"{net}: {len(moved)} points, largest move {worst:.3f} um", file=sys.stderr)
    lines.append(f"sources.{net} = [")
    for i in range(0, len(moved), 6):
        lines.append("  " + ", ".join(moved[i:i + 6]) + ",")
    lines.append("]")
print("\n".join(lines))
