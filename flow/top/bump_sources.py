#!/usr/bin/env python3
"""Supply feed points of the top under its bump pads.

The bumps stand on a 50 um grid over the whole die (columns at x = 20 + 50 i, rows at y = 15 + 50 j), VDD and
VSS in a checkerboard, with 16 um pads. Each pad feeds every M9 strap of its own net that lies wholly under it,
at three points along the strap (the pad's centre row and 6 um either side). The M9 straps are those of
flow/top/grid.tcl: 2 um wide, 6 um apart for each net, VSS from 1.2 um and VDD 3 um east of it.

    bump_sources.py toml                 the [power] sources lines for signoff/pktbuf.toml
    bump_sources.py vsrc NET CONFIG      the sources of NET in a sign-off configuration, one line a point
                                         (x, y, size, volts), for the flow's drop study
"""
import sys

DIE_WIDTH = 790.02
DIE_HEIGHT = 384.21
COLUMNS = [20.0 + 50.0 * i for i in range(16)]
ROWS = [15.0 + 50.0 * j for j in range(8)]
PAD = 16.0
STRAP_WIDTH, STRAP_PITCH, STRAP_OFFSET = 2.0, 6.0, 1.2
ALONG = (-6.0, 0.0, 6.0)
VOLTS = {"VDD": 0.7, "VSS": 0.0}


def pads(net):
    for j, y in enumerate(ROWS):
        for i, x in enumerate(COLUMNS):
            if ((i + j) % 2 == 0) == (net == "VDD"):
                yield x, y


def strap_centres(net):
    x = STRAP_OFFSET + (STRAP_PITCH / 2 if net == "VDD" else 0.0) + STRAP_WIDTH / 2
    while x + STRAP_WIDTH / 2 <= DIE_WIDTH:
        yield x
        x += STRAP_PITCH


def points(net):
    result = []
    for cx, cy in pads(net):
        under = [x for x in strap_centres(net) if abs(x - cx) <= (PAD - STRAP_WIDTH) / 2]
        if not under:
            raise SystemExit(f"no {net} strap under the pad at ({cx}, {cy})")
        for x in under:
            for dy in ALONG:
                y = cy + dy
                if not 0.0 < y < DIE_HEIGHT:
                    raise SystemExit(f"point ({x}, {y}) of {net} is off the die")
                result.append((round(x, 3), round(y, 3)))
    return result


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "toml":
        for net in ("VDD", "VSS"):
            pts = points(net)
            print(f"sources.{net} = [")
            for k in range(0, len(pts), 6):
                print("    " + ", ".join(f'["M9", {x}, {y}]' for x, y in pts[k:k + 6]) + ",")
            print("]")
    elif len(sys.argv) == 4 and sys.argv[1] == "vsrc" and sys.argv[2] in VOLTS:
        import tomllib
        config = tomllib.load(open(sys.argv[3], "rb"))
        listed = config.get("power", {}).get("sources", {}).get(sys.argv[2])
        if not listed:
            raise SystemExit(f"no sources of {sys.argv[2]} in {sys.argv[3]}")
        for layer, x, y in listed:
            if layer != "M9":
                raise SystemExit(f"a source of {sys.argv[2]} is on {layer}, not M9")
            print(f"{x}, {y}, 1.6, {VOLTS[sys.argv[2]]}")
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main()
