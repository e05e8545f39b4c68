# Layout picture

import argparse
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Render a placed or routed DEF to a PNG picture")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, repeatable")
    parser.add_argument("--size", type=int, default=800)
    arguments = parser.parse_args()

    # Read the kit's technology and cell views first
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(kit, "asap7_tech_1x_201209.lef")] + sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_220121a.lef"))) + arguments.lef
    lefdef.macro_resolution_mode = 1
    lefdef.produce_pin_names = False

    # Render the whole layout on white
    print(f"layout_picture: reading {arguments.def_file}", flush=True)
    view = lay.LayoutView()
    view.load_layout(arguments.def_file, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(arguments.png_file, arguments.size, arguments.size)
    if not os.path.getsize(arguments.png_file):
        sys.exit(f"layout_picture: {arguments.png_file} is empty")
    print(f"layout_picture: wrote {arguments.png_file}", flush=True)


main()
