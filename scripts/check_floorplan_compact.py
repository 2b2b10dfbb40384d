#!/usr/bin/env python3
# Run as: openroad -python -exit scripts/check_floorplan_compact.py --config CONFIG --limits LIMITS --floorplan DB --design DB
import argparse
import fnmatch
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as base  # noqa: E402

check = base.check
plain = base.plain
box_of = base.box_of


# LIMITS
def read_goals(path):
    try:
        with open(path, "rb") as file:
            limits = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SystemExit(f"{path}: {error}")
    return {goal.get("figure"): goal for goal in limits.get("goal", [])}


# OUTLINE AND UTILIZATION
def check_outline(block, floorplan, settings, goals):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / dbu, die.dy() / dbu
    figures = (("die_width_um", "die width", width, " um"),
               ("die_aspect", "die aspect", width / height, ""),
               ("die_area_um2", "die area", width * height, " um2"))
    for figure, label, value, unit in figures:
        goal = goals.get(figure, {})
        if "min" not in goal or "max" not in goal:
            check("outline", f"{label} within the goal {figure}", False, "no goal with min and max in the limits")
            continue
        check("outline", f"{label} {goal['min']:g} to {goal['max']:g}{unit}", goal["min"] <= value <= goal["max"],
              f"{value:.4f}{unit}")
    check("outline", "long side east-west", die.dx() > die.dy(), f"{width:.3f} x {height:.3f} um")

    core = floorplan.getCoreArea()
    area = 0
    for inst in floorplan.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE_WELLTAP":
            area += master.getWidth() * master.getHeight()
    utilization = 100.0 * area / (core.dx() * core.dy())
    target = base.number(settings, "CORE_UTILIZATION")
    check("outline", f"utilization at floorplan within 2 points of {target:g}%", abs(utilization - target) <= 2.0,
          f"{utilization:.2f}%")


# WEST BAND
# Pairs from south to north, west member first.
PAIRS = (("ref_ram2", "ref_ram3"), ("obs_ram0", "obs_ram1"), ("ref_ram0", "ref_ram1"))


def find_captures(block, settings):
    words = settings["SRAM_ROLES"].split()
    roles = dict(zip(words[0::2], words[1::2]))
    captures = {}
    for role in [role for pair in PAIRS for role in pair]:
        found = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_128x64"
                 and fnmatch.fnmatchcase(plain(inst.getName()), roles.get(role, ""))]
        if len(found) == 1:
            captures[role] = box_of(found[0])
    return captures


def pair_boxes(captures):
    """Each complete pair's vertical extent, from south to north."""
    spans = [(min(captures[west][1], captures[east][1]), max(captures[west][3], captures[east][3]))
             for west, east in PAIRS if west in captures and east in captures]
    return sorted(spans)


