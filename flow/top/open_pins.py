import argparse
import re

import klayout.db as db

# ARGUMENTS
parser = argparse.ArgumentParser(description="Copy a block's abstract with its pins and its pin strip left open in the obstructions.")
parser.add_argument("--lef", required=True, help="the block's abstract")
parser.add_argument("--def", dest="def_file", required=True, help="the block's routed DEF")
parser.add_argument("--out", required=True, help="the copy to write")
args = parser.parse_args()

# The abstract covers each routing layer with one obstruction that also covers the pins and reaches 23 nm past
# the outline, so the router finds no way into the pins. The copy clips the obstruction to the outline and cuts
# out each pin with a layer's spacing around it, open to the edge. Below the core, the block leaves a strip
# along its pin edge that its pins cross and that holds no cells and no M4 or M6 of its own. The copy opens that
# strip on M3 to M6 as well, less the block's own wires and vias there (read from its routed DEF, regular and
# special nets) with twice a layer's spacing around them, and less 0.108 um under the core. The region opened
# holds no metal of the block but its pins, so the copy describes the same layout.
SPACING = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032}
WIDTH = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032}
STRIP_LAYERS = ("M3", "M4", "M5", "M6")
CORE_MARGIN = 0.108
VIA_PAD = 0.05
DBU = 1000

text = open(args.lef).read()
width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())


def box(x0, y0, x1, y1):
    return db.Box(round(x0 * DBU), round(y0 * DBU), round(x1 * DBU), round(y1 * DBU))


# PINS
openings = {}
pins = 0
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
            pins += 1
if pins == 0:
    raise SystemExit("no pin shapes found in the abstract")

# THE BLOCK'S METAL BESIDE THE PIN EDGE
# The core's lowest row gives the strip's height. Wires and vias more than a micron above it are skipped.
core_bottom = None
metal = {}
units = None
section = None
for line in open(args.def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    elif line.startswith("ROW "):
        y = int(line.split()[4]) / units
        core_bottom = y if core_bottom is None else min(core_bottom, y)
    elif line.startswith(("NETS ", "SPECIALNETS ")):
        section = line.split()[0]
    elif line.startswith(("END NETS", "END SPECIALNETS")):
        section = None
    elif section:
        step = re.search(r"(?:ROUTED|FIXED|COVER|NEW) (M\d)\b(.*)", line)
        if not step:
            continue
        layer, rest = step.groups()
        half = WIDTH.get(layer, 0.02) / 2
        if section == "SPECIALNETS":
            stated = re.match(r"\s*(\d+)", rest)
            if stated:
                half = max(half, int(stated.group(1)) / units / 2)
        rest, _, patch = rest.partition("RECT")
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", rest):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
        if not points:
            raise SystemExit(f"unparsed wire in the DEF: {line.strip()}")
        if min(y for _, y in points) > (core_bottom if core_bottom is not None else 0) + 1.0:
            continue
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
if units is None or core_bottom is None:
    raise SystemExit("the DEF has no units or no rows")

# PIN STRIP
strip_top = core_bottom - CORE_MARGIN
if strip_top > 0:
    for layer in STRIP_LAYERS:
        blocked = metal.get(layer, db.Region()).sized(round(2 * SPACING[layer] * DBU))
        openings.setdefault(layer, db.Region()).insert(db.Region(box(0, -1.0, width, strip_top)) - blocked)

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
print(f"{pins} pins opened, pin strip {max(strip_top, 0):.3f} um high, {sum(1 for line in lines if 'RECT' in line)} obstruction rectangles")
