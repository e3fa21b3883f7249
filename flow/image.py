# ==========================================================================
# image.py   PNG of a placed layout from its DEF
# ==========================================================================

# Run as: klayout -b -r flow/image.py -rd def=PLACE.def -rd png=OUT.png

import pya

platform = "/opt/orfs/flow/platforms/asap7"

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    *(f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")),
    *(f"{platform}/lef/{name}.lef" for name in ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64")),
]
options.lefdef_config.produce_obstructions = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(globals()["def"], options, technology.name)
# Cell and macro outlines only, which the DEF reader puts on one layer;
# the strap layers would hide the placement.
view.clear_layers()
outline = pya.LayerPropertiesNode()
outline.source = "235/0@1"
outline.fill_color = 0x3060c0
outline.frame_color = 0x2050a0
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(png, 2400, 500)
print(f"wrote {png}")
