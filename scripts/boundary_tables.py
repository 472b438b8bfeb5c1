#!/usr/bin/env python3
# ==============================================================================
# boundary_tables.py    pin and met5 strap tables from a final DEF
# ==============================================================================
"""Print the integration notes' pin table and met5 strap figures of a DEF.

Usage: boundary_tables.py FINAL.def
"""

import re
import sys


def fail(text):
    print(f"boundary_tables: FAIL {text}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: boundary_tables.py FINAL.def")
text = open(sys.argv[1]).read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
nets_section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
if not (units and die and pins_section and nets_section):
    fail("the DEF lacks UNITS, DIEAREA, PINS or SPECIALNETS")
scale = float(units.group(1))
die_x1, die_y1 = int(die.group(3)) / scale, int(die.group(4)) / scale

# ------------------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------------------
pins = []
for entry in pins_section.group(1).split(";\n"):
    name = re.search(r"^\s*- (\S+) \+ NET", entry)
    if not name or "USE POWER" in entry or "USE GROUND" in entry:
        continue
    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    if not layer or not place:
        fail(f"pin {name.group(1)} has no layer or place")
    x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
    x0, y0 = x + int(layer.group(2)) / scale, y + int(layer.group(3)) / scale
    x1, y1 = x + int(layer.group(4)) / scale, y + int(layer.group(5)) / scale
    if x0 <= 0.0:
        side, position = "west", y
    elif x1 >= die_x1:
        side, position = "east", y
    elif y1 >= die_y1:
        side, position = "north", x
    elif y0 <= 0.0:
        side, position = "south", x
    else:
        fail(f"pin {name.group(1)} is not on the die edge")
    pins.append((side, name.group(1), layer.group(1), position))
if len(pins) != 365:
    fail(f"{len(pins)} signal pins, expected 365")

# Buses in pin order, each row from the first pin met along the edge
groups = []
for side in ("west", "east", "north", "south"):
    ordered = sorted((pin for pin in pins if pin[0] == side),
                     key=lambda pin: pin[3])
    for side_name, name, layer, position in ordered:
        bus = re.sub(r"\[\d+\]$", "", name)
        bit = re.search(r"\[(\d+)\]$", name)
        if groups and groups[-1]["bus"] == bus and groups[-1]["side"] == side:
            groups[-1]["positions"].append(position)
            groups[-1]["bits"].append(int(bit.group(1)) if bit else 0)
        else:
            groups.append({"side": side, "bus": bus, "layer": layer, "positions": [position],
                           "bits": [int(bit.group(1)) if bit else 0], "indexed": bool(bit)})

print("======  =====  ==================  =====  =====================")
print("Side    Layer  Pins                Count  Position (um)")
print("======  =====  ==================  =====  =====================")
for group in groups:
    count = len(group["positions"])
    label = group["bus"] + (f"[{max(group['bits'])}:{min(group['bits'])}]" if group["indexed"] else "")
    low, high = min(group["positions"]), max(group["positions"])
    span = f"{low:.2f}" if count == 1 else f"{low:.2f} to {high:.2f}"
    print(f"{group['side']:<6}  {group['layer']:<5}  {label:<18}  {count:<5}  {span}")
print("======  =====  ==================  =====  =====================")

# ------------------------------------------------------------------------------
# met5 straps
# ------------------------------------------------------------------------------
straps = {}
current = None
for line in nets_section.group(1).splitlines():
    net = re.match(r"\s*- (\S+)", line)
    if net:
        current = net.group(1)
    shape = re.search(r"met5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
    if shape and current:
        straps.setdefault(current, []).append((int(shape.group(3)) / scale, int(shape.group(2)) / scale,
                                               int(shape.group(4)) / scale, int(shape.group(1)) / scale))
if set(straps) != {"VDD", "VSS"}:
    fail(f"met5 straps on {sorted(straps)}, expected VDD and VSS")
print()
for net in ("VSS", "VDD"):
    heights = sorted(set(strap[0] for strap in straps[net]))
    x0 = min(strap[1] for strap in straps[net])
    x1 = max(strap[2] for strap in straps[net])
    widths = sorted(set(strap[3] for strap in straps[net]))
    pitch = sorted(set(round(b - a, 2) for a, b in zip(heights, heights[1:])))
    print(f"{net}: {len(heights)} straps, width {widths} um, first y = {heights[0]:.2f} um, "
          f"last y = {heights[-1]:.2f} um, pitch {pitch} um, x = {x0:.2f} to {x1:.2f} um")
