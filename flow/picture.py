#!/usr/bin/env python3
"""Picture of a placed or routed cmsrx, from its DEF."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

MACROS = ("fakeram_256x64", "fakeram7_128x64")

# Layer, fill colour and frame colour of each kind of object
KINDS = [
    ("core", 0xffffff, 0x808080),
    ("cell", 0x9bb7d4, 0x9bb7d4),
    ("flop", 0x2e7d32, 0x2e7d32),
    ("tap", 0xbdbdbd, 0xbdbdbd),
    ("macro", 0xf4b183, 0x8b4513),
    ("fence", 0xffffff, 0xd50000),
    ("pin", 0xd50000, 0xd50000),
]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


# Signal layer and colour of each routing layer
ROUTING = [
    ("M2", 0x4f81bd),
    ("M3", 0x9bbb59),
    ("M4", 0xf79646),
    ("M5", 0x8064a2),
    ("M6", 0x4bacc6),
    ("M7", 0xc0504d),
]


def render(layout, kinds, die, args):
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (name, fill, frame, dither) in enumerate(kinds):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % (index + 1)
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = int(args.size * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.size, height)
    print("picture: wrote %s (%d x %d)" % (args.out, args.size, height))


def draw_routing(args, text):
    # Read the routed DEF with its LEFs, keeping supply wires apart
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.special_routing_datatype = config.routing_datatype + 100
    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()
    print("picture: read %s" % args.def_file)

    # Copy the signal wires and the macro outlines onto numbered layers
    layout = db.Layout()
    layout.dbu = source.dbu
    cell = layout.create_cell("cmsrx")
    names = {}
    for index, info in zip(source.layer_indexes(), source.layer_infos()):
        if info.datatype == config.routing_datatype:
            for name in info.name.split(";"):
                names[name] = index
    kinds = [("die", 0xffffff, 0x808080, 1), ("macro", 0xf4b183, 0x8b4513, 0)]
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    scale = source.dbu * int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [round(v / scale) for v in die]
    cell.shapes(layout.layer(1, 0)).insert(db.Box(*die))
    macros = layout.layer(2, 0)
    sizes = lef_sizes(args.lef)
    for inst in top.each_inst():
        if inst.cell.name in MACROS:
            width, height = sizes[inst.cell.name]
            outline = db.Box(0, 0, round(width / source.dbu), round(height / source.dbu))
            cell.shapes(macros).insert(outline.transformed(inst.trans))
    for index, (name, colour) in enumerate(ROUTING):
        if name not in names:
            raise SystemExit("picture: no %s wires in %s" % (name, args.def_file))
        wires = db.Region(top.begin_shapes_rec(names[name]))
        cell.shapes(layout.layer(index + 3, 0)).insert(wires)
        kinds.append((name, colour, colour, 0))
        print("picture: %s, %d shapes" % (name, wires.count()))
    render(layout, kinds, die, args)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=800)
    parser.add_argument("--routing", action="store_true", help="draw the signal wires of a routed DEF")
    args = parser.parse_args()
    if args.routing:
        with open(args.def_file) as handle:
            text = handle.read(100000)
        draw_routing(args, text)
        return
    sizes = lef_sizes(args.lef)
    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Draw the objects as boxes
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("cmsrx")
    layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(KINDS)}
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    top.shapes(layers["core"]).insert(db.Box(*die))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    count = 0
    for entry in components.split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not match or match.group(2) not in sizes:
            continue
        master = match.group(2)
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)), int(match.group(4))
        if master in MACROS:
            kind = "macro"
        elif master.startswith("TAPCELL"):
            kind = "tap"
        elif master.startswith(("SDF", "DFF")):
            kind = "flop"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(db.Box(x, y, x + round(width * units), y + round(height * units)))
        count += 1
    for region in re.finditer(r"^- \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M):
        top.shapes(layers["fence"]).insert(db.Box(*[int(v) for v in region.groups()]))
    for pin in re.finditer(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ PLACED \( (-?\d+) (-?\d+) \)", text, re.S):
        x0, y0, x1, y1, x, y = [int(v) for v in pin.groups()]
        grow = units // 2
        top.shapes(layers["pin"]).insert(db.Box(x + x0 - grow, y + y0 - grow, x + x1 + grow, y + y1 + grow))
    print("picture: %d instances drawn" % count)

    # Render with one colour for each kind
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for name, fill, frame in KINDS:
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % (layout.get_info(layers[name]).layer)
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0 if name != "fence" else 1
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = int(args.size * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.size, height)
    print("picture: wrote %s (%d x %d)" % (args.out, args.size, height))


if __name__ == "__main__":
    main()
