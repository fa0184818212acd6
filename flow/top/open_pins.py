import argparse
import re

import klayout.db as db

# ARGUMENTS
parser = argparse.ArgumentParser(description="Copy a block's abstract with each pin left open in the obstruction of its layer.")
parser.add_argument("--lef", required=True, help="the block's abstract")
parser.add_argument("--out", required=True, help="the copy to write")
parser.add_argument("--def", dest="def_file", help="the block's routed DEF; pins are then also opened on the layer above, where it has no metal")
args = parser.parse_args()

# The abstract covers each routing layer with one obstruction that also covers the pins and reaches 23 nm past
# the outline, so the router finds no way into the pins. The copy clips the obstruction to the outline and cuts
# out each pin with a layer's spacing around it. A pin on the outline is opened to the edge, so that it is
# entered from outside on its own layer. The region opened holds no metal of the block but the pin's own.
# The router also lands a via on the pin, so with the block's routed DEF the layer above is opened over each pin
# as well, less the block's own wires and vias there with a spacing around them.
SPACING = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032}
WIDTH = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032}
ABOVE = {"M1": "M2", "M2": "M3", "M3": "M4", "M4": "M5", "M5": "M6"}
VIA_PAD = 0.05
DBU = 1000

text = open(args.lef).read()
width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())


def box(x0, y0, x1, y1):
    return db.Box(round(x0 * DBU), round(y0 * DBU), round(x1 * DBU), round(y1 * DBU))


# PINS
openings = {}
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
    layer = None
    for line in pin.group(2).splitlines():
        layer_match = re.match(r"\s*LAYER (\S+) ;", line)
        if layer_match:
            layer = layer_match.group(1)
            continue
        rect = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
        if rect and layer in SPACING:
            x0, y0, x1, y1 = (float(value) for value in rect.groups())
            space = SPACING[layer]
            if y0 <= 0:
                y0 = -1.0
            openings.setdefault(layer, db.Region()).insert(box(x0 - space, y0 - space, x1 + space, y1 + space))

# LAYER ABOVE
# Only the block's metal near its pins matters, so wires and vias more than a micron from the outline's pin
# edge are skipped.
if args.def_file:
    metal = {}
    reach = 1.0
    units = 1000
    in_nets = False
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            step = re.search(r"(?:ROUTED|NEW) (M\d)\b(.*)", line)
            if not step:
                continue
            layer, rest = step.groups()
            rest, _, patch = rest.partition("RECT")
            points = []
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", rest):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            if not points or min(y for _, y in points) > reach:
                continue
            half = WIDTH.get(layer, 0.02) / 2
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            metal.setdefault(layer, db.Region()).insert(box(min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half))
            offsets = [int(value) / units for value in re.findall(r"-?\d+", patch)]
            if len(offsets) == 4:
                x, y = points[0]
                metal[layer].insert(box(x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]))
            via = re.search(r"[Vv][Ii][Aa](\d)_?(\d)", rest.split(")")[-1])
            if via:
                x, y = points[-1]
                for number in via.groups():
                    metal.setdefault(f"M{number}", db.Region()).insert(box(x - VIA_PAD, y - VIA_PAD, x + VIA_PAD, y + VIA_PAD))
    for layer in [layer for layer in ABOVE if layer in openings]:
        above = ABOVE[layer]
        space = SPACING[above]
        blocked = metal.get(above, db.Region()).sized(round(space * DBU))
        over_pins = db.Region()
        for pin in openings[layer].each():
            corners = pin.bbox()
            over_pins.insert(db.Box(corners.left, corners.bottom, corners.right, corners.top + round(space * DBU)))
        openings.setdefault(above, db.Region()).insert(over_pins - blocked)

# OBSTRUCTIONS
start = text.index("\n  OBS\n") + 1
end = text.index("\n  END\n", start) + 1
kept = []
layer = None
for line in text[start:end].splitlines()[1:]:
    layer_match = re.match(r"\s*LAYER (\S+) ;", line)
    if layer_match:
        layer = layer_match.group(1)
    if layer not in SPACING:
        kept.append(line)

lines = ["  OBS"]
for layer in SPACING:
    region = db.Region(box(0, 0, width, height)) - openings.get(layer, db.Region())
    lines.append(f"    LAYER {layer} ;")
    for piece in region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
        corners = piece.bbox()
        lines.append(f"     RECT  {corners.left / DBU:.3f} {corners.bottom / DBU:.3f} {corners.right / DBU:.3f} {corners.top / DBU:.3f} ;")
lines += kept

with open(args.out, "w") as out:
    out.write(text[:start] + "\n".join(lines) + "\n" + text[end:])
print(f"{sum(len(region) for region in openings.values())} pin openings, {sum(1 for line in lines if 'RECT' in line)} obstruction rectangles")
