import argparse
import re

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy a block's abstract with each pin opened, to the edge it stands on.")
parser.add_argument("--lef", required=True, help="the block's abstract, written with every layer blocked over the die")
parser.add_argument("--tech-lef", required=True, help="technology LEF, for each routing layer's spacing")
parser.add_argument("--out", required=True, help="the copy to write")
args = parser.parse_args()

# The abstract covers each layer with one obstruction that also covers the pins and reaches past the outline,
# so no router outside finds a way in. The copy clips each routing layer's obstruction to the outline and cuts
# out every pin, the supply straps included, with the layer's spacing around it. A pin within that spacing of
# an edge is opened through the edge, so a wire can reach it from outside along its own layer.
DBU = 1000

# SPACING
# A layer's plain spacing rule, or else the first entry of its spacing table.
spacing = {}
technology = open(args.tech_lef).read()
for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1\s*$", technology, re.S | re.M):
    if not re.search(r"^\s*TYPE ROUTING", body, re.M):
        continue
    rule = re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M) or re.search(r"SPACINGTABLE.*?WIDTH 0\.0 ([\d.]+)", body, re.S)
    if not rule:
        raise SystemExit(f"no spacing for routing layer {name}")
    spacing[name] = float(rule.group(1))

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
        if not rect or layer not in spacing:
            continue
        space = spacing[layer]
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        x0 = -1.0 if x0 <= space else x0 - space
        y0 = -1.0 if y0 <= space else y0 - space
        x1 = width + 1.0 if x1 >= width - space else x1 + space
        y1 = height + 1.0 if y1 >= height - space else y1 + space
        openings.setdefault(layer, db.Region()).insert(box(x0, y0, x1, y1))
        pins += 1
if pins == 0:
    raise SystemExit("no pin shapes found in the abstract")

# OBSTRUCTIONS
start = text.index("\n  OBS\n") + 1
end = text.index("\n  END\n", start) + 1
kept = []
blocked = {}
layer = None
for line in text[start:end].splitlines()[1:]:
    layer_match = re.match(r"\s*LAYER (\S+) ;", line)
    if layer_match:
        layer = layer_match.group(1)
        if layer not in spacing:
            kept.append(line)
        continue
    if layer not in spacing:
        kept.append(line)
        continue
    rect = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
    if rect:
        blocked.setdefault(layer, db.Region()).insert(box(*(float(value) for value in rect.groups())))

lines = ["  OBS"]
outline = db.Region(box(0, 0, width, height))
for layer, region in blocked.items():
    region = (region & outline) - openings.get(layer, db.Region())
    lines.append(f"    LAYER {layer} ;")
    for piece in region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
        corners = piece.bbox()
        lines.append(f"     RECT  {corners.left / DBU:.3f} {corners.bottom / DBU:.3f} {corners.right / DBU:.3f} {corners.top / DBU:.3f} ;")
lines += kept

with open(args.out, "w") as out:
    out.write(text[:start] + "\n".join(lines) + "\n" + text[end:])
print(f"{pins} pin shapes opened on {', '.join(sorted(openings))}, "
      f"{sum(1 for line in lines if 'RECT' in line)} obstruction rectangles")
