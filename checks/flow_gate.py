#!/usr/bin/env python3

import argparse
import fnmatch
import pathlib
import re
import sys

# STAGES
# The last stage that ran decides. Each names the figures it must print and the pending check that
# covers a miss of each.
STAGES = [
    ("report", {"final_setup_wns_slow_ps": "slack", "final_hold_wns_fast_ps": "slack",
                "final_hold_wns_slow_ps": "slack", "final_setup_wns_fast_ps": "slack"}),
    ("finish", {"final_setup_wns_slow_ps": "slack", "final_hold_wns_fast_ps": "slack",
                "final_hold_wns_slow_ps": "slack", "final_setup_wns_fast_ps": "slack"}),
    ("route", {"routed_setup_wns_slow_ps": "slack", "routed_hold_wns_fast_ps": "slack",
               "router_violations": "routing"}),
    ("place", {"setup_wns_ps": "slack", "hold_wns_ps": "slack"}),
]

# Counts that must be zero wherever a stage prints them.
COUNTS = {"router_violations": "routing", "eco_router_violations": "routing", "eco2_router_violations": "routing",
          "antenna_violations": "antenna", "unrouted_nets": "routing",
          "unconnected_supply_pins": "grid", "illegal_macros": "macros",
          "unconstrained_endpoints": "constraints", "sram_pin_edge_vias": "drc"}

# The last stage must print each of these.
LAST_STAGE_COUNTS = ("unconstrained_endpoints", "unrouted_nets", "unconnected_supply_pins", "illegal_macros")

# A constraint that matches nothing, as the timer reports it while reading the constraints.
EMPTY_CONSTRAINT = re.compile(r"^\[WARNING STA-\d+\] (.* not found\.|.* does nothing: .*)$")

LEVELS = {"slice": "pktbuf_slice", "top": "pktbuf"}


def read_pending(path):
    keys = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(pending, design, check):
    for key in pending:
        parts = key.split(":")
        if len(parts) >= 2 and fnmatch.fnmatch(design, parts[0]) and fnmatch.fnmatch(check, parts[1]):
            return True
    return False


def read_figures(log):
    figures = {}
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"^FIGURE (\S+) (\S+)", line)
        if match:
            try:
                figures[match.group(1)] = float(match.group(2))
            except ValueError:
                pass
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("logs", nargs="+", help="a level's log folder, build/LEVEL/logs")
    arguments = parser.parse_args()
    pending = read_pending(arguments.pending)
    failures = 0
    for folder in map(pathlib.Path, arguments.logs):
        level = folder.parent.name
        design = LEVELS.get(level)
        if design is None or not folder.is_dir():
            print(f"GATE FAIL {folder}: no such level or log folder")
            failures += 1
            continue
        stage = next(((name, needed) for name, needed in STAGES if (folder / f"{name}.log").exists()), None)
        if stage is None:
            print(f"GATE FAIL {design}: no placement, routing or finish log in {folder}")
            failures += 1
            continue
        name, needed = stage
        figures = read_figures(folder / f"{name}.log")
        if name in ("report", "finish"):
            for figure in LAST_STAGE_COUNTS:
                if not any(figure in read_figures(log) for log in folder.glob("*.log")):
                    print(f"GATE FAIL {design}: no stage printed {figure}")
                    failures += 1
        for figure, check in needed.items():
            if figure not in figures:
                print(f"GATE FAIL {design}: {name} stage printed no {figure}")
                failures += 1
            elif figures[figure] < 0 and not listed(pending, design, check):
                print(f"GATE FAIL {design}: {figure} = {figures[figure]} and {design}:{check} is not pending")
                failures += 1
            else:
                print(f"gate {design}: {figure} = {figures[figure]}")
        # Where a repair stage routed again, its count replaces the route stage's.
        superseded = set()
        if any("eco_router_violations" in read_figures(log) for log in folder.glob("*.log")):
            superseded.add("router_violations")
        for log in sorted(folder.glob("*.log")):
            for line in log.read_text(errors="replace").splitlines():
                if EMPTY_CONSTRAINT.match(line) and not listed(pending, design, "constraints"):
                    print(f"GATE FAIL {design}: {log.name} constraint matches nothing: {line}")
                    failures += 1
            for figure, value in read_figures(log).items():
                if figure in COUNTS and figure not in superseded and value > 0 \
                        and not listed(pending, design, COUNTS[figure]):
                    print(f"GATE FAIL {design}: {log.name} {figure} = {value:g} and "
                          f"{design}:{COUNTS[figure]} is not pending")
                    failures += 1
    print("GATE PASS" if failures == 0 else f"GATE FAIL {failures} items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
