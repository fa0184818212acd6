#!/usr/bin/env python3

import argparse
import json
import pathlib
import re
import sys

# BARS
# The slice outline moves in steps of one 2.16 um macro row pitch, about 1.4 points of utilization. The starting
# figure must be the one nearest the specification's 55% among the outline's own step and the steps either side.
STARTING_UTILIZATION_PCT = 55.0
MACRO_ROW_STEP_UM = 2.16
SLVT_SHARE_MAX_PCT = 35.0
READ_LATENCY_MAX_CYCLES = 10
INSERTION_MAX_PS = 650.0
HIERARCHY_SKEW_MAX_PS = 120.0
SLICE_SKEW_MAX_PS = 60.0

# The bench sees only ports. Its credit-to-data figure counts the two register stages of the credit input
# ahead of the read engine's issue register, which the specification's read latency starts from.
CREDIT_INPUT_CYCLES = 2

# The targets are set at the slow corner.
TARGET_CORNER = "slow"


class Missing(Exception):
    pass


# LIBRARY VIEWS
def read_lefs(paths):
    masters = {}
    site = None
    for path in paths:
        name = None
        in_site = False
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                in_site = True
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
            elif words[0] == "END" and in_site:
                in_site = False
            elif words[0] == "CLASS" and name:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if name:
                    masters[name]["size"] = size
                elif in_site and site is None:
                    site = size
    if site is None:
        raise Missing("no SITE in the LEF files")
    return masters, site


# UTILIZATION
# Cell area without taps and fillers over the rows, which the floorplan cuts under the macros and their halos.
def utilization(def_path, masters, site):
    text = pathlib.Path(def_path).read_text(errors="replace")
    rows = re.findall(r"^ROW \S+ \S+ \S+ \S+ \S+ DO (\d+) BY (\d+)", text, re.M)
    if not rows:
        raise Missing(f"no ROW in {def_path}")
    row_area = sum(int(x) * int(y) for x, y in rows) * site[0] * site[1]

    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise Missing(f"no COMPONENTS section in {def_path}")
    cell_area = 0.0
    cells = 0
    for master in re.findall(r"^\s*- \S+ (\S+)", text[start:end], re.M):
        view = masters.get(master)
        if view is None or view["size"] is None:
            raise Missing(f"{def_path} places {master}, which no LEF describes")
        kind = view["class"].split()
        if kind[:1] != ["CORE"] or kind[1:2] in (["WELLTAP"], ["SPACER"]):
            continue
        cell_area += view["size"][0] * view["size"][1]
        cells += 1
    if cells == 0:
        raise Missing(f"no standard cell in {def_path}")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not die or not units:
        raise Missing(f"no DIEAREA or UNITS in {def_path}")
    width = (int(die.group(3)) - int(die.group(1))) / int(units.group(1))
    # One macro-row step adds or removes rows across the whole width of the band below the macros.
    step_area = width * MACRO_ROW_STEP_UM
    steps = [100.0 * cell_area / (row_area + k * step_area) for k in (-1, 1)]
    return 100.0 * cell_area / row_area, cells, steps


# THRESHOLD VOLTAGE MIX
# Standard cells of the level's own netlist by the suffix of their name. Partitions and SRAMs are not counted.
CELL_PATTERN = re.compile(r"^\s*(\S+_ASAP7_75t_(SL|L|R))\s+\S+\s*\(")


def slvt_share(netlist):
    counts = {"SL": 0, "L": 0, "R": 0}
    for line in pathlib.Path(netlist).read_text(errors="replace").splitlines():
        match = CELL_PATTERN.match(line)
        if match and not match.group(1).startswith(("TAPCELL", "FILLER", "DECAP")):
            counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        raise Missing(f"no standard cell instance in {netlist}")
    return 100.0 * counts["SL"] / total, total


# READ LATENCY
def read_latency(report):
    data = json.loads(pathlib.Path(report).read_text())
    bench = data.get("checks", {}).get("bench", {}).get("status")
    if bench != "pass":
        raise Missing(f"the bench check in {report} is {bench or 'absent'}, not pass")
    figures = data.get("figures", {})
    for key in ("bench_max_credit_to_data_cycles", "bench_credit_to_data_cycles"):
        if key in figures:
            return int(round(figures[key])) - CREDIT_INPUT_CYCLES, int(round(figures[key]))
    raise Missing(f"no credit-to-data figure in {report}")