def check_west_band(block, captures, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    halo = base.number(settings, "MACRO_HALO") * dbu
    clear = base.number(settings, "MIN_CLEAR_ROW") * dbu
    tolerance = 2
    missing = [role for pair in PAIRS for role in pair if role not in captures]
    check("west band", "six capture register files found", not missing, f"missing {', '.join(missing)}" if missing else "")

    apart = []
    for west, east in PAIRS:
        if west in captures and east in captures:
            a, b = captures[west], captures[east]
            if a[1] != b[1] or a[2] >= b[0]:
                apart.append(f"{west} at {a[0] / dbu:.3f}, {a[1] / dbu:.3f} and {east} at {b[0] / dbu:.3f}, {b[1] / dbu:.3f}")
    check("west band", "capture register files in three facing pairs", not missing and not apart, "; ".join(apart))

    spans = pair_boxes(captures)
    if len(spans) != 3:
        check("west band", "three capture pairs to measure", False, f"{len(spans)} complete pairs")
        return
    south = spans[0][0] - core.yMin()
    north = core.yMax() - spans[2][1]
    check("west band", "bottom pair flush with the south core edge", abs(south) <= tolerance, f"{south / dbu:.3f} um")
    check("west band", "top pair flush with the north core edge", abs(north) <= tolerance, f"{north / dbu:.3f} um")
    for name, lower, upper in (("lower", spans[0], spans[1]), ("upper", spans[1], spans[2])):
        width = (upper[0] - lower[1] - 2 * halo) / dbu
        check("west band", f"{name} gap leaves at least {clear / dbu:g} um of row after halos",
              width >= clear / dbu - 0.002, f"{width:.3f} um")


# PIN PITCH
def pin_boxes(block):
    boxes = {}
    for bterm in block.getBTerms():
        shapes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if shapes:
            boxes[plain(bterm.getName())] = shapes[0]
    return boxes


def check_pin_pitch(block, captures, settings):
    dbu = block.getDbUnitsPerMicron()
    boxes = pin_boxes(block)

    west = [name for name in base.STREAMS + base.SCAN if name in boxes]
    layer = [name for name in west if boxes[name].getTechLayer().getName() != "M4"]
    check("pins", "every west pin on M4", len(west) == len(base.STREAMS + base.SCAN) and not layer,
          ", ".join(f"{name} {boxes[name].getTechLayer().getName()}" for name in layer[:6]))

    spans = pair_boxes(captures)
    if len(spans) != 3:
        check("pins", "every west pin in a gap between capture pairs", False, "the capture pairs are not all found")
        return
    gaps = [(spans[0][1], spans[1][0]), (spans[1][1], spans[2][0])]
    groups = [[], []]
    outside = []
    for name in west:
        box = boxes[name]
        inside = [index for index, (low, high) in enumerate(gaps) if low <= box.yMin() and box.yMax() <= high]
        if inside:
            groups[inside[0]].append((box.yMin() + box.yMax()) // 2)
        else:
            outside.append(f"{name} at y {(box.yMin() + box.yMax()) / 2 / dbu:.3f}")
    check("pins", "every west pin in a gap between capture pairs", not outside, ", ".join(outside[:6]))

    pitch = round(base.number(settings, "PIN_PITCH_WEST") * dbu)
    uneven = [f"{(high - low) / dbu:.3f} um at y {low / dbu:.3f}" for group in groups
              for low, high in zip(sorted(group), sorted(group)[1:]) if abs(high - low - pitch) > 1]
    check("pins", f"neighbouring west pins {pitch / dbu:g} um apart in each gap", not uneven,
          f"{len(uneven)} off, {', '.join(uneven[:3])}" if uneven else "")

    north = [name for name in base.NORTH if name in boxes]
    layer = [name for name in north if boxes[name].getTechLayer().getName() != "M5"]
    check("pins", "every north pin on M5", len(north) == len(base.NORTH) and not layer,
          ", ".join(f"{name} {boxes[name].getTechLayer().getName()}" for name in layer[:6]))
    # The floorplan snaps each north pin to the M5 track grid on its own, so a neighbour is allowed 0.024 um off
    # the pitch instead of one dbu.
    pitch = base.number(settings, "PIN_PITCH_NORTH") * dbu
    places = sorted((boxes[name].xMin() + boxes[name].xMax()) // 2 for name in north)
    uneven = [f"{(high - low) / dbu:.3f} um at x {low / dbu:.3f}" for low, high in zip(places, places[1:])
              if abs(high - low - pitch) > 0.024 * dbu]
    check("pins", f"neighbouring north pins {pitch / dbu:g} um apart", not uneven,
          f"{len(uneven)} off, {', '.join(uneven[:3])}" if uneven else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, action="append")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--floorplan")
    parser.add_argument("--design", required=True)
    parser.add_argument("--only", help="sections to run, separated by commas")
    arguments = parser.parse_args()

    settings = base.read_config(arguments.config)
    goals = read_goals(arguments.limits)
    floorplan_path = arguments.floorplan or arguments.design
    floorplan = base.load(floorplan_path, settings)
    block = floorplan if arguments.design == floorplan_path else base.load(arguments.design, settings)
    captures = find_captures(block, settings)

    steps = {
        "outline": lambda: check_outline(block, floorplan, settings, goals),
        "srams": lambda: base.check_srams(block, base.find_srams(block, settings), settings),
        "west band": lambda: check_west_band(block, captures, settings),
        "rows": lambda: base.check_rows(block, settings),
        "supplies": lambda: base.check_supplies(block),
        "pins": lambda: (base.check_pins(block, settings), check_pin_pitch(block, captures, settings)),
        "layers": lambda: base.check_layers(block, settings),
        "scan": lambda: base.check_scan(block, settings),
        "spares": lambda: base.check_spares(block, settings),
        "cells": lambda: base.check_cells(block),
    }
    chosen = arguments.only.split(",") if arguments.only else [name for name in steps if name != "cells"]
    unknown = [name for name in chosen if name not in steps]
    if unknown:
        raise SystemExit(f"unknown sections: {', '.join(unknown)}")
    for name in chosen:
        steps[name]()

    results = base.results
    for section, item, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {section}: {item}" + (f" ({detail})" if detail else ""))
    failed = sum(1 for result in results if not result[2])
    reported = {"srams": {"srams", "channels"}, "rows": {"rows", "keep-outs"}}
    sections = set().union(*(reported.get(name, {name}) for name in chosen))
    absent = sections - {result[0] for result in results}
    if absent:
        print(f"FAIL checks: sections not run: {', '.join(sorted(absent))}")
        failed += 1
    print(f"CHECK FLOORPLAN {'PASS' if failed == 0 else 'FAIL'} ({len(results)} items, {failed} failed)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
