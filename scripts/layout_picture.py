# ============================================================================
# layout_picture.py
# PNG of a placed or routed DEF, drawn by KLayout
# ============================================================================
# klayout -zz -r scripts/layout_picture.py -rd def_file=X.def -rd png_file=Y.png [-rd lef_files="A.lef B.lef"]
import glob
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Technology, cells and SRAMs
lef_list = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_list += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_list += [os.path.join(platform, "lef", "fakeram_256x128.lef"),
             os.path.join(platform, "lef", "fakeregfile_128x64.lef")]
lef_list += globals().get("lef_files", "").split()

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_list
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

# Drawing
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 900, 900)
print("layout_picture: wrote", png_file)
