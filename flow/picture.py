#!/usr/bin/env python3
"""Picture of a placed cmsrx, from its DEF."""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=800)
    args = parser.parse_args()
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
