#!/usr/bin/env python3

import argparse
import csv
import hashlib
import json
import pathlib
import re
import sys

# BAR
# The specification's static drop per rail, shared between the top and the slices, whose drops add.
TOTAL_DROP_MAX_PCT = 3.0

ROTATED = {"E", "W", "FE", "FW"}


class Missing(Exception):
    pass


# SIGN-OFF OUTPUTS
def read_report(run):
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Missing(f"cannot read {path}: {error}")
    for key in ("top", "verdict", "figures", "inputs"):
        if key not in report:
            raise Missing(f"{path} has no {key}")
    return report


def figure(report, name, path):
    value = report["figures"].get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or value <= 0:
        raise Missing(f"{path} has no figure {name}")
    return float(value)


# The analysis log states the supply that each rail's drop is taken from (0 V for a ground).
def rail_supply(run, rail):
    path = run / "ir" / f"{rail}.log"
    try:
        text = path.read_text(errors="replace")
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    if not match:
        raise Missing(f"no supply voltage in {path}")
    return float(match.group(1))


def voltage_rows(run, rail):
    path = run / "ir" / f"{rail}.voltage.csv"
    if not path.parent.is_dir():
        path = run / f"{rail}.voltage.csv"
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header is None:
                raise Missing(f"{path} is empty")
            columns = {name.strip(): index for index, name in enumerate(header)}
            wanted = [columns.get(name) for name in ("Instance", "X location", "Y location", "Voltage")]
            if None in wanted:
                raise Missing(f"{path} lacks one of the columns Instance, X location, Y location, Voltage")
            for number, row in enumerate(reader, start=2):
                try:
                    yield row[wanted[0]], float(row[wanted[1]]), float(row[wanted[2]]), float(row[wanted[3]])
                except (IndexError, ValueError):
                    raise Missing(f"{path} line {number} cannot be read")
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")


# GRID STUDY OUTPUTS
# The study's log holds one IR report for each rail, the DEF's digest and the slices' power that it drew.
def study_log(study):
    path = study / "study.log"
    try:
        return path, path.read_text(errors="replace")
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")


def study_supply(study, rail):
    path, text = study_log(study)
    match = re.search(rf"^Net\s*:\s*{re.escape(rail)}\s*$.*?^Supply voltage\s*:\s*(\S+) V", text, re.M | re.S)
    if not match:
        raise Missing(f"no supply voltage for {rail} in {path}")
    return float(match.group(1))


def study_inputs(study, def_path, slice_report):
    path, text = study_log(study)
    match = re.search(r"^FIGURE study_def ([0-9a-f]{64})\b", text, re.M)
    if not match:
        raise Missing(f"no DEF digest in {path}")
    try:
        digest = sha256(def_path)
    except OSError as error:
        raise Missing(f"cannot read {def_path}: {error}")
    if digest != match.group(1):
        raise Missing(f"{def_path} is not the DEF that the study read")
    match = re.search(r"^FIGURE study_power_w .* slices (\d+) at ([0-9.]+) mW", text, re.M)
    if not match:
        raise Missing(f"no slice power in {path}")
    own = figure(slice_report, "power_mw", "the slice's report.json")
    if abs(float(match.group(2)) - own) > 0.01:
        raise Missing(f"the study drew {match.group(2)} mW a slice, the slice's run reports {own:.2f} mW")
    return int(match.group(1))


def worst_row(path_run, rail, supply, reference):
    worst = None
    for name, x, y, voltage in voltage_rows(path_run, rail):
        drop = drop_pct(voltage, supply, reference)
        if worst is None or drop > worst[0]:
            worst = (drop, name, x, y)
    if worst is None:
        raise Missing(f"no rows in the {rail} voltage file")
    return worst


