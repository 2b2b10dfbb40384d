import math
import os
import sys

import pya

# KLayout ends with status 0 on SystemExit with a message, so a failure prints and exits with 1.
def fail(message):
    print(f"congestion_map: FAIL {message}", file=sys.stderr)
    sys.exit(1)


bands = [("under 50%", 0.0, 0xd8dee6), ("50-70%", 50.0, 0x9fd09a), ("70-85%", 70.0, 0xf0d050),
         ("85-100%", 85.0, 0xf08c30), ("over 100%", 100.0, 0xc81e1e)]


def band_of(value):
    return max((number for number, (_, lower, _) in enumerate(bands) if value > lower), default=0)


# INPUTS
csv_path = os.environ.get("CONGESTION_CSV", "")
boxes_path = os.environ.get("PICTURE_BOXES", "")
picture = os.environ.get("CONGESTION_PICTURE", "")
for name, path in (("CONGESTION_CSV", csv_path), ("PICTURE_BOXES", boxes_path)):
    if not os.path.isfile(path):
        fail(f"{name} names no file ({path!r})")
if not picture:
    fail("CONGESTION_PICTURE is not set")

die = None
srams = []
for number, line in enumerate(open(boxes_path), 1):
    fields = line.split()
    if fields and fields[0] in ("die", "sram", "cell", "pin") and len(fields) >= 5:
        if fields[0] == "die":
            die = pya.Box(*map(int, fields[1:5]))
            dbu_per_um = int(fields[5])
        elif fields[0] == "sram":
            srams.append(pya.Box(*map(int, fields[1:5])))
    else:
        fail(f"{boxes_path} line {number} unparsed: {line.strip()}")
if die is None:
    fail(f"{boxes_path} has no die line")

cells = []
with open(csv_path) as stream:
    header = stream.readline().strip()
    if not header.startswith("x0,y0,x1,y1,value"):
        fail(f"{csv_path} line 1 is not a heat map header: {header}")
    for number, line in enumerate(stream, 2):
        try:
            x0, y0, x1, y1, value = map(float, line.split(","))
        except ValueError:
            fail(f"{csv_path} line {number} unparsed: {line.strip()}")
        if not math.isfinite(value):
            fail(f"{csv_path} line {number} has no finite value: {line.strip()}")
        cells.append((value, x0, y0, x1, y1))
if not cells:
    fail(f"{csv_path} holds no heat map cells")

# DRAWING
layout = pya.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("congestion")
layers = [layout.layer(number, 0) for number in range(1, len(bands) + 1)]
sram_layer = layout.layer(10, 0)
die_layer = layout.layer(11, 0)
legend_layer = layout.layer(12, 0)

# Cells that touch an SRAM are left out of the summary, because the macro's blockage takes most of the router's
# capacity there, and RUDY counts that as demand.
regions = [pya.Region() for _ in bands]
free_cells = []
for value, x0, y0, x1, y1 in cells:
    box = pya.Box(*[round(coordinate * dbu_per_um) for coordinate in (x0, y0, x1, y1)])
    regions[band_of(value)].insert(box)
    if not any(sram.overlaps(box) for sram in srams):
        free_cells.append((value, x0, y0, x1, y1))
for layer, region in zip(layers, regions):
    canvas.shapes(layer).insert(region.merged())

for box in srams:
    canvas.shapes(sram_layer).insert(box)
outline = [die.p1, pya.Point(die.left, die.top), die.p2, pya.Point(die.right, die.bottom), die.p1]
canvas.shapes(die_layer).insert(pya.Path(outline, 300))

# LEGEND
# One swatch a band under the die, labelled.
step = die.width() // len(bands)
swatch = die.height() // 30
for number, (label, _, _) in enumerate(bands):
    left = die.left + number * step
    swatch_box = pya.Box(left, die.bottom - 3 * swatch, left + 2 * swatch, die.bottom - 2 * swatch)
    canvas.shapes(layers[number]).insert(swatch_box)
    canvas.shapes(legend_layer).insert(pya.Text(label, left + swatch * 3, die.bottom - 3 * swatch))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
styles = [(f"{number + 1}/0@0", color, 0) for number, (_, _, color) in enumerate(bands)]
styles += [("10/0@0", 0x2f4f7f, 0), ("11/0@0", 0x404040, 0), ("12/0@0", 0x202020, 0)]
for source, color, dither in styles:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "false")
view.zoom_fit()
width = 800
height = round(width * die.height() / die.width()) + 40
if os.path.exists(picture):
    os.remove(picture)
view.save_image(picture, width, height)
if not os.path.isfile(picture):
    fail(f"no picture written to {picture}")

# SUMMARY
# The worst cells are listed at least 10 um apart, so that one hot spot does not fill the list.
on_srams = len(cells) - len(free_cells)
print(f"congestion_map: {len(cells)} cells in {os.path.basename(csv_path)}, {on_srams} of them on SRAMs")
print(f"congestion_map: {os.path.getsize(picture) // 1024} kB picture {picture}")
if not free_cells:
    fail("every heat map cell lies on an SRAM")
counts = [0] * len(bands)
for value, *_ in free_cells:
    counts[band_of(value)] += 1
for (label, _, _), count in zip(bands, counts):
    print(f"  {label:<10} {count:7d} cells {100.0 * count / len(free_cells):6.2f}% of those off SRAMs")
worst = []
for value, x0, y0, x1, y1 in sorted(free_cells, reverse=True):
    x = (x0 + x1) / 2
    y = (y0 + y1) / 2
    if all(abs(x - other_x) >= 10.0 or abs(y - other_y) >= 10.0 for _, other_x, other_y in worst):
        worst.append((value, x, y))
    if len(worst) == 5:
        break
for value, x, y in worst:
    print(f"  worst {value:6.1f}% at x {x:7.2f} um, y {y:7.2f} um")
