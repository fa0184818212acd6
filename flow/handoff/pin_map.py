import argparse
import re
import statistics

parser = argparse.ArgumentParser(description="Pin map of a block's abstract as reStructuredText tables, one row a port.")
parser.add_argument("--lef", required=True, help="the block's abstract")
parser.add_argument("--title", required=True, help="caption above the signal table")
args = parser.parse_args()

text = open(args.lef).read()
width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())


def rectangles(body):
    layer = None
    for line in body.splitlines():
        layer_match = re.match(r"\s*LAYER (\S+)", line)
        if layer_match:
            layer = layer_match.group(1)
            continue
        rect = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
        if rect:
            yield (layer, *(float(value) for value in rect.groups()))


def side(x0, y0, x1, y1):
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    return min(gaps, key=gaps.get)


# PORTS
ports = {}
supplies = {}
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
    name, body = pin.groups()
    shapes = list(rectangles(body))
    if re.search(r"USE (POWER|GROUND)", body):
        supplies[name] = shapes
        continue
    bus = re.match(r"(.*)\[(\d+)\]$", name)
    port, bit = (bus.group(1), int(bus.group(2))) if bus else (name, None)
    layer, x0, y0, x1, y1 = shapes[0]
    edge = side(x0, y0, x1, y1)
    along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
    ports.setdefault(port, []).append((bit, edge, layer, along))


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


# SIGNALS
order = {"west": 0, "north": 1, "east": 2, "south": 3}
rows = []
for port, bits in sorted(ports.items(), key=lambda item: (order[item[1][0][1]], min(pin[3] for pin in item[1]), item[0])):
    edges = sorted({edge for _, edge, _, _ in bits})
    layers = sorted({layer for _, _, layer, _ in bits})
    places = sorted(along for _, _, _, along in bits)
    indices = [bit for bit, _, _, _ in bits if bit is not None]
    label = f"``{port}[{max(indices)}:{min(indices)}]``" if indices else f"``{port}``"
    span = f"{places[0]:.1f}" if len(places) == 1 else f"{places[0]:.1f} to {places[-1]:.1f}"
    rows.append((label, "/".join(edges), "/".join(layers), len(bits), span))

print(args.title)
print()
print(table(("port", "edge", "layer", "pins", "position along the edge (um)"), rows))
print()

# PITCH
# The step between neighbouring pins of one layer on one edge, whatever their ports: the smallest and the most
# common one.
rows = []
places = {}
for bits in ports.values():
    for _, edge, layer, along in bits:
        places.setdefault((order[edge], edge, layer), []).append(along)
for (_, edge, layer), along in sorted(places.items()):
    along.sort()
    steps = [round(b - a, 3) for a, b in zip(along, along[1:])]
    smallest = f"{min(steps):.3f}" if steps else ""
    common = f"{statistics.mode(steps):.3f}" if steps else ""
    rows.append((edge, layer, len(along), smallest, common, f"{along[0]:.1f} to {along[-1]:.1f}"))
print(table(("edge", "layer", "pins", "smallest pitch (um)", "common pitch (um)", "span (um)"), rows))
print()

# SUPPLIES
rows = []
for name, shapes in sorted(supplies.items()):
    for layer in sorted({shape[0] for shape in shapes}):
        on_layer = [shape for shape in shapes if shape[0] == layer]
        rows.append((f"``{name}``", layer, len(on_layer)))
print(table(("supply", "layer", "shapes"), rows))
