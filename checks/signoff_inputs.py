#!/usr/bin/env python3

import argparse
import fnmatch
import glob
import hashlib
import json
import os
import pathlib
import re
import sys
import tomllib

PENDING_FILES = ("signoff/pending", "tb/pending")
DESIGN_KEYS = (("files",), ("inc",), ("verilog",), ("bench", "files"), ("bench", "inc"), ("flow", "sdc"))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)


# CONFIGURATION
def read_configuration(path, seen):
    seen.append(path)
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    included = config.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        if other not in seen:
            read_configuration(other, seen)
    return config


def expand(text, variables):
    return re.sub(r"\$\{?(\w+)\}?", lambda match: variables.get(match.group(1), match.group(0)), text)


def named_paths(configs, variables):
    paths = set()
    for config in configs:
        for text in strings(config):
            text = expand(text, variables)
            if "/" in text and not re.search(r"\s", text):
                paths.add(text)
    return paths


# Only the sources that the design description hands to the checks: its specification and model are documents.
def design_paths(design):
    paths = set()
    for keys in DESIGN_KEYS:
        value = design
        for key in keys:
            value = value.get(key) if isinstance(value, dict) else None
        for text in strings(value):
            if os.path.isdir(text):
                paths.update(str(path) for path in sorted(pathlib.Path(text).rglob("*")) if path.is_file())
            else:
                paths.add(text)
    return paths


# A pending row is the level's own when its key's first part matches the level's name.
def pending_rows(name):
    lines = []
    for path in PENDING_FILES:
        if not os.path.isfile(path):
            continue
        for line in pathlib.Path(path).read_text().splitlines():
            key = line.split(maxsplit=1)[0] if line.strip() else ""
            if ":" in key and fnmatch.fnmatchcase(name, key.split(":")[0]):
                lines.append(f"{path} {line}")
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


# The top's levels and power checks read a hardened block's own report: its verdict, its figures (less run times)
# and the sums of what it read.
def level_digest(path):
    try:
        report = json.loads(pathlib.Path(path).read_text())
        kept = {"verdict": report["verdict"], "inputs": report["inputs"],
                "figures": {key: value for key, value in report["figures"].items() if not key.endswith("_s")}}
    except (OSError, ValueError, KeyError):
        return "missing"
    return hashlib.sha256(json.dumps(kept, sort_keys=True).encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("--check-report", action="store_true",
                        help="fail if a file differs from what the level's report says that its run read")
    arguments = parser.parse_args()

    configs = []
    seen = []
    try:
        configs.append(read_configuration(arguments.config, seen))
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"cannot read {arguments.config}: {error}", file=sys.stderr)
        return 1
    name = configs[0].get("name") or pathlib.Path(arguments.config).stem
    for other in seen[1:]:
        with open(other, "rb") as stream:
            configs.append(tomllib.load(stream))

    variables = {key: os.environ.get(key, "") for key in ("PDK_ROOT", "FLOW_HOME")}
    for config in configs:
        variables.update({key: str(value) for key, value in config.get("vars", {}).items()})

    paths = set(seen) | named_paths(configs, variables)
    design = configs[0].get("design")
    if design:
        try:
            paths |= design_paths(json.loads(pathlib.Path(design).read_text()))
        except (OSError, ValueError) as error:
            print(f"cannot read {design}: {error}", file=sys.stderr)
            return 1

    # What the last run says it read, in case the configuration reaches a file by a way not followed here.
    report_path = pathlib.Path("build/signoff") / name / "report.json"
    try:
        recorded = json.loads(report_path.read_text()).get("inputs", {})
    except (OSError, ValueError):
        recorded = {}
    paths |= set(recorded)

    lines = []
    changed = []
    for text in sorted(paths):
        matches = sorted(glob.glob(text)) if "*" in text else [text]
        for path in matches or [text]:
            if os.path.isdir(path):
                continue
            if os.path.isfile(path):
                digest = sha256(path)
                lines.append(f"{digest}  {path}")
                if path in recorded and recorded[path] != digest:
                    changed.append(path)
            else:
                lines.append(f"missing  {path}")
    lines.append(f"{pending_rows(name)}  pending rows of {name}")

    for macro in [macro for config in configs for macro in config.get("macro", [])]:
        if "gds" in macro and "lib" in macro and "netlist" not in macro:
            report = macro.get("report") or f"build/signoff/{macro['name']}/report.json"
            lines.append(f"{level_digest(report)}  {report}")

    print("\n".join(lines))
    if arguments.check_report and changed:
        print(f"changed since the run read them: {' '.join(changed)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
