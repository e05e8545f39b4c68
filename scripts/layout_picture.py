# Layout picture

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

LABEL_NAMES = [
    (re.compile(r"g_column\[(\d+)\]\.u_(north|south)$"), lambda match: f"TILE {match[1]}{match[2][0].upper()}"),
    (re.compile(r"g_weight_memory\[(\d+)\]\."), lambda match: f"WEIGHT {match[1]}"),
    (re.compile(r"g_activation_memory\[(\d+)\]\."), lambda match: f"ACT {match[1]}"),
]


def read_macro_sizes(lef_files):
    sizes = {}
    for lef_file in lef_files:
        if not os.path.isfile(lef_file):
            sys.exit(f"layout_picture: cannot read {lef_file}")
        macro = None
        with open(lef_file) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def find_macros(def_file, sizes):
    # Collect the COMPONENTS section
    units = 1000.0
    section = []
    with open(def_file) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section.append(line)
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                section.append(line)

    # Place each tile and SRAM from its LEF size
    macros = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(svu_tile|fakeram\S*)\s([^;]*);", re.M)
    placement = re.compile(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for match in component.finditer("".join(section)):
        name = match[1].replace("\\", "")
        master = match[2]
        placed = placement.search(match[3])
        if not placed:
            continue
        if master not in sizes:
            sys.exit(f"layout_picture: no SIZE for {master} in the --lef files")
        width, height = sizes[master]
        if placed[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = int(placed[1]) / units
        bottom = int(placed[2]) / units
        macros.append((name, db.DBox(left, bottom, left + width, bottom + height)))
    return macros


def label_text(name):
    for pattern, label in LABEL_NAMES:
        match = pattern.match(name)
        if match:
            return label(match)
    return name


def draw_labels(view, macros, size):
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    box_layer = layout.layer(db.LayerInfo(1000, 0, "LABEL_BOX"))
    text_layer = layout.layer(db.LayerInfo(1001, 0, "LABEL_TEXT"))
    font = db.TextGenerator.default_generator()

    # Fit each label inside its outline, upright on narrow macros
    for name, outline in macros:
        label = label_text(name)
        length = max(outline.width(), outline.height())
        thickness = min(outline.width(), outline.height())
        magnification = min(size, 0.95 * length / (0.6 * len(label) + 0.5), 0.95 * thickness / 1.3)
        text = font.text(label, layout.dbu, magnification)
        if outline.height() > outline.width():
            text.transform(db.Trans(db.Trans.R90))
        centre = outline.center().to_itype(layout.dbu)
        text.move(centre.x - text.bbox().center().x, centre.y - text.bbox().center().y)
        top.shapes(text_layer).insert(text)
        top.shapes(box_layer).insert(text.bbox().enlarged(round(0.3 * magnification / layout.dbu)))
        print(f"layout_picture: {name} labelled {label}", flush=True)

    # Draw black text on white boxes
    # Style the layers after add_missing_layers, because entries made with insert_layer were drawn as bare dashed frames.
    view.add_missing_layers()
    colours = {layout.get_info(box_layer).layer: 0xffffff, layout.get_info(text_layer).layer: 0x000000}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        if properties.source_layer in colours:
            properties.fill_color = colours[properties.source_layer]
            properties.frame_color = 0x000000
            properties.dither_pattern = 0
            properties.width = 1
        iterator.next()


def main():
    parser = argparse.ArgumentParser(description="Render a placed or routed DEF to a PNG picture")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, repeatable")
    parser.add_argument("--size", type=int, default=800)
    parser.add_argument("--label-macros", action="store_true", help="name every tile and SRAM instance")
    arguments = parser.parse_args()

    # Find the macros before the slow load
    # Take the outlines from the LEF files as given, because KLayout looks for a relative LEF path in the DEF's folder and draws an empty dummy macro when it is not there.
    if arguments.label_macros:
        macros = find_macros(arguments.def_file, read_macro_sizes(arguments.lef))
        if not macros:
            sys.exit(f"layout_picture: no svu_tile or fakeram instance in {arguments.def_file}, nothing to label")
        print(f"layout_picture: {len(macros)} macros to label", flush=True)

    # Read the kit's technology and cell views first
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    # Give the macro LEFs whole paths: KLayout reads a relative one from the
    # DEF's folder and draws an empty macro when it is not there.
    lefdef.lef_files = [os.path.join(kit, "asap7_tech_1x_201209.lef")] + sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_220121a.lef"))) + [os.path.abspath(lef) for lef in arguments.lef]
    lefdef.macro_resolution_mode = 1
    lefdef.produce_pin_names = False

    # Render the whole layout on white
    print(f"layout_picture: reading {arguments.def_file}", flush=True)
    view = lay.LayoutView()
    view.load_layout(arguments.def_file, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    if arguments.label_macros:
        die = view.cellview(0).layout().top_cell().dbbox()
        draw_labels(view, macros, max(die.width(), die.height()) / 36)
    view.zoom_fit()
    view.save_image(arguments.png_file, arguments.size, arguments.size)
    if not os.path.getsize(arguments.png_file):
        sys.exit(f"layout_picture: {arguments.png_file} is empty")
    print(f"layout_picture: wrote {arguments.png_file}", flush=True)


main()
