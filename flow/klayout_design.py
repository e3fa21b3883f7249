# ==========================================================================
# klayout_design.py   A DEF of edgero_pme read into KLayout for a picture
# ==========================================================================

# Shared by flow/image.py and flow/layout_image.py, which run under
# klayout -b -r and import it from their own folder.

import pya

platform = "/opt/orfs/flow/platforms/asap7"
macro_names = ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64")


def load(def_path, net_names=False):
    """Reads a DEF with the platform's technology and LEFs into a view.

    Returns the view, its layout and its top cell. With net_names, every
    wire carries its net's name as property 1.
    """
    technology = pya.Technology()
    technology.load(f"{platform}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [
        f"{platform}/lef/asap7_tech_1x_201209.lef",
        *(f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")),
        *(f"{platform}/lef/{name}.lef" for name in macro_names),
    ]
    options.lefdef_config.macro_resolution_mode = 1
    if net_names:
        options.lefdef_config.produce_net_names = True
        options.lefdef_config.net_property_name = 1
    view = pya.LayoutView()
    view.load_layout(def_path, options, technology.name)
    return view, view.active_cellview().layout(), view.active_cellview().cell
