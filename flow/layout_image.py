# ==========================================================================
# layout_image.py   Picture of the routed layout
# ==========================================================================

# Run as: klayout -b -r flow/layout_image.py -rd def=FINAL.def -rd png=OUT.png
#         [-rd trunk=TRUNK_NETS.txt]

# The final DEF is read with the platform's LEFs. The routing layers M2 to
# M7 are shown in solid colours, the SRAMs as grey blocks, and the eng_clk
# trunk nets, when their list is given, in red over everything.

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from klayout_design import load, macro_names, platform  # noqa: E402

view, layout, top = load(globals()["def"], net_names=True)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
dbu = layout.dbu
die = top.bbox()

# ==========================================================================
# Macros and trunk
# ==========================================================================

macro_layer = layout.layer(1001, 0)
trunk_layer = layout.layer(1002, 0)
for inst in top.each_inst():
    if inst.cell.name in macro_names:
        top.shapes(macro_layer).insert(inst.bbox())

trunk_count = 0
trunk_file = globals().get("trunk")
if trunk_file:
    with open(trunk_file) as handle:
        trunk_nets = {line.strip() for line in handle if line.strip()}
    routing = [index for index in layout.layer_indexes()
               if (layout.get_info(index).layer, layout.get_info(index).datatype) in ((60, 0), (70, 0))]
    for index in routing:
        for shape in top.shapes(index).each():
            if shape.property(1) in trunk_nets:
                top.shapes(trunk_layer).insert(shape.bbox())
                trunk_count += 1
    if not trunk_count:
        raise SystemExit(f"no wire of the trunk nets in {trunk_file} was found")

# ==========================================================================
# Picture
# ==========================================================================

# The platform's layers are hidden, since cells, fill and the M8 and M9
# straps would hide the wiring, and M2 to M7 are drawn again below.
def hidden(node):
    copy = node.dup()
    copy.visible = False
    return copy


iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    view.set_layer_properties(iterator, hidden(node))
    iterator.next()


def show(layer, fill, frame, dither):
    info = layout.get_info(layer)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 2
    view.insert_layer(view.end_layers(), node)


# Routing layers by their GDS numbers, lower layers first, in solid
# colours of their own
for number, colour in ((20, 0x9db7e0), (30, 0xa8d5a2), (40, 0xf2c48d), (50, 0xc9a8e0), (60, 0x6fc2c0), (70, 0xe8a0b8)):
    show(layout.layer(number, 0), colour, colour, 0)
show(macro_layer, 0xb0b0b0, 0x404040, 0)
show(trunk_layer, 0xe02020, 0xe02020, 0)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(die.left * dbu - 2, die.bottom * dbu - 2, die.right * dbu + 2, die.top * dbu + 2))
view.save_image(png, 1600, 340)
print(f"wrote {png}, {trunk_count} trunk shapes")
