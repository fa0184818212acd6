import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of a sign-off run that took the frozen check")
parser.add_argument("--max-changed", type=int, default=400, help="cells added plus cells resized")
parser.add_argument("--max-moved", type=int, default=2000)
args = parser.parse_args()

try:
    figures = json.load(open(args.report))["figures"]
    added = figures["cells_added"]
    resized = figures["cells_resized"]
    moved = figures["cells_moved"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"ECO BUDGET FAIL {args.report}: no frozen figures ({error})")

changed = added + resized
print(f"cells_added {added:g} + cells_resized {resized:g} = {changed:g} (at most {args.max_changed})")
print(f"cells_moved {moved:g} (at most {args.max_moved})")
if changed > args.max_changed or moved > args.max_moved:
    sys.exit(f"ECO BUDGET FAIL {args.report}")
print(f"ECO BUDGET PASS {args.report}")
