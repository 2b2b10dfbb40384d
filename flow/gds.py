import argparse
import collections
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"gds: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the kit's KLayout technology file, for its layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="pattern of masters that may have no layout")
parser.add_argument("--counts", required=True, help="instance and via counts from the database")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

for path in [arguments.def_file, arguments.tech, arguments.counts, *arguments.lef, *arguments.gds]:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# DATABASE COUNTS
masters = collections.Counter()
signal_vias = collections.Counter()
special_vias = collections.Counter()
tables = {"master": masters, "signal": signal_vias, "special": special_vias}
with open(arguments.counts) as stream:
    for number, line in enumerate(stream, 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in tables or not fields[2].isdigit():
            fail(f"{arguments.counts}:{number}: unparsed line: {line.rstrip()}")
        tables[fields[0]][fields[1]] += int(fields[2])
if not masters:
    fail(f"{arguments.counts} lists no instances")

# READ THE DEF
# The LEF files are given by absolute path. The kit's .lyt names them relative to the DEF's folder, and a DEF
# read from elsewhere then loses every via that the technology LEF defines, with only a warning.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
if not layout.has_cell(arguments.top):
    fail(f"the DEF has no cell {arguments.top}")
top_index = layout.cell(arguments.top).cell_index()

# MERGE THE CELL LAYOUTS
# Every master drawn from LEF is cleared first, so that the kit's GDS replaces it. Via cells are the DEF's own.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in arguments.gds:
    print(f"gds: merging {path}")
    layout.read(path)

# Copy the top cell's tree alone, which drops every library cell that the design does not place.
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(arguments.top).copy_tree(layout.cell(arguments.top))
output.write(arguments.out)

# CHECK THE WRITTEN FILE
result = db.Layout()
result.read(arguments.out)
errors = []

tops = [cell.name for cell in result.top_cells()]
if tops != [arguments.top]:
    errors.append(f"top cells are {tops}, expected {arguments.top} alone")
if not result.has_cell(arguments.top):
    fail(f"{arguments.out} has no cell {arguments.top}")
top = result.cell(arguments.top)

allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
empty_allowed = []
for cell in result.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        empty_allowed.append(cell.name)
    else:
        errors.append(f"cell {cell.name} has no layout")

# Instances and vias, by master and via name
placed = collections.Counter()
vias = collections.Counter()
for instance in top.each_inst():
    count = instance.na * instance.nb if instance.is_regular_array() else 1
    name = instance.cell.name
    if name.startswith("VIA_"):
        vias[name[len("VIA_"):]] += count
    else:
        placed[name] += count

for master in sorted(set(masters) | set(placed)):
    if masters[master] != placed[master]:
        errors.append(f"master {master}: {masters[master]} in the database, {placed[master]} in the GDS")

expected_vias = signal_vias + special_vias
for via in sorted(set(expected_vias) | set(vias)):
    if expected_vias[via] != vias[via]:
        errors.append(f"via {via}: {expected_vias[via]} in the database, {vias[via]} in the GDS")

# A final database without signal routing is the wrong input, not an empty result.
signal_total = sum(signal_vias.values())
if signal_total == 0:
    errors.append("the database has no signal vias, so it is not routed")
signal_in_gds = sum(vias[via] - special_vias[via] for via in signal_vias)

# REPORT
print(f"gds: top cell {arguments.top}, {sum(placed.values())} instances of {len(placed)} masters")
print(f"gds: signal vias {signal_total} in the database, {signal_in_gds} in the GDS")
print(f"gds: supply vias {sum(special_vias.values())} in the database")
for name in sorted(empty_allowed):
    print(f"gds: {name} is an empty cell (no layout in the kit)")
for error in errors:
    print(f"gds: FAIL {error}")
if errors:
    os.remove(arguments.out)
    sys.exit(1)
print(f"gds: wrote {arguments.out}")
