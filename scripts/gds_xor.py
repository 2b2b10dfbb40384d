import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL = re.compile(r"^[MV][1-9]$")
NON_LOGIC_CELLS = re.compile(r"^(VIA_|FILLER|DECAP|TAPCELL|fake)")


def fail(message):
    print(f"gds_xor: FAIL {message}")
    sys.exit(1)


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"missing GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


# LAYER NAMES
# The kit's layer properties name each GDS layer and datatype as "19 / 0 M1 drawing". Metal and via layers M1 to
# M9 and V1 to V9 may change in a metal-only respin. Every other layer, named or not, is taken as below M1.
def read_layer_names(path):
    if not os.path.isfile(path):
        fail(f"missing layer properties {path}")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source")
        name = entry.findtext("name")
        if source is None or name is None:
            continue
        match = re.fullmatch(r"\s*(\d+)/(\d+)@\d+\s*", source)
        fields = name.split()
        if not match or (fields and (len(fields) < 4 or fields[1] != "/")):
            fail(f"{path}: unparsed layer entry {source!r} {name!r}")
        names[(int(match.group(1)), int(match.group(2)))] = " ".join(fields[3:]) or "unnamed"
    if not any(METAL.match(name.split()[0]) for name in names.values()):
        fail(f"{path} names no metal layer")
    return names


def layer_label(key, names):
    name = names.get(key, "not in the layer map")
    return f"{key[0]}/{key[1]} ({name})"


def is_metal(key, names):
    return key in names and METAL.match(names[key].split()[0]) is not None


def layer_index(layout, key):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == key:
            return index
    return None


# Regions are kept in the cells' hierarchy, which takes seconds a layer where flat ones take minutes.
def layer_region(layout, top, key, store):
    index = layer_index(layout, key)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def empty_cells(layout, top):
    empty = set()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.bbox().empty():
            empty.add(cell.name)
    return empty


# COMPARE
def compare(arguments):
    names = read_layer_names(arguments.layer_properties)
    reference, reference_top = read_layout(arguments.reference)
    revised, revised_top = read_layout(arguments.revised)
    errors = []

    if reference_top.name != revised_top.name:
        errors.append(f"top cells differ: {reference_top.name} and {revised_top.name}")
    if abs(reference.dbu - revised.dbu) > 1e-12:
        fail(f"database units differ: {reference.dbu} and {revised.dbu}")

    # Cells with no layout are compared by name only, so they are listed.
    reference_empty = empty_cells(reference, reference_top)
    revised_empty = empty_cells(revised, revised_top)
    for name in sorted(reference_empty & revised_empty):
        print(f"gds_xor: {name} is an empty cell in both files; the kit has no layout for it, so nothing inside it "
              f"is compared")
    for name in sorted(reference_empty ^ revised_empty):
        errors.append(f"{name} is an empty cell in one file only")

    keys = set()
    for layout in (reference, revised):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    store.threads = arguments.threads
    front_shapes = 0
    metal_changes = collections.Counter({name.split()[0]: 0 for name in names.values() if METAL.match(name.split()[0])})
    for key in sorted(keys):
        before = layer_region(reference, reference_top, key, store)
        after = layer_region(revised, revised_top, key, store)
        difference = before ^ after
        if is_metal(key, names):
            metal_changes[names[key].split()[0]] += difference.count()
            continue
        front_shapes += before.count()
        if not difference.is_empty():
            box = difference.bbox()
            errors.append(f"layer {layer_label(key, names)} differs in {difference.count()} shapes, "
                          f"{difference.area() * reference.dbu ** 2:.4f} um2, within "
                          f"({box.left * reference.dbu:.3f}, {box.bottom * reference.dbu:.3f}) to "
                          f"({box.right * reference.dbu:.3f}, {box.top * reference.dbu:.3f}) um")
        else:
            print(f"gds_xor: layer {layer_label(key, names)} identical, {before.count()} shapes")

    if front_shapes == 0:
        errors.append(f"{arguments.reference} has no shape below M1")

    # REPORT
    print("gds_xor: text labels are not compared")
    for metal in sorted(metal_changes, key=lambda name: (name[0] == "V", int(name[1:]))):
        print(f"gds_xor: {metal:3s} {metal_changes[metal]} changed shapes")
    for error in errors:
        print(f"gds_xor: FAIL {error}")
    if errors:
        sys.exit(1)
    print(f"gds_xor: PASS, every layer below M1 is identical ({front_shapes} shapes)")


# BAD CASE
# Moves the first placed logic cell of the top by one site, which must fail the comparison.
def move_one(arguments):
    layout, top = read_layout(arguments.input)
    chosen = None
    for instance in top.each_inst():
        if not NON_LOGIC_CELLS.match(instance.cell.name) and not instance.is_regular_array():
            chosen = instance
            break
    if chosen is None:
        fail(f"{arguments.input} places no logic cell")
    before = chosen.dcplx_trans.disp
    chosen.transform(db.DCplxTrans(db.DVector(arguments.step_um, 0)))
    print(f"gds_xor: moved {chosen.cell.name} at ({before.x:.3f}, {before.y:.3f}) um by {arguments.step_um} um")
    layout.write(arguments.out)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
compare_parser = commands.add_parser("compare")
compare_parser.add_argument("--reference", required=True)
compare_parser.add_argument("--revised", required=True)
compare_parser.add_argument("--layer-properties", required=True, help="the kit's KLayout .lyp file")
compare_parser.add_argument("--threads", type=int, default=4)
move_parser = commands.add_parser("move-one")
move_parser.add_argument("--input", required=True)
move_parser.add_argument("--out", required=True)
move_parser.add_argument("--step-um", type=float, required=True)
arguments = parser.parse_args()

if arguments.command == "compare":
    compare(arguments)
else:
    move_one(arguments)
