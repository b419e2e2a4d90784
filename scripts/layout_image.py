# Usage: klayout -zz -r scripts/layout_image.py -rd def_file=FILE -rd png=FILE [-rd width=PIXELS]
import glob
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name) for name in ("fakeram_256x64.lef", "fakeram7_256x32.lef")]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()

# Cell and macro outlines only: the rails and straps would cover everything
for layer in view.each_layer():
    layer.visible = "OUTLINE" in layer.source
    layer.fill_color = 0x3060c0
    layer.frame_color = 0x203060

pixels = int(globals().get("width", 1200))
box = view.active_cellview().layout().top_cell().dbbox()
view.zoom_box(box)
view.save_image(png, pixels, int(pixels * box.height() / box.width()))
