# ==========================================================================
# desc_store_trial.py   GDS window around the turned store for DRC
# ==========================================================================

# Run as: klayout -b -r runs/desc_store_trial.py -rd def=ROUTE.def -rd gds=WINDOW.gds
#         -rd window="x0 y0 x1 y1"

import pya

platform = "/opt/orfs/flow/platforms/asap7"

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/fakeram_256x128.lef",
]
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_path := globals()["def"], options)
top = layout.top_cell()

# Cell views from the kit's GDS in place of their LEF abstracts
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(f"{platform}/gds/asap7sc7p5t_28_R_220121a.gds", merge)

x0, y0, x1, y1 = (float(value) for value in window.split())
clipped = layout.clip(top.cell_index(), pya.DBox(x0, y0, x1, y1))
layout.cell(clipped).name = "WINDOW"
save = pya.SaveLayoutOptions()
save.add_cell(clipped)
layout.write(gds, save)
print(f"wrote {gds} from {def_path}, window {window}")
