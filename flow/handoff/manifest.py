import argparse
import gzip
import hashlib
import os
import re
import sys

parser = argparse.ArgumentParser(description="Check a revision's hand-off views and list them with their sizes and sums.")
parser.add_argument("--root", required=True, help="the revision's hand-off folder, which holds one folder a level")
parser.add_argument("--out", required=True, help="manifest to write, one line a file: path, bytes, sha256")
parser.add_argument("files", nargs="+", help="every expected file, as LEVEL/NAME under the root")
args = parser.parse_args()

CORNERS = ("slow", "typical", "fast")
faults = []


def fault(path, text):
    faults.append(f"{path}: {text}")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def head(path, size=4096):
    with open(path, "rb") as handle:
        return handle.read(size).decode(errors="replace")


# PORTS
# A bus port of the netlist counts once for each bit, as the LEF names its pins.
def netlist_ports(text, level):
    module = re.search(rf"^module {re.escape(level)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not module:
        return None
    ports = set()
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", module.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if not width:
                ports.add(name)
                continue
            high, low = (int(value) for value in width[1:-1].split(":"))
            ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    return ports


def lef_rectangles(body):
    layer = None
    for line in body.splitlines():
        layer_match = re.match(r"\s*LAYER (\S+)", line)
        if layer_match:
            layer = layer_match.group(1)
            continue
        rect = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
        if rect:
            yield (layer, *(float(value) for value in rect.groups()))


# CHECKS BY KIND
def check_gds(path, level):
    with open(path, "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            fault(path, "no GDSII header")


def check_lef(path, level):
    text = read_text(path)
    macro = re.search(rf"^MACRO {re.escape(level)}\n(.*?)^END {re.escape(level)}\s*$", text, re.S | re.M)
    if not macro:
        return fault(path, f"no complete MACRO {level}")
    body = macro.group(1)
    pins = {}
    signals = set()
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        pins[pin.group(1)] = list(lef_rectangles(pin.group(2)))
        if not re.search(r"USE (POWER|GROUND)", pin.group(2)):
            signals.add(pin.group(1))
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    blocked = {}
    for layer, *box in lef_rectangles(obstruction.group(1) if obstruction else ""):
        blocked.setdefault(layer, []).append(box)

    # A pin under an obstruction of its own layer can't be reached by the router outside.
    covered = sorted({name for name, shapes in pins.items() for layer, x0, y0, x1, y1 in shapes
                      if any(a0 < x1 and x0 < a1 and b0 < y1 and y0 < b1 for a0, b0, a1, b1 in blocked.get(layer, []))})
    if covered:
        fault(path, f"{len(covered)} pins under an obstruction, {covered[0]} first")

    netlist = os.path.join(os.path.dirname(path), f"{level}.v")
    if os.path.exists(netlist):
        ports = netlist_ports(read_text(netlist), level)
        if ports is not None and ports != signals:
            missing = sorted(ports - signals)
            extra = sorted(signals - ports)
            fault(path, f"pins differ from the netlist's ports: {len(missing)} missing ({missing[:3]}), "
                        f"{len(extra)} not in the netlist ({extra[:3]})")


def library_figures(path):
    text = read_text(path)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    delays = []
    for arc in re.finditer(r"timing_type : rising_edge;(.*?)cell_rise\(\w+\) \{[^}]*?values\(([^)]*)\)", text, re.S):
        numbers = [float(value) for value in re.findall(r"-?[\d.]+", arc.group(2))]
        delays.append(sum(numbers) / len(numbers))
    return text, float(voltage.group(1)) if voltage else None, sum(delays) / len(delays) if delays else None


def check_lib(path, level):
    text, voltage, delay = library_figures(path)
    if not re.search(rf"\bcell\s*\(\s*\"?{re.escape(level)}\"?\s*\)", text):
        fault(path, f"no cell {level}")
    if voltage is None or delay is None:
        fault(path, "no nominal voltage or no clock-to-output arc")
    return voltage, delay


def check_netlist(path, level):
    if netlist_ports(read_text(path), level) is None:
        fault(path, f"no module {level} with its endmodule")


def check_spef(path, level):
    if not re.search(rf'^\*DESIGN\s+"{re.escape(level)}"', head(path), re.M):
        fault(path, f'no *DESIGN "{level}" in the header')


def check_sdc(path, level):
    text = read_text(path)
    mode = re.search(r"_(func|shift)\.sdc$", path)
    if not mode:
        return fault(path, "names no mode")
    constant = {"func": "0", "shift": "1"}[mode.group(1)]
    if "create_clock" not in text:
        fault(path, "no clock")
    if not re.search(rf"^set_case_analysis {constant} .*\bscan_en\b", text, re.M):
        fault(path, f"scan_en is not held at {constant} in mode {mode.group(1)}")


CHECKS = {".gds": check_gds, ".lef": check_lef, ".v": check_netlist, ".spef": check_spef, ".sdc": check_sdc}

# FILES
libraries = {}
for name in args.files:
    path = os.path.join(args.root, name)
    level = os.path.dirname(name)
    if not os.path.isfile(path):
        fault(path, "missing")
        continue
    if os.path.getsize(path) == 0:
        fault(path, "empty")
        continue
    suffix = os.path.splitext(path)[1]
    if suffix == ".lib":
        corner = re.search(r"_(slow|typical|fast)\.lib$", path)
        if not corner:
            fault(path, "names no corner")
            continue
        libraries.setdefault(level, {})[corner.group(1)] = (path, *check_lib(path, level))
    elif suffix in CHECKS:
        CHECKS[suffix](path, level)
    else:
        fault(path, "unknown kind of view")

# CORNERS
# A view written with several corners loaded takes the slow corner's clock-to-output. Each corner's view must
# carry its own supply and be faster than the corner below it.
for level, views in libraries.items():
    found = [corner for corner in CORNERS if corner in views and None not in views[corner][1:]]
    for slower, faster in zip(found, found[1:]):
        slow_path, slow_voltage, slow_delay = views[slower]
        fast_path, fast_voltage, fast_delay = views[faster]
        if not fast_voltage > slow_voltage:
            fault(fast_path, f"nominal voltage {fast_voltage} V, not above the {slower} view's {slow_voltage} V")
        if not fast_delay < slow_delay:
            fault(fast_path, f"mean clock-to-output {fast_delay:.1f} ps, not below the {slower} view's {slow_delay:.1f} ps")
    for corner in found:
        print(f"{level} {corner}: {views[corner][1]:.2f} V, mean clock-to-output {views[corner][2]:.1f} ps")

if faults:
    for line in faults:
        print(f"HANDOFF FAIL {line}")
    sys.exit(1)

# MANIFEST
with open(args.out, "w") as out:
    out.write("file\tbytes\tsha256\n")
    for name in args.files:
        path = os.path.join(args.root, name)
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        out.write(f"{name}\t{os.path.getsize(path)}\t{digest.hexdigest()}\n")
print(f"{len(args.files)} views checked and listed in {args.out}")
