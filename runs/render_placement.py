# Renders the placement pictures runs/slice_placed.png and runs/top_placed.png.
# Run as: klayout -zz -r runs/render_placement.py -rd defs=SLICE.def,TOP.def
# where each DEF is written by OpenROAD's write_def from the level's 3_place.odb.
import os
import pya

# KLayout resolves LEF paths from the DEF's folder, so they are made absolute
root = os.getcwd()
kit = os.path.join(root, "build/platform/asap7/lef/")
lefs = [kit + name for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram7_256x32.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef")]


def render(def_file, lef_files, png, width, height):
    options = pya.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    view = pya.LayoutView()
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(png, width, height)


slice_def, top_def = defs.split(",")
render(slice_def, lefs, "runs/slice_placed.png", 640, 530)
render(top_def, lefs + [os.path.join(root, "build/dct_top/abstract/dct_slice.lef")], "runs/top_placed.png", 800, 400)
