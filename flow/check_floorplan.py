#!/usr/bin/env python3
"""Floorplan and scan check of the placed cmsrx."""

import argparse
import re
import sys

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.5
ASPECT = 1.4
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MACRO_CHANNEL = 14.0
SLVT_SHARE = 35.0
CHAINS = {"core_clk": 13, "lclk_i": 1, "lclk_q": 1, "hclk": 1}
MACROS = ("fakeram_256x64", "fakeram7_128x64")
TURNED = ("E", "W", "FE", "FW")
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
LAYERS = ["M%d" % n for n in range(1, 10)]

misses = []


def check(condition, text):
    print("  %s %s" % ("ok  " if condition else "MISS", text))
    if not condition:
        misses.append(text)


def clean(name):
    return name.replace("\\", "")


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


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_def(path):
    """Return units, die box, rows, components, pins and nets of a DEF."""
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) for value in box.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+)", text, re.M):
        design["rows"].append(tuple(int(row.group(n)) for n in (1, 2, 4, 5)))

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            raise SystemExit("check_floorplan: %s has no %s section" % (path, name))
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]

    for entry in section("COMPONENTS"):
        words = entry.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        design["components"][clean(words[1])] = {
            "master": words[2],
            "x": int(placed.group(1)) if placed else None,
            "y": int(placed.group(2)) if placed else None,
            "orient": placed.group(3) if placed else None,
        }
    for entry in section("PINS"):
        words = entry.split()
        layer = re.search(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        name = clean(words[1])
        if name in design["pins"]:
            design["pins"][name]["layers"].append(layer.group(1) if layer else None)
            continue
        design["pins"][name] = {
            "layers": [layer.group(1) if layer else None],
            "x": int(placed.group(1)) if placed else None,
            "y": int(placed.group(2)) if placed else None,
            "special": "USE POWER" in entry or "USE GROUND" in entry,
        }
    for entry in section("NETS"):
        name = clean(entry.split()[1])
        design["nets"][name] = [(clean(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", entry)]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", special.group(1)))
    return design


def read_pin_order(path):
    edges = {}
    edge = None
    with open(path) as order:
        for line in order:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if words[0] == "edge":
                edge = words[1]
                edges[edge] = []
            else:
                edges[edge].append((words[0], len(words) > 1 and words[1] == "centre"))
    return edges


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--domains", required=True, help="register and clock, one a line")
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--legalized", action="store_true", help="the placed DEF is legalized")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    settings = read_settings(args.config)
    settings.update(read_settings(args.outline))
    print("check_floorplan: reading %s" % args.floorplan)
    floorplan = read_def(args.floorplan)
    print("check_floorplan: reading %s" % args.placed)
    placed = read_def(args.placed)
    units = placed["units"]

    # Outline
    print("outline")
    core = [float(value) for value in settings["CORE_AREA"].split()]
    die = [float(value) for value in settings["DIE_AREA"].split()]
    width = core[2] - core[0]
    height = core[3] - core[1]
    check(abs(height / width - ASPECT) < 0.01, "core %.3f x %.3f um, aspect %.3f (1.4)" % (width, height, height / width))
    check([value / units for value in placed["die"]] == die, "die area of the placed design is the outline's")

    # Utilization at the floorplan
    print("utilization")
    cell_area = 0.0
    tap_area = 0.0
    macro_area = 0.0
    for name, component in floorplan["components"].items():
        size = sizes.get(component["master"])
        if size is None:
            check(False, "no LEF size for %s (%s)" % (component["master"], name))
            continue
        area = size[0] * size[1]
        if component["master"] in MACROS:
            macro_area += area
        elif component["master"].startswith("TAPCELL"):
            tap_area += area
        else:
            cell_area += area
    utilization = 100 * (cell_area + macro_area) / (width * height)
    print("  cells %.1f um2, macros %.1f um2, taps %.1f um2" % (cell_area, macro_area, tap_area))
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          "utilization at the floorplan %.2f%% (53%% within %.1f)" % (utilization, UTILIZATION_TOLERANCE))
    print("  with taps %.2f%%" % (100 * (cell_area + macro_area + tap_area) / (width * height)))

    # Macros
    print("macros")
    macros = {name: c for name, c in placed["components"].items() if c["master"] in MACROS}
    banks = sorted((c["x"], c["y"], name) for name, c in macros.items() if c["master"] == MACROS[0])
    estimates = sorted((c["x"], c["y"], name) for name, c in macros.items() if c["master"] == MACROS[1])
    check(len(banks) == 8 and len(estimates) == 2, "%d chip-buffer and %d estimate macros" % (len(banks), len(estimates)))
    core_units = [round(value * units) for value in core]
    for name, component in sorted(macros.items()):
        w, h = sizes[component["master"]]
        x = component["x"]
        y = component["y"]
        check(component["orient"] not in TURNED, "%s orientation %s is not turned" % (name, component["orient"]))
        on_grid = (x - core_units[0]) % round(SITE_WIDTH * units) == 0 and (y - core_units[1]) % round(ROW_HEIGHT * units) == 0
        check(on_grid, "%s at (%.3f, %.3f) on the site and row grid" % (name, x / units, y / units))
        inside = x >= core_units[0] and y >= core_units[1] and x + w * units <= core_units[2] and y + h * units <= core_units[3]
        check(inside, "%s inside the core" % name)
    if len(banks) == 8:
        columns = sorted(set(x for x, _, _ in banks))
        check(len(columns) == 2 and all(sum(1 for x, _, _ in banks if x == c) == 4 for c in columns),
              "chip-buffer macros in two columns of four")
        bank_width = sizes[MACROS[0]][0]
        check(all(macros[name]["orient"] in ("N", "FS") for _, _, name in banks), "chip-buffer pins face west")
        check(abs(columns[-1] / units + bank_width - core[2]) < 1.0, "eastern column on the core's east edge")
        if len(columns) == 2:
            channel = (columns[1] - columns[0]) / units - bank_width
            rows_inside = [row for row in placed["rows"]
                           if columns[0] + bank_width * units < row[0] < columns[1]]
            check(channel >= MACRO_CHANNEL or not rows_inside,
                  "channel between the columns %.2f um (14 um with rows, or narrower without)" % channel)
    if len(estimates) == 2:
        west, east = estimates
        check(macros[west[2]]["orient"] == "FN" and macros[east[2]]["orient"] == "N",
              "estimate macros MY then R0 from west to east")
        channel = (east[0] - west[0]) / units - sizes[MACROS[1]][0]
        check(channel >= MACRO_CHANNEL, "channel between the estimate macros' pin edges %.2f um" % channel)
        check(west[1] == core_units[1] and east[1] == core_units[1], "estimate macros on the south edge")

    # Halos
    print("keep-outs")
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    check(halo_x >= 2.0 and halo_y >= 2.0, "macro halo %.1f x %.1f um" % (halo_x, halo_y))
    keepouts = []
    for name, component in macros.items():
        w, h = sizes[component["master"]]
        keepouts.append((component["x"] - halo_x * units, component["y"] - halo_y * units,
                         component["x"] + (w + halo_x) * units, component["y"] + (h + halo_y) * units))
    # Judge the rows always, and the cells once they are legalized
    crossing_rows = []
    for row in placed["rows"]:
        x0, y0, count, _ = row
        x1, y1 = x0 + count * round(SITE_WIDTH * units), y0 + round(ROW_HEIGHT * units)
        if any(x0 < box[2] and x1 > box[0] and y0 < box[3] and y1 > box[1] for box in keepouts):
            crossing_rows.append(row)
    check(not crossing_rows, "no row in a macro keep-out (%d found)" % len(crossing_rows))
    intruders = []
    for name, component in placed["components"].items():
        if component["master"] in MACROS or component["x"] is None:
            continue
        w, h = sizes.get(component["master"], (0, 0))
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + w * units, y0 + h * units
        for box in keepouts:
            if x0 < box[2] and x1 > box[0] and y0 < box[3] and y1 > box[1]:
                intruders.append(name)
    if args.legalized:
        check(not intruders, "no cell in a macro keep-out (%d found%s)"
              % (len(intruders), ", such as " + intruders[0] if intruders else ""))
    else:
        print("  skip cells in the keep-outs are judged after legalization (%d overlap one now)" % len(intruders))
    unplaced = [name for name, c in placed["components"].items() if c["x"] is None]
    check(not unplaced, "every instance placed (%d not)" % len(unplaced))

    # Pins
    print("pins")
    order = read_pin_order(args.pin_order)
    listed = [name for entries in order.values() for name, _ in entries]
    ports = {name: pin for name, pin in placed["pins"].items() if not pin["special"]}
    check(sorted(listed) == sorted(ports), "pin order lists exactly the %d signal ports" % len(ports))
    die_units = placed["die"]
    for edge, entries in order.items():
        names = [name for name, _ in entries if name in ports]
        coordinate = {"west": "x", "east": "x", "north": "y", "south": "y"}[edge]
        boundary = {"west": die_units[0], "east": die_units[2], "north": die_units[3], "south": die_units[1]}[edge]
        off_edge = [n for n in names if ports[n][coordinate] is None or abs(ports[n][coordinate] - boundary) > units]
        check(not off_edge, "%d pins on the %s edge%s" % (len(names), edge, ", off it: " + " ".join(off_edge[:4]) if off_edge else ""))
        wrong_layer = [n for n in names if ports[n]["layers"] != [EDGE_LAYERS[edge]]]
        check(not wrong_layer, "%s pins on %s" % (edge, EDGE_LAYERS[edge]))
        along = [ports[n]["y"] if coordinate == "x" else ports[n]["x"] for n in names]
        if edge in ("west", "east"):
            ordered = all(a > b for a, b in zip(along, along[1:]))
        else:
            ordered = all(a < b for a, b in zip(along, along[1:]))
        check(ordered, "%s pins in the listed order" % edge)
        for name, centre in entries:
            if centre:
                middle = (die_units[0] + die_units[2]) / 2 if coordinate == "y" else (die_units[1] + die_units[3]) / 2
                position = ports[name]["x"] if coordinate == "y" else ports[name]["y"]
                check(abs(position - middle) <= units, "%s at the centre of the %s edge (%.2f um off)"
                      % (name, edge, abs(position - middle) / units))
    west = [name for name, _ in order.get("west", [])]
    for lane in ("i", "q"):
        group = [name for name in west if name.startswith("lane_%s_" % lane) or name == "lclk_" + lane]
        if "lclk_" + lane in group and len(group) == 14:
            index = group.index("lclk_" + lane)
            check(index in (6, 7) and group[min(index + 1, 13)] != "lclk_" + lane,
                  "lclk_%s sits in the middle of its 13 data pins (%d above, %d below)" % (lane, index, 13 - index))
        else:
            check(False, "lane %s group of 13 data pins and its clock" % lane)

    # Routing layers
    print("layers")
    check(settings.get("MAX_ROUTING_LAYER") == "M7", "signal routing up to M7 (%s)" % settings.get("MAX_ROUTING_LAYER"))
    check(settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"), "signal routing from %s" % settings.get("MIN_ROUTING_LAYER"))
    high_pins = [n for n, p in ports.items() if any(LAYERS.index(l) > LAYERS.index("M7") for l in p["layers"] if l)]
    check(not high_pins, "no signal pin above M7")
    supply = {n: p for n, p in placed["pins"].items() if p["special"]}
    check(supply and all("M9" in p["layers"] for p in supply.values()), "supply pins on M9 (%s)" % " ".join(sorted(supply)))
    check({"M5", "M6", "M7", "M8", "M9"} <= placed["special_layers"], "power straps on M5 to M9")

    # Scan chains
    print("scan")
    domains = {}
    with open(args.domains) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                domains[clean(words[0])] = words[1]
            elif words:
                check(False, "unread line in %s: %s" % (args.domains, line.strip()))
    components = placed["components"]
    spares = {name for name, c in components.items() if is_flop(c["master"]) and name.startswith("spare_")}
    flops = {name for name, c in components.items() if is_flop(c["master"])} - spares
    plain = sorted(name for name in flops if not components[name]["master"].startswith("SDFH"))
    check(not plain, "every flop is a scan flop (%d are not%s)" % (len(plain), ", such as " + plain[0] if plain else ""))
    net_of_pin = {}
    for net, connections in placed["nets"].items():
        for owner, pin in connections:
            net_of_pin[(owner, pin)] = net
    loads = {}
    for net, connections in placed["nets"].items():
        loads[net] = connections
    # Follow each chain from its scan input, through any repair buffers
    def next_links(net):
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for owner, pin in loads.get(current, []):
                if owner == "PIN" and pin.startswith("scan_out["):
                    found.append(("port", pin))
                elif owner != "PIN" and pin == "SI":
                    found.append(("flop", owner))
                elif owner != "PIN" and pin == "A" and components[owner]["master"].startswith("BUF"):
                    following = net_of_pin.get((owner, "Y"))
                    if following:
                        pending.append(following)
        return found

    chains = []
    seen = set()
    forked = []
    scan_ins = sorted((n for n in ports if n.startswith("scan_in[")), key=lambda n: int(n[8:-1]))
    for port in scan_ins:
        net = net_of_pin.get(("PIN", port))
        chain = []
        end = None
        while net is not None and len(chain) <= len(flops):
            links = next_links(net)
            if len(links) != 1:
                if len(links) > 1:
                    forked.append(port)
                break
            kind, name = links[0]
            if kind == "port":
                end = name
                break
            chain.append(name)
            net = net_of_pin.get((name, "QN"))
        chains.append((port, end, chain))
        seen.update(chain)
    check(not forked, "no chain forks (%s)" % " ".join(forked))
    stitched = [c for c in chains if c[1] is not None and c[2]]
    check(len(stitched) == 16, "%d chains from scan_in to scan_out (16)" % len(stitched))
    check(all(end == "scan_out" + port[7:] for port, end, _ in stitched), "each chain ends on the scan_out of its own index")
    check(seen == flops, "every flop on a chain (%d of %d)" % (len(seen & flops), len(flops)))
    check(not seen & spares, "no spare flop on a chain (%d of %d)" % (len(seen & spares), len(spares)))
    count = {}
    for port, end, chain in stitched:
        clocks = {domains.get(flop, "none") for flop in chain}
        check(len(clocks) == 1 and "none" not in clocks, "%s: %d flops on %s" % (port, len(chain), " ".join(sorted(clocks))))
        if len(clocks) == 1:
            clock = clocks.pop()
            count[clock] = count.get(clock, 0) + 1
        check(".first_stage" not in chain[-1], "%s does not end on a synchronizer's first stage" % port)
    check(count == CHAINS, "chains per clock %s" % " ".join("%s %d" % item for item in sorted(count.items())))

    # Threshold voltages
    print("threshold voltages")
    cells = [c["master"] for c in components.values() if c["master"] not in MACROS]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / max(1, len(cells))
    check(share <= SLVT_SHARE, "SLVT %.1f%% of %d instances (35%% at most)" % (share, len(cells)))

    if misses:
        print("check_floorplan: FAIL, %d misses" % len(misses))
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
