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


def render(layout, kinds, die, out, width):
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
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(out, width, height)
    print("picture: wrote %s (%d x %d)" % (out, width, height))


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
    render(layout, kinds, die, args.out, args.size)


# Design units in the order of the data flow, each with the name prefixes of
# its instances, flow-inserted buffers and ports
UNITS = [
    ("Lane I capture", 0x1f5fbf, ("u_lane_i.", "lane_i_")),
    ("Lane Q capture", 0x3fc0e0, ("u_lane_q.", "lane_q_")),
    ("Lane pairing", 0x1a237e, ("u_lane_pair.",)),
    ("NCO, derotator", 0x2e9e2e, ("u_sync_frontend.u_accumulator.", "u_sync_frontend.u_derotator.")),
    ("Golay correlator", 0xa5d86e, ("u_sync_frontend.u_correlator.",)),
    ("Sync, freq. loop", 0x00897b, ("u_sync_frontend.",)),
    ("Channel estimator", 0x8e44ad, ("u_chest.",)),
    ("Chip buffer", 0xff8c00, ("u_cbuf.",)),
    ("RAKE", 0xf06bb0, ("u_rake.",)),
    ("RS decoder", 0x8b5a2b, ("u_rsdec.",)),
    ("Frame control", 0xffd23f, ("u_control.",)),
    ("Output ports", 0xe03030, ("u_chip_port.", "u_est_port.", "u_hdr_port.", "dm_")),
    ("AHB, registers", 0xc9a0dc, ("u_ahb.", "u_regs.", "u_config_sync.", "u_status_sync.", "ahb_")),
]

# Neutral groups
CLOCKS = ("Clocks, resets", 0x5a5a5a)
TEST = ("Test", 0xa8a8a8)
UNASSIGNED = ("Unassigned", 0xffffff)
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|clkinv|cts)|(^|_)clock_\w*buffer$|^core_clk_trunk|"
                         r"^u_\w+_(clock_mux|reset)\.|^(core_clk|lclk_[iq]|hclk|rst_n|hresetn)(_input_buffer)?$")
TEST_NAMES = re.compile(r"^(scan_|test_mode)|_scan_delay_")

# Pins whose nets say nothing about the unit of a cell
# Nets with more data pins than MAX_VOTERS, such as resets and enables, are
# left out of the vote until the end, because they span several units.
QUIET_PINS = ("CLK", "GCLK", "SE", "SI")
MAX_VOTERS = 48


def name_group(name):
    name = name.replace("\\", "")
    if CLOCK_NAMES.search(name):
        return len(UNITS)
    if TEST_NAMES.search(name):
        return len(UNITS) + 1
    for index, (_, _, prefixes) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return None


def read_nets(section, cells):
    # Collect the data pins and ports of each signal net
    nets = []
    clock_nets = set()
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        connections = re.split(r"\s[+;]", entry, maxsplit=1)[0]
        members = []
        ports = []
        clock = bool(use) and use.group(1) == "CLOCK"
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if inst == "PIN":
                ports.append(pin)
            elif inst in cells:
                if pin == "CLK":
                    clock = True
                if pin not in QUIET_PINS:
                    members.append(cells[inst])
        if clock:
            clock_nets.add(len(nets))
        nets.append((members, ports))
    return nets, clock_nets


def assign_units(names, nets, clock_nets):
    # Stop on an instance that no unit claims
    groups = [name_group(name) for name in names]
    strays = [name for name, group in zip(names, groups) if group is None and name.startswith("u_")]
    if strays:
        raise SystemExit("picture: %d instances in no unit, such as %s" % (len(strays), strays[0]))

    # Link each cell to its nets
    links = [[] for _ in names]
    wide_links = [[] for _ in names]
    for index, (members, _) in enumerate(nets):
        for member in members:
            wide_links[member].append(index)
            if len(members) <= MAX_VOTERS:
                links[member].append(index)
    port_groups = [[name_group(port) for port in ports] for _, ports in nets]

    # Put the unnamed cells on clock nets, such as the clock muxes, with the clocks
    for cell, group in enumerate(groups):
        if group is None and any(net in clock_nets for net in wide_links[cell]):
            groups[cell] = len(UNITS)
    fixed = [group is not None for group in groups]

    # Count a vote from every neighbour on each net. The clock and test groups
    # count only where no unit does, which takes in the gates around the
    # clock muxes and reset synchronizers.
    def vote(cell, links):
        tally = {}
        for net in links[cell]:
            for group in [groups[member] for member in nets[net][0] if member != cell] + port_groups[net]:
                if group is not None:
                    tally[group] = tally.get(group, 0) + 1
        candidates = [group for group in tally if group < len(UNITS)] or list(tally)
        return max(sorted(candidates), key=tally.get) if candidates else None

    # Spread the units outwards from the named cells, one wave at a time
    def spread(links):
        frontier = set(range(len(names)))
        waves = 0
        while frontier:
            chosen = {cell: vote(cell, links) for cell in frontier if groups[cell] is None}
            chosen = {cell: group for cell, group in chosen.items() if group is not None}
            frontier = set()
            for cell, group in chosen.items():
                groups[cell] = group
                for net in links[cell]:
                    frontier.update(nets[net][0])
            waves += bool(chosen)
        return waves

    waves = spread(links)

    # Vote again over the cells placed by vote until they settle
    for sweep in range(10):
        changed = 0
        for cell in range(len(names)):
            if not fixed[cell]:
                group = vote(cell, links)
                if group is not None and group != groups[cell]:
                    groups[cell] = group
                    changed += 1
        if not changed:
            break

    # Let the buffers of high-fanout nets, which have no other neighbours,
    # follow their loads
    waves += spread(wide_links)

    # Report the assignment
    by_name = sum(name_group(name) is not None for name in names)
    by_clock = sum(fixed) - by_name
    unassigned = groups.count(None)
    print("picture: %d cells by name, %d on clock nets, %d by connectivity (%d waves, %d sweeps), %d unassigned"
          % (by_name, by_clock, len(names) - sum(fixed) - unassigned, waves, sweep + 1, unassigned))
    return [len(UNITS) + 2 if group is None else group for group in groups]


