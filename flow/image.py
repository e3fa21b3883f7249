# ==========================================================================
# image.py   Placement picture with macros, regions and cell density
# ==========================================================================

# Run as: klayout -b -r flow/image.py -rd def=PLACE.def -rd report=FLOORPLAN.rpt -rd png=OUT.png

import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from klayout_design import load, macro_names  # noqa: E402

# ==========================================================================
# Layout
# ==========================================================================

view, layout, _ = load(globals()["def"])
top = view.active_cellview().cell
dbu = layout.dbu
die = top.bbox()

# ==========================================================================
# Cell density
# ==========================================================================

# Standard cell area over each bin of twenty rows square, by cell centre.
# Taps stand in columns and would stripe the picture, so they are left out.
step = round(5.4 / dbu)
columns = die.width() // step + 1
rows = die.height() // step + 1
covered = [[0.0] * rows for _ in range(columns)]
macros = []
for inst in top.each_inst():
    box = inst.bbox()
    name = inst.cell.name
    if name in macro_names:
        macros.append((name, box))
        continue
    if name.startswith("TAPCELL"):
        continue
    centre = box.center()
    column = (centre.x - die.left) // step
    row = (centre.y - die.bottom) // step
    covered[column][row] += box.area()

shades = (0xdce6f5, 0xa9c1e8, 0x6f94d6, 0x3a66bb, 0x173d8a)
limits = (0.25, 0.4, 0.55, 0.7)
density_layers = [layout.layer(1000, index) for index in range(len(shades))]
for column in range(columns):
    for row in range(rows):
        x = die.left + column * step
        y = die.bottom + row * step
        bin_box = pya.Box(x, y, x + step, y + step) & die
        if bin_box.empty():
            continue
        share = covered[column][row] / bin_box.area()
        if share < 0.1:
            continue
        level = sum(share > limit for limit in limits)
        top.shapes(density_layers[level]).insert(bin_box)

# ==========================================================================
# Macros, regions and labels
# ==========================================================================

macro_layer = layout.layer(1001, 0)
region_layer = layout.layer(1002, 0)
text_layer = layout.layer(1003, 0)
frame_layer = layout.layer(1004, 0)
text_height = round(3.0 / dbu)

top.shapes(frame_layer).insert(pya.Path([pya.Point(die.left, die.bottom), pya.Point(die.right, die.bottom),
                                         pya.Point(die.right, die.top), pya.Point(die.left, die.top),
                                         pya.Point(die.left, die.bottom)], round(0.4 / dbu)))


def label(words, x, y):
    text = pya.Text(words, pya.Trans(x, y))
    text.halign = pya.HAlign.HAlignCenter
    text.valign = pya.VAlign.VAlignCenter
    text.size = text_height
    top.shapes(text_layer).insert(text)


banks = sorted(box.left for name, box in macros if name == "fakeram7_64x256")
scores = [box for name, box in macros if name == "fakeregfile_128x64"]
for name, box in macros:
    top.shapes(macro_layer).insert(box)
    if name == "fakeram7_64x256":
        label(f"bank {banks.index(box.left)}", box.center().x, box.center().y)
    elif name == "fakeram_256x128":
        label("descriptor", box.center().x, box.center().y + round(2.5 / dbu))
        label("store", box.center().x, box.center().y - round(2.5 / dbu))
if scores:
    label("scoreboard", (min(box.left for box in scores) + max(box.right for box in scores)) // 2,
          min(box.bottom for box in scores) - round(4.0 / dbu))

# Region extents from the floorplan report, in um from the core's corner
with open(report) as handle:
    lines = handle.read().splitlines()
core_margin = next(float(line.split()[-2]) for line in lines if line.strip().startswith("core margin"))
for line in lines:
    match = re.match(r"\s+(west|window|staging)\s+([\d.]+)\s+([\d.]+)\s", line)
    if not match:
        continue
    region, x0, x1 = match.group(1), float(match.group(2)), float(match.group(3))
    left = round((x0 + core_margin) / dbu)
    right = round((x1 + core_margin) / dbu)
    top.shapes(region_layer).insert(pya.Path([pya.Point(right, die.bottom), pya.Point(right, die.top)], round(0.6 / dbu)))
    label(f"{region} {x0:.0f} to {x1:.0f} um", (left + right) // 2, die.top + round(5.0 / dbu))

# Density legend under the strip
legend_y = die.bottom - round(7.0 / dbu)
names = ("10 to 25%", "25 to 40%", "40 to 55%", "55 to 70%", "over 70%")
for index, words in enumerate(names):
    x = die.left + round((20 + 60 * index) / dbu)
    top.shapes(density_layers[index]).insert(pya.Box(x, legend_y - round(2 / dbu), x + round(6 / dbu), legend_y + round(2 / dbu)))
    label(words, x + round(22 / dbu), legend_y)
label("cell area over each 5.4 um bin", die.left + round(360 / dbu), legend_y)

# ==========================================================================
# Picture
# ==========================================================================

# Only the layers drawn here are shown, because the strap and cell layers
# would hide the plan.
view.clear_layers()


def show(layer, fill, frame, dither, width=1):
    info = layout.get_info(layer)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


for layer, shade in zip(density_layers, shades):
    show(layer, shade, shade, 0)
show(macro_layer, 0x9a9a9a, 0x404040, 0, 2)
show(frame_layer, 0x000000, 0x000000, 0)
show(region_layer, 0xc03020, 0xc03020, 0)
show(text_layer, 0x000000, 0x000000, 0)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "3")
view.set_config("text-font", "0")
view.max_hier()
view.zoom_box(pya.DBox(die.left * dbu - 4, die.bottom * dbu - 14, die.right * dbu + 4, die.top * dbu + 12))
view.save_image(png, 1200, 310)
print(f"wrote {png}")