# TOP PLACEMENT
def placed_instances(def_path, master):
    units = None
    instances = {}
    in_components = False
    try:
        with open(def_path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "COMPONENTS":
                    in_components = True
                elif words[:2] == ["END", "COMPONENTS"]:
                    break
                elif in_components and words[0] == "-" and len(words) > 2 and words[2] == master:
                    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if not match:
                        raise Missing(f"{words[1]} is not placed in {def_path}")
                    instances[words[1]] = (int(match.group(1)), int(match.group(2)), match.group(3))
    except OSError as error:
        raise Missing(f"cannot read {def_path}: {error}")
    if units is None:
        raise Missing(f"no UNITS in {def_path}")
    if not instances:
        raise Missing(f"no instance of {master} in {def_path}")
    return {name: (x / units, y / units, orient) for name, (x, y, orient) in instances.items()}


def outline(place, width, height):
    x, y, orient = place
    if orient in ROTATED:
        width, height = height, width
    return x, y, x + width, y + height


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# Both runs must have read the same copy of every file they share (the slice's GDS and RTL above all), and the DEF
# given here must be the one that the top's run read.
def same_inputs(top, slice_report, def_path):
    for path, digest in top["inputs"].items():
        other = slice_report["inputs"].get(path)
        if other is not None and other != digest:
            raise Missing(f"the two runs read different copies of {path}")
    try:
        digest = sha256(def_path)
    except OSError as error:
        raise Missing(f"cannot read {def_path}: {error}")
    if digest not in top["inputs"].values():
        raise Missing(f"{def_path} is not the DEF that the top's run read")


# DROPS
def drop_pct(voltage, supply, reference):
    return 100.0 * abs(supply - voltage) / reference


def slice_drop(run, rail, supply, reference):
    worst = None
    for name, x, y, voltage in voltage_rows(run, rail):
        drop = drop_pct(voltage, supply, reference)
        if worst is None or drop > worst[0]:
            worst = (drop, name, x, y)
    if worst is None:
        raise Missing(f"no rows in {run / 'ir' / (rail + '.voltage.csv')}")
    return worst


# The top's voltage file holds one row for each instance pin. Inside a slice's outline the only rows are the slice's
# own, at the node where the top's analysis draws that slice's current from the grid over its pins.
def top_drops(run, rail, supply, reference, outlines):
    worst = {name: None for name in outlines}
    own = set()
    for name, x, y, voltage in voltage_rows(run, rail):
        for instance, (left, bottom, right, top) in outlines.items():
            if left <= x <= right and bottom <= y <= top:
                drop = drop_pct(voltage, supply, reference)
                if worst[instance] is None or drop > worst[instance][0]:
                    worst[instance] = (drop, name, x, y)
                if name == instance:
                    own.add(instance)
    return worst, own


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--top-run", type=pathlib.Path, help="the top's sign-off folder")
    source.add_argument("--top-study", type=pathlib.Path, help="the top's grid study folder, in place of sign-off's")
    parser.add_argument("--top-max", type=float, default=None, help="with --top-study: the top's own bar, in %%")
    parser.add_argument("--slice-run", required=True, type=pathlib.Path, help="the slice's sign-off folder")
    parser.add_argument("--top-def", required=True, help="the DEF that the top's run read")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    top_source = arguments.top_run or arguments.top_study
    try:
        slice_report = read_report(arguments.slice_run)
        if arguments.top_run:
            top = read_report(arguments.top_run)
            same_inputs(top, slice_report, arguments.top_def)
            verdict = top["verdict"]
        else:
            if arguments.top_max is None:
                raise Missing("--top-study needs --top-max")
            slices = study_inputs(arguments.top_study, arguments.top_def, slice_report)
            verdict = f"grid study, {slices} slices powered"
        slice_path = arguments.slice_run / "report.json"
        width = figure(slice_report, "die_width_um", slice_path)
        height = figure(slice_report, "die_height_um", slice_path)
        places = placed_instances(arguments.top_def, slice_report["top"])
        outlines = {name: outline(place, width, height) for name, place in sorted(places.items())}
        top_supply = (lambda rail: rail_supply(arguments.top_run, rail)) if arguments.top_run else \
            (lambda rail: study_supply(arguments.top_study, rail))
        supplies = {rail: (top_supply(rail), rail_supply(arguments.slice_run, rail)) for rail in arguments.rails}
    except Missing as error:
        print(f"CHECK FAIL summed drop: {error}")
        return 1

    # Percentages are of the power supply, as each run reports them.
    reference = max(max(pair) for pair in supplies.values())
    if reference <= 0 or any(top_supply != slice_supply for top_supply, slice_supply in supplies.values()):
        print(f"CHECK FAIL summed drop: the runs' supplies differ or are missing: {supplies}")
        return 1
    print(f"INPUT top {top_source} ({verdict}), slice {arguments.slice_run} ({slice_report['verdict']}), "
          f"{len(outlines)} slices of {width} x {height} um, supply {reference} V")

    lines = 0
    failures = 0
    for rail in arguments.rails:
        supply = supplies[rail][0]
        try:
            own_drop, own_name, own_x, own_y = slice_drop(arguments.slice_run, rail, supply, reference)
            worst, own = top_drops(top_source, rail, supply, reference, outlines)
            if arguments.top_study:
                drop, name, x, y = worst_row(top_source, rail, supply, reference)
                lines += 1
                passed = drop <= arguments.top_max
                failures += not passed
                print(f"CHECK {'PASS' if passed else 'FAIL'} top {rail}: {drop:.2f}% at {name} ({x:.3f}, {y:.3f}), "
                      f"bar {arguments.top_max:g}%")
        except Missing as error:
            for instance in outlines:
                lines += 1
                failures += 1
                print(f"CHECK FAIL {instance} {rail}: {error}")
            continue
        for instance in outlines:
            lines += 1
            if worst[instance] is None or instance not in own:
                failures += 1
                print(f"CHECK FAIL {instance} {rail}: no row for {instance} inside its outline in the top's "
                      f"{rail}.voltage.csv")
                continue
            top_drop, name, x, y = worst[instance]
            total = top_drop + own_drop
            passed = total <= TOTAL_DROP_MAX_PCT
            failures += not passed
            print(f"CHECK {'PASS' if passed else 'FAIL'} {instance} {rail}: {total:.2f}% = top {top_drop:.2f}% at "
                  f"{name} ({x:.3f}, {y:.3f}) + slice {own_drop:.2f}% at {own_name} ({own_x:.3f}, {own_y:.3f}), "
                  f"bar {TOTAL_DROP_MAX_PCT:.0f}%")

    if failures:
        print(f"CHECK FAIL summed drop: {failures} of {lines}")
        return 1
    print(f"CHECK PASS summed drop: {lines}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