# CLOCK
def clock_figures(log):
    text = pathlib.Path(log).read_text(errors="replace")
    corner = TARGET_CORNER
    found = {}
    match = re.search(rf"^FIGURE flat_clock_insertion_ps {corner} max (\S+)", text, re.M)
    if match:
        found["insertion"] = float(match.group(1))
    match = re.search(rf"^FIGURE flat_clock_skew_ps {corner} hierarchy (\S+)", text, re.M)
    if match:
        found["hierarchy"] = float(match.group(1))
    slices = re.findall(rf"^FIGURE flat_clock_level_ps {corner} (u_\S+) .* skew (\S+)$", text, re.M)
    if slices:
        found["slice"] = max(((float(skew), name) for name, skew in slices), key=lambda item: item[0])
    return found


# REPORT
class Table:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def line(self, name, value, bar, passed):
        self.count += 1
        if not passed:
            self.failures += 1
        print(f"CHECK {'PASS' if passed else 'FAIL'} {name}: {value}, bar {bar}")

    def missing(self, name, reason):
        self.count += 1
        self.failures += 1
        print(f"CHECK FAIL {name}: {reason}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--slice-floorplan-def", required=True)
    parser.add_argument("--slice-final-def", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--function-report", required=True, help="report.json of the top's function run")
    parser.add_argument("--flat-log", required=True, help="log of the flat timing run at the slow corner")
    arguments = parser.parse_args()
    table = Table()

    try:
        masters, site = read_lefs(arguments.lefs)
    except (OSError, Missing) as error:
        table.missing("utilization slice", str(error))
        masters = None

    if masters is not None:
        try:
            start, cells, steps = utilization(arguments.slice_floorplan_def, masters, site)
            final, _, _ = utilization(arguments.slice_final_def, masters, site)
            nearest = all(abs(start - STARTING_UTILIZATION_PCT) <= abs(other - STARTING_UTILIZATION_PCT)
                          for other in steps)
            table.line("utilization slice", f"{start:.1f}% at the floorplan ({cells} cells), {final:.1f}% final; "
                       f"{steps[0]:.1f}% one macro-row step lower, {steps[1]:.1f}% one step taller",
                       f"{STARTING_UTILIZATION_PCT:.0f}% at the nearest macro-row step", nearest)
        except (OSError, Missing) as error:
            table.missing("utilization slice", str(error))

    for level, netlist in (("slice", arguments.slice_netlist), ("top", arguments.top_netlist)):
        try:
            share, total = slvt_share(netlist)
            table.line(f"slvt {level}", f"{share:.1f}% of {total} cells", f"at most {SLVT_SHARE_MAX_PCT:.0f}%",
                       share <= SLVT_SHARE_MAX_PCT)
        except (OSError, Missing) as error:
            table.missing(f"slvt {level}", str(error))

    try:
        latency, credit = read_latency(arguments.function_report)
        table.line("read latency", f"{latency} cycles from issue to data (credit to data {credit})",
                   f"at most {READ_LATENCY_MAX_CYCLES}", latency <= READ_LATENCY_MAX_CYCLES)
    except (OSError, ValueError, TypeError, Missing) as error:
        table.missing("read latency", str(error))

    try:
        clock = clock_figures(arguments.flat_log)
    except OSError as error:
        clock = {}
        print(f"cannot read {arguments.flat_log}: {error}")
    if "insertion" in clock:
        table.line("clock insertion", f"{clock['insertion']:.1f} ps at {TARGET_CORNER}",
                   f"at most {INSERTION_MAX_PS:.0f} ps", clock["insertion"] <= INSERTION_MAX_PS)
    else:
        table.missing("clock insertion", f"no flat_clock_insertion_ps at {TARGET_CORNER} in {arguments.flat_log}")
    if "hierarchy" in clock:
        table.line("clock skew hierarchy", f"{clock['hierarchy']:.1f} ps at {TARGET_CORNER}",
                   f"at most {HIERARCHY_SKEW_MAX_PS:.0f} ps", clock["hierarchy"] <= HIERARCHY_SKEW_MAX_PS)
    else:
        table.missing("clock skew hierarchy", f"no flat_clock_skew_ps at {TARGET_CORNER} in {arguments.flat_log}")
    if "slice" in clock:
        skew, name = clock["slice"]
        table.line("clock skew slice", f"{skew:.1f} ps in {name}, the worst slice, at {TARGET_CORNER}",
                   f"at most {SLICE_SKEW_MAX_PS:.0f} ps", skew <= SLICE_SKEW_MAX_PS)
    else:
        table.missing("clock skew slice", f"no slice in flat_clock_level_ps at {TARGET_CORNER} in {arguments.flat_log}")

    if table.failures:
        print(f"CHECK FAIL targets: {table.failures} of {table.count}")
        return 1
    print(f"CHECK PASS targets: {table.count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
