import argparse
import os
import sys

import klayout.db as db

# ARGUMENTS
parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS, with the cells' own layouts in place of their LEF views.")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--top", required=True, help="name of the design's top cell")
parser.add_argument("--out", required=True, help="GDS to write")
parser.add_argument("--layer-map", required=True, help="the platform's KLayout technology file, for its LEF/DEF layer map")
parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="the cells' GDS libraries")
parser.add_argument("--empty", default="fakeram", help="start of the names of macros that have no layout and stay empty")
args = parser.parse_args()

# CELL LAYOUTS
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
known = {cell.name for library in libraries for cell in library.each_cell()}

# DEF
# The layer map and the LEF/DEF options come from the platform's technology file. The LEF files are given
# with their full paths, because the reader takes a relative one from the DEF's folder. A LEF that it does not
# find leaves its macro without a size, and a mirrored instance of it then lands one height too low. Every macro
# is taken from the GDS libraries and none from LEF geometry, so a cell with no layout comes in empty.
technology = db.Technology()
technology.load(args.layer_map)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lefs]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = libraries
layout = db.Layout()
layout.read(args.def_file, options)

# CHECKS
macros = set()
for path in args.lefs:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
top = layout.cell(args.top)
if top is None:
    sys.exit(f"the DEF has no cell {args.top}")
if len(list(layout.each_top_cell())) != 1:
    sys.exit("the layout has more than one top cell: " + ", ".join(layout.cell(index).name for index in layout.each_top_cell()))
used = {layout.cell(index).name for index in top.each_child_cell()} & macros
missing = sorted(name for name in used if name not in known and not name.startswith(args.empty))
if missing:
    sys.exit(f"{len(missing)} cells have no layout: {', '.join(missing[:10])}")
empty = sorted(name for name in used if name not in known)
print(f"{len(used)} masters, {len(empty)} without layout: {', '.join(empty)}")

# WRITE
saving = db.SaveLayoutOptions()
saving.format = "GDS2"
# No time stamps, so that the same layout gives the same file and the sign-off of the top finds the slice's
# GDS unchanged.
saving.gds2_write_timestamps = False
layout.write(args.out, saving)
print(f"wrote {args.out}: {args.top}, {top.child_instances()} instances, dbu {layout.dbu} um")