def draw_units(args, text, sizes):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    # Read the placed cells
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        section = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not section:
            raise SystemExit("picture: no %s in %s" % (name, args.def_file))
        sections[name] = section.group(1)
    names = []
    boxes = []
    taps = []
    macros = []
    for entry in sections["COMPONENTS"].split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not match or match.group(2) not in sizes or match.group(2).startswith(("FILLER", "DECAP")):
            continue
        name, master = match.group(1), match.group(2)
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)), int(match.group(4))
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if master in MACROS:
            macros.append(box)
        elif master.startswith("TAPCELL"):
            taps.append(box)
        else:
            names.append(name)
            boxes.append(box)
    print("picture: %d cells, %d macros, %d tap cells" % (len(names), len(macros), len(taps)))
    if not names:
        raise SystemExit("picture: no placed cells in %s" % args.def_file)

    # Assign every cell to a unit
    nets, clock_nets = read_nets(sections["NETS"], {name: index for index, name in enumerate(names)})
    groups = assign_units(names, nets, clock_nets)
    legend = UNITS + [CLOCKS, TEST, UNASSIGNED]
    for index, entry in enumerate(legend):
        print("picture: %-18s %6d cells" % (entry[0], groups.count(index)))

    # Draw the outline, the cells of each group, the macros, fences and pins
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("cmsrx")
    kinds = [(entry[0], entry[1], entry[1] if entry != UNASSIGNED else 0x000000, 0) for entry in legend]
    kinds += [("SRAM macros", 0xf2e8d5, 0x6b4423, 0), ("Lane fences", 0xffffff, 0xd50000, 1),
              ("Pins", 0x000000, 0x000000, 0), ("core", 0xffffff, 0x808080, 1), ("taps", 0xdcdcdc, 0xdcdcdc, 0),
              ("text", 0x000000, 0x000000, 0)]
    layers = {kind[0]: layout.layer(index + 1, 0) for index, kind in enumerate(kinds)}
    top.shapes(layers["core"]).insert(db.Box(*die))
    for box in taps:
        top.shapes(layers["taps"]).insert(box)
    for box, group in zip(boxes, groups):
        top.shapes(layers[legend[group][0]]).insert(box)
    for box in macros:
        top.shapes(layers["SRAM macros"]).insert(box)
    regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    for entry in regions.group(1).split(";") if regions else []:
        if "(" not in entry:
            continue
        corners = [int(v) for v in re.findall(r"-?\d+", entry.split("+")[0].split(None, 2)[-1])]
        for index in range(0, len(corners) - 3, 4):
            top.shapes(layers["Lane fences"]).insert(db.Box(*corners[index:index + 4]))
    for entry in sections["PINS"].split(";"):
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if "+ SPECIAL" in entry or not shape or not place:
            continue
        x0, y0, x1, y1 = [int(v) for v in shape.groups()]
        if place.group(3) in ("E", "W", "FE", "FW"):
            x0, y0, x1, y1 = y0, x0, y1, x1
        x, y = int(place.group(1)), int(place.group(2))
        grow = units * 3 // 4
        top.shapes(layers["Pins"]).insert(db.Box(x + x0 - grow, y + y0 - grow, x + x1 + grow, y + y1 + grow))

    # Write the legend under the die in two columns, with the text drawn as
    # polygons so that it scales with the picture
    rows = kinds[:-3]
    depth = (len(rows) + 1) // 2
    column = (die[2] - die[0]) // 2
    size = int(column / (2.5 + 0.86 * max(len(kind[0]) for kind in rows)))
    pitch = size * 3 // 2
    font = db.TextGenerator.default_generator()
    for index, kind in enumerate(rows):
        x = die[0] + (index // depth) * column + size // 2
        y = die[1] - (index % depth + 1) * pitch
        top.shapes(layers[kind[0]]).insert(db.Box(x, y, x + size, y + size))
        label = font.text(kind[0], layout.dbu, size * layout.dbu / 0.7)
        top.shapes(layers["text"]).insert(label.moved(x + size * 3 // 2, y))
    frame = [die[0], die[1] - depth * pitch - size, die[2], die[3]]
    width = round(args.height * (frame[2] - frame[0]) / (frame[3] - frame[1]))
    render(layout, kinds, frame, args.out, width)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=800)
    parser.add_argument("--height", type=int, default=1600, help="picture height with --units")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--routing", action="store_true", help="draw the signal wires of a routed DEF")
    mode.add_argument("--units", action="store_true", help="colour each cell by its design unit, with a legend")
    args = parser.parse_args()
    if args.routing:
        with open(args.def_file) as handle:
            text = handle.read(100000)
        draw_routing(args, text)
        return
    sizes = lef_sizes(args.lef)
    with open(args.def_file) as handle:
        text = handle.read()
    if args.units:
        draw_units(args, text, sizes)
        return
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
