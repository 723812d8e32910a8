#!/usr/bin/env python3
"""Power breakdown of a signed-off cmsrx build."""

import argparse
import collections
import glob
import json
import math
import os
import re
import subprocess
import sys
import tempfile
import tomllib
import types

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, ".."))
CLASSES_TCL = os.path.join(HERE, "power_classes.tcl")

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
FUNCTIONAL_CLOCKS = ("core_clk", "lclk_i", "lclk_q", "hclk")
SCAN_CLOCK = "scan_clk"
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLAVOURS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))
# The report's total and the sum of its parts differ by about 4e-7 mW
TOLERANCE_MW = 1e-6
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# Classes of table c, in the order of the table
CLASS_ROWS = [
    ("tree_core_clk", "core_clk tree buffers"),
    ("tree_lclk_i", "lclk_i tree buffers"),
    ("tree_lclk_q", "lclk_q tree buffers"),
    ("tree_hclk", "hclk tree buffers"),
    ("sram_driver", "SRAM clock drivers (MACRO_clock_driver)"),
    ("sram_buffer", "SRAM clock buffers (MACRO_clock_buffer)"),
    ("sram_gate", "SRAM clock gates (ICG on a macro's clk)"),
    ("gate", "Clock gates (ICG)"),
    ("mux", "Clock muxes and scan_clk feed"),
    ("flop_gated", "Flops behind a clock gate"),
    ("flop_ungated", "Flops on an ungated branch"),
    ("hold", "Hold buffers (hold*)"),
    ("spare", "Spare cells (spare_*)"),
    ("macro", "SRAM macros (Liberty)"),
    ("logic", "Other logic"),
    ("physical", "Fill, decap and tap cells"),
]
# Release 1.2.1 clocks each SRAM through a buffer and later releases through a
# gate, so one of the two classes is empty in every build.
SRAM_CLOCK_CLASSES = ("sram_buffer", "sram_gate")


def say(text):
    print("power_breakdown: " + text, flush=True)


def fail(text):
    raise SystemExit("power_breakdown: FAIL: " + text)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        fail("%s %s is missing" % (what, path))
    return path


def plain(name):
    return name.replace("\\", "")


def close(a, b, tolerance=TOLERANCE_MW):
    return abs(a - b) <= tolerance


def load_picture():
    # flow/picture.py imports klayout for its drawing when it loads. Only its
    # unit rules are used here, so empty modules stand in for klayout.
    package = sys.modules.setdefault("klayout", types.ModuleType("klayout"))
    for part in ("db", "lay"):
        module = sys.modules.setdefault("klayout." + part, types.ModuleType("klayout." + part))
        setattr(package, part, module)
    sys.path.insert(0, os.path.join(ROOT, "flow"))
    import picture
    return picture


# Readers of the sign-off's outputs

def read_report(path):
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail("%s is not JSON: %s" % (path, error))
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail("%s has no figures" % path)
    values = {}
    for key in FIGURES:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            fail("%s has no figure %s" % (path, key))
        values[key] = float(value)
    status = report.get("checks", {}).get("power", {}).get("status")
    if status is None:
        fail("%s has no power check" % path)
    say("read %s: power %.3f mW, power check %s" % (path, values["power_mw"], status))
    return values, status


def read_run_log(path):
    cycles = None
    period = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^FIGURE cycles (\d+)$", line.strip())
            if match:
                cycles = int(match.group(1))
            match = re.search(r"\] run \w+: core ([0-9.]+) ns", line)
            if match:
                period = float(match.group(1))
    if cycles is None or period is None:
        fail("%s gives no %s" % (path, "core cycles" if cycles is None else "core period"))
    return cycles, period


def read_instances(path):
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            fail("%s line 1: header %s, expected %s" % (path, header, TSV_HEADER))
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("%s line %d: %d fields, expected 6: %r" % (path, number, len(fields), line[:100]))
            try:
                internal, switching, leakage, total = [float(field) for field in fields[2:]]
            except ValueError:
                fail("%s line %d: unparsed power values: %r" % (path, number, line[:100]))
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail("%s line %d: a power value is not a number" % (path, number))
            # The timer's total_w differs from the sum of its parts by up to about 1e-7 of it
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
                fail("%s line %d: parts do not add up to total_w" % (path, number))
            name = plain(fields[0])
            if name in instances:
                fail("%s line %d: instance %s listed twice" % (path, number, name))
            instances[name] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3)
    if not instances:
        fail("%s lists no instance" % path)
    say("read %s: %d instances" % (path, len(instances)))
    return instances


def read_activity(path):
    activity = {}
    depth = 0
    applied = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.rstrip("\n")
            if depth == 0 and text.startswith("set "):
                match = ACTIVITY_LINE.match(text)
                if not match:
                    fail("%s line %d: unparsed: %r" % (path, number, text[:100]))
                try:
                    density, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    fail("%s line %d: unparsed activity: %r" % (path, number, text[:100]))
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, duty)
                continue

            # The loop at the end applies the table in the timer
            if depth == 0 and not text.startswith("foreach "):
                fail("%s line %d: unparsed: %r" % (path, number, text[:100]))
            applied = True
            depth += text.count("{") - text.count("}")
            if depth < 0:
                fail("%s line %d: unbalanced braces" % (path, number))
    if depth != 0 or not applied:
        fail("%s ends %s" % (path, "inside a block" if applied else "before the loop that applies it"))
    if not activity:
        fail("%s sets no activity" % path)
    say("read %s: %d pins" % (path, len(activity)))
    return activity


def read_macro_liberty(paths):
    energies = {}
    for path in paths:
        text = open(path).read()
        library = re.search(r"^library\s*\(\s*(\w+)\s*\)", text, re.M)
        if not library:
            fail("%s has no library name" % path)

        # The timer takes an energy table in capacitance unit times voltage unit squared
        if not re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)', text) or \
                not re.search(r'voltage_unit\s*:\s*"1V"', text):
            fail("%s: units other than 1 pF and 1 V" % path)
        start = text.find("pin(clk)")
        if start < 0:
            fail("%s has no pin(clk)" % path)
        end = min([index for index in (text.find("pin(", start + 1), text.find("bus(", start + 1)) if index > 0]
                  or [len(text)])
        block = text[start:end]
        tables = re.findall(r"(rise|fall)_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", block)
        if sorted(edge for edge, _ in tables) != ["fall", "rise"]:
            fail("%s: pin(clk) has no rise and fall power" % path)
        values = {float(value) for _, row in tables for value in row.split(",")}
        if len(values) != 1:
            fail("%s: pin(clk) energy depends on slew (%s), which this breakdown does not model" % (path, values))
        energies[library.group(1)] = values.pop()
    say("read clock pin energy of %s" % ", ".join("%s %.3f pJ" % item for item in sorted(energies.items())))
    return energies


def read_allowance(path):
    with open(path, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail("%s: %s" % (path, error))
    allowance = limits.get("power", {}).get("macro_mw")
    if not isinstance(allowance, dict) or not allowance:
        fail("%s has no power.macro_mw" % path)
    return {cell: float(value) for cell, value in allowance.items()}


# The database, through OpenROAD

def dump_database(odb, dump):
    environment = dict(os.environ, POWER_ODB=odb, POWER_DUMP=dump)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", CLASSES_TCL]
    say("running %s" % " ".join(command))
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=1200)
    except FileNotFoundError:
        fail("openroad is not on the PATH")
    except subprocess.TimeoutExpired:
        fail("openroad timed out on %s" % odb)
    for line in result.stdout.splitlines():
        if line.startswith("power_classes:") or "ERROR" in line or "Error" in line:
            print("  " + line, flush=True)
    if result.returncode != 0:
        fail("openroad ended with code %d on %s" % (result.returncode, odb))


class Design:
    def __init__(self, path):
        self.order = []
        self.raw = {}
        self.master = {}
        self.type = {}
        self.nets = []
        self.pin_net = {}
        self.port_net = {}
        self.name = None
        ended = None
        net = None
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                fields = line.rstrip("\n").split("\t")
                record = fields[0]
                if ended is not None:
                    fail("%s line %d: text after END" % (path, number))
                if record == "DESIGN" and len(fields) == 2:
                    self.name = fields[1]
                elif record == "INST" and len(fields) == 4:
                    name = plain(fields[1])
                    if name in self.master:
                        fail("%s line %d: instance %s twice" % (path, number, name))
                    self.order.append(name)
                    self.raw[name] = fields[1]
                    self.master[name] = fields[2]
                    self.type[name] = fields[3]
                elif record == "NET" and len(fields) == 3:
                    net = {"name": plain(fields[1]), "raw": fields[1], "type": fields[2], "pins": [], "ports": []}
                    self.nets.append(net)
                elif record == "PIN" and len(fields) == 4 and net is not None:
                    inst = plain(fields[1])
                    if inst not in self.master:
                        fail("%s line %d: pin of unknown instance %s" % (path, number, inst))
                    net["pins"].append((inst, fields[2], fields[3]))
                    self.pin_net[(inst, fields[2])] = net
                elif record == "PORT" and len(fields) == 3 and net is not None:
                    net["ports"].append((fields[1], fields[2]))
                    self.port_net[fields[1]] = net
                elif record == "END" and len(fields) == 4:
                    ended = [int(field) for field in fields[1:]]
                else:
                    fail("%s line %d: unparsed: %r" % (path, number, line[:100]))
        pins = sum(len(net["pins"]) for net in self.nets)
        if ended != [len(self.order), len(self.nets), pins]:
            fail("%s is incomplete: %s against END %s" % (path, [len(self.order), len(self.nets), pins], ended))
        say("read %s: design %s, %d instances, %d signal nets, %d pins"
            % (path, self.name, len(self.order), len(self.nets), pins))

    def driver(self, net):
        drivers = [inst for inst, _, direction in net["pins"] if direction == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def output(self, inst, pin):
        return self.pin_net.get((inst, pin))


def cell_kind(master, kind):
    if kind == "BLOCK":
        return "macro"
    if kind in ("CORE_SPACER", "CORE_WELLTAP") or master.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "physical"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith(("DFF", "SDF", "ASYNC_DFF")):
        return "flop"
    if master.startswith(("DHL", "DLL")):
        return "latch"
    return "logic"


# Clock trees

def trace_clocks(design, kinds):
    muxes = {}
    tree = {}
    gates = {}
    sinks = {}
    leaves = set()
    strays = []
    for clock in FUNCTIONAL_CLOCKS:
        net = design.port_net.get(clock)
        if net is None:
            fail("no port %s in the database" % clock)
        loads = [(inst, pin) for inst, pin, direction in net["pins"] if direction == "INPUT"]
        if len(loads) != 1 or kinds[loads[0][0]] != "logic":
            fail("port %s drives %s, not one clock mux" % (clock, loads))
        mux = loads[0][0]
        muxes[mux] = clock
        root = design.output(mux, "Y")
        if root is None:
            fail("clock mux %s of %s has no output Y" % (mux, clock))

        # Walk the tree from the mux, counting buffers and gates as levels
        queue = collections.deque([(root, 0, None)])
        while queue:
            net, level, gate = queue.popleft()
            driver = design.driver(net)
            for inst, pin, direction in net["pins"]:
                if direction != "INPUT":
                    continue
                kind = kinds[inst]
                if kind in ("buffer", "inverter") and pin == "A":
                    tree[inst] = (clock, level + 1, gate)
                    following = design.output(inst, "Y")
                    if following is not None:
                        queue.append((following, level + 1, gate))
                elif kind == "gate" and pin == "CLK":
                    gates[inst] = (clock, level + 1, gate)
                    following = design.output(inst, "GCLK")
                    if following is None:
                        fail("clock gate %s has no GCLK net" % inst)
                    queue.append((following, level + 1, inst))
                elif (kind == "flop" and pin == "CLK") or (kind == "macro" and pin == "clk"):
                    if inst in sinks:
                        fail("%s is reached from %s and %s" % (inst, sinks[inst][0], clock))
                    sinks[inst] = (clock, gate, driver)
                    if kind == "flop" and driver in tree:
                        leaves.add(driver)
                else:
                    strays.append("%s reaches %s/%s" % (clock, inst, pin))

    # Follow scan_clk from its pin to the clock muxes
    feed = {}
    net = design.port_net.get(SCAN_CLOCK)
    if net is None:
        fail("no port %s in the database" % SCAN_CLOCK)
    queue = collections.deque([(net, 0)])
    while queue:
        net, level = queue.popleft()
        for inst, pin, direction in net["pins"]:
            if direction != "INPUT" or inst in muxes:
                continue
            if kinds[inst] not in ("buffer", "inverter", "logic") or inst in feed:
                strays.append("%s reaches %s/%s" % (SCAN_CLOCK, inst, pin))
                continue
            feed[inst] = level + 1
            following = design.output(inst, "Y")
            if following is not None:
                queue.append((following, level + 1))
    if strays:
        fail("%d clock pins outside the trees, such as %s" % (len(strays), strays[0]))

    # Pick out the gates that clock an SRAM at its pin
    sram_gates = {}
    for inst, (clock, gate, driver) in sinks.items():
        if kinds[inst] != "macro" or gate is None:
            continue
        if driver != gate:
            fail("SRAM %s is clocked behind gate %s through %s, a case that has no class" % (inst, gate, driver))
        others = ["%s/%s" % (load, pin) for load, pin, direction in design.output(gate, "GCLK")["pins"]
                  if direction == "INPUT" and (load, pin) != (inst, "clk")]
        if others:
            fail("clock gate %s drives SRAM %s and %d other pins, such as %s" % (gate, inst, len(others), others[0]))
        sram_gates[gate] = inst
    say("clock trees: %d muxes, %d buffers, %d gates (%d at an SRAM), %d sinks, %d leaf buffers, "
        "%d cells on the scan_clk feed" % (len(muxes), len(tree), len(gates), len(sram_gates), len(sinks),
                                           len(leaves), len(feed)))
    return muxes, tree, gates, sinks, leaves, feed, sram_gates


def classify(design, kinds, trees):
    muxes, tree, gates, sinks, _, feed, sram_gates = trees
    classes = {}
    for name in design.order:
        kind = kinds[name]
        if kind == "physical":
            group = "physical"
        elif kind == "macro":
            group = "macro"
        elif name.startswith("spare_"):
            group = "spare"
        elif name.endswith("_clock_driver"):
            group = "sram_driver"
        elif name.endswith("_clock_buffer"):
            group = "sram_buffer"
        elif name in muxes or name in feed:
            group = "mux"
        elif name in tree:
            group = "tree_" + tree[name][0]
        elif name in sram_gates:
            group = "sram_gate"
        elif name in gates:
            group = "gate"
        elif kind == "flop":
            if name not in sinks:
                fail("flop %s is clocked by none of %s" % (name, ", ".join(FUNCTIONAL_CLOCKS)))
            group = "flop_gated" if sinks[name][1] else "flop_ungated"
        elif kind == "latch":
            fail("latch %s has no class" % name)
        elif kind == "gate":
            fail("clock gate %s is on no clock tree" % name)
        elif name.startswith("hold"):
            group = "hold"
        else:
            group = "logic"
        classes[name] = group

    # Check that each SRAM is clocked by an SRAM clock cell
    for name in design.order:
        if kinds[name] != "macro":
            continue
        if name not in sinks:
            fail("SRAM %s is clocked by none of %s" % (name, ", ".join(FUNCTIONAL_CLOCKS)))
        driver = sinks[name][2]
        if classes.get(driver) not in SRAM_CLOCK_CLASSES:
            fail("SRAM %s is clocked by %s, which is neither an SRAM clock buffer nor an SRAM clock gate"
                 % (name, driver))
    return classes


# Sums and formatting

class Tally:
    def __init__(self):
        self.count = 0
        self.parts = [[], [], [], []]

    def add(self, record):
        self.count += 1
        for index in range(4):
            self.parts[index].append(record[1 + index])

    @property
    def internal(self):
        return math.fsum(self.parts[0])

    @property
    def switching(self):
        return math.fsum(self.parts[1])

    @property
    def leakage(self):
        return math.fsum(self.parts[2])

    @property
    def total(self):
        return math.fsum(self.parts[3])


def mw(value):
    if value != 0 and abs(value) < 0.0005:
        return "<0.001" if value > 0 else "-<0.001"
    return "%.3f" % value


def percent(value, whole, digits=1):
    return "%.*f%%" % (digits, 100.0 * value / whole)


def count(value):
    return "{:,}".format(value)


def list_table(title, header, rows, widths=None):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: %s" % " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        if len(row) != len(header):
            fail("table '%s' has a row of %d cells for %d columns" % (title, len(row), len(header)))
        lines.append("   * - %s" % row[0])
        for cell in row[1:]:
            lines.append("     - %s" % cell)
    lines.append("")
    return lines


def power_cells(tally, whole):
    return [count(tally.count), mw(tally.internal), mw(tally.switching), mw(tally.leakage), mw(tally.total),
            percent(tally.total, whole)]


def tally_figures(tally):
    return {"cells": tally.count, "internal_mw": tally.internal, "switching_mw": tally.switching,
            "leakage_mw": tally.leakage, "total_mw": tally.total}


POWER_HEADER = ["Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share"]


def size_name(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def gate_group(name):
    scope = re.sub(r"\.u_icg$", "", name).rsplit(".", 1)[0]
    parts = scope.split(".")
    while len(parts) > 1 and parts[-1].startswith("g_"):
        parts.pop()
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="routed database of the build")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the sign-off")
    parser.add_argument("--report", required=True, help="report.json of the sign-off")
    parser.add_argument("--run-log", help="activity/run.log, for the core cycles and period")
    parser.add_argument("--cycles", type=int, help="core cycles of the workload run")
    parser.add_argument("--period-ns", type=float, help="core_clk period of the workload run")
    parser.add_argument("--macro-liberty", nargs="+", help="SRAM Liberty files that the power run read "
                        "(default: power/macro*.lib beside --instances)")
    parser.add_argument("--groups", help="power/clocks.log of the sign-off, to rebuild its power groups")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "cmsrx.limits.toml"),
                        help="sign-off limits with power.macro_mw")
    parser.add_argument("--run", default="run 19", help="run named in the tables")
    parser.add_argument("--work", help="folder for the database dump (default: a temporary folder)")
    parser.add_argument("--out", required=True, help=".rst fragment to write")
    parser.add_argument("--json", help="file for the figures of the tables, for scripts/power_compare.py")
    args = parser.parse_args()

    # Check the inputs
    for path, what in ((args.odb, "database"), (args.instances, "instance power table"),
                       (args.activity, "activity file"), (args.report, "sign-off report"),
                       (args.limits, "limits file"), (CLASSES_TCL, "OpenROAD script")):
        need_file(path, what)
    if args.run_log:
        need_file(args.run_log, "run log")
        cycles, period = read_run_log(args.run_log)
        if args.cycles is not None and args.cycles != cycles:
            fail("--cycles %d disagrees with %s (%d)" % (args.cycles, args.run_log, cycles))
        if args.period_ns is not None and not close(args.period_ns, period, 1e-9):
            fail("--period-ns %g disagrees with %s (%g)" % (args.period_ns, args.run_log, period))
    elif args.cycles is not None and args.period_ns is not None:
        cycles, period = args.cycles, args.period_ns
    else:
        fail("give --run-log, or both --cycles and --period-ns")
    if cycles <= 0 or period <= 0:
        fail("cycles %d and period %g ns must be positive" % (cycles, period))
    core_frequency = 1e9 / period
    say("workload: %d core cycles at %.4f ns, %.1f ns" % (cycles, period, cycles * period))
    liberty = args.macro_liberty or sorted(glob.glob(os.path.join(os.path.dirname(args.instances), "macro*.lib")))
    if not liberty:
        fail("no SRAM Liberty beside %s, give --macro-liberty" % args.instances)
    for path in liberty:
        need_file(path, "SRAM Liberty")
    if args.groups:
        need_file(args.groups, "power group list")

    # Read the sign-off's outputs
    figures, power_status = read_report(args.report)
    instances = read_instances(args.instances)
    activity = read_activity(args.activity)
    energies = read_macro_liberty(liberty)
    allowance_per_cell = read_allowance(args.limits)

    # Dump and read the database
    work = args.work or tempfile.mkdtemp(prefix="power_breakdown_")
    os.makedirs(work, exist_ok=True)
    dump = os.path.join(work, "power_classes.tsv")
    if os.path.exists(dump):
        os.remove(dump)
    dump_database(os.path.abspath(args.odb), dump)
    need_file(dump, "database dump")
    design = Design(dump)
    missing = [name for name in design.order if name not in instances]
    extra = [name for name in instances if name not in design.master]
    if missing or extra:
        fail("%d database instances have no power and %d powered instances are not in the database, such as %s"
             % (len(missing), len(extra), (missing + extra)[0]))
    for name in design.order:
        if instances[name][0] != design.master[name]:
            fail("%s is %s in the database and %s in the power table" % (name, design.master[name],
                                                                          instances[name][0]))
    kinds = {name: cell_kind(design.master[name], design.type[name]) for name in design.order}

    # Check the sums against the report
    everything = Tally()
    for name in design.order:
        everything.add(instances[name])
    macros = [name for name in design.order if kinds[name] == "macro"]
    macro_tally = Tally()
    for name in macros:
        macro_tally.add(instances[name])
    allowance = {}
    for name in macros:
        cell = design.master[name]
        if cell not in allowance_per_cell:
            fail("%s has no allowance for SRAM %s" % (args.limits, cell))
        if cell not in energies:
            fail("no Liberty was read for SRAM %s" % cell)
        allowance[name] = allowance_per_cell[cell]
    allowance_total = math.fsum(allowance.values())
    cell_total = everything.total - macro_tally.total
    checks = [
        ("internal", everything.internal, figures["internal_power_mw"]),
        ("switching", everything.switching, figures["switching_power_mw"]),
        ("leakage", everything.leakage, figures["leakage_power_mw"]),
        ("cells + SRAM Liberty + allowance", cell_total + macro_tally.total + allowance_total, figures["power_mw"]),
        ("SRAM Liberty + allowance", macro_tally.total + allowance_total, figures["macro_power_mw"]),
        ("clock + sequential + combinational + macro",
         math.fsum(figures[key] for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                            "macro_power_mw")), figures["power_mw"]),
    ]
    for label, ours, theirs in checks:
        if not close(ours, theirs):
            fail("%s is %.9f mW here and %.9f mW in %s" % (label, ours, theirs, args.report))
        say("check %s: %.6f mW, report %.6f mW" % (label, ours, theirs))
    liberty_total = everything.total

    # Rebuild the sign-off's groups from its list
    if args.groups:
        listed = collections.defaultdict(set)
        with open(args.groups) as handle:
            for line in handle:
                if line.startswith("GROUP "):
                    fields = line.split(None, 2)
                    if len(fields) != 3:
                        fail("%s: unparsed: %r" % (args.groups, line[:100]))
                    listed[plain(fields[2].strip())].add(fields[1])
        if not listed:
            fail("%s lists no group" % args.groups)
        rebuilt = collections.defaultdict(list)
        for name in design.order:
            if kinds[name] == "macro":
                key = "macro"
            elif "clock" in listed.get(name, ()):
                key = "clock"
            elif "sequential" in listed.get(name, ()):
                key = "sequential"
            else:
                key = "combinational"
            rebuilt[key].append(instances[name][4])
        for key in ("clock", "sequential", "combinational"):
            ours = math.fsum(rebuilt[key])
            if not close(ours, figures[key + "_power_mw"]):
                fail("group %s rebuilt from %s is %.6f mW, report %.6f mW"
                     % (key, args.groups, ours, figures[key + "_power_mw"]))
            say("check group %s rebuilt: %.6f mW" % (key, ours))

    # Trace the clocks and classify every instance
    trees = trace_clocks(design, kinds)
    _, tree, gates, sinks, leaves, _, sram_gates = trees
    classes = classify(design, kinds, trees)
    class_tallies = collections.defaultdict(Tally)
    for name in design.order:
        class_tallies[classes[name]].add(instances[name])
    unknown = set(class_tallies) - {key for key, _ in CLASS_ROWS}
    if unknown:
        fail("classes without a row: %s" % sorted(unknown))
    if not close(math.fsum(tally.total for tally in class_tallies.values()), liberty_total):
        fail("the classes do not add up to the Liberty total")
    say("classified %d instances into %d classes" % (len(design.order), len(class_tallies)))

    # Split the SRAMs' Liberty power
    clock_density = {}
    macro_split = {}
    for name in macros:
        key = name + ".clk"
        if key not in activity:
            fail("no activity for %s" % key)
        density = activity[key][0]
        clock_pin = energies[design.master[name]] * density * 1e-9
        record = instances[name]
        if clock_pin > record[1] * (1 + 1e-9):
            fail("%s: clock pin %.6f mW exceeds the internal %.6f mW" % (name, clock_pin, record[1]))
        macro_split[name] = (clock_pin, record[1] - clock_pin, record[2], record[3])
        clock_density[name] = density
    split_sums = [math.fsum(split[index] for split in macro_split.values()) for index in range(4)]

    # Assign units with the rules of flow/picture.py
    # Its later sweeps depend on the order of the cells. The DEF written from
    # a database sorts cells and nets by name, so take them in that order to
    # get the units of the pictures.
    picture = load_picture()
    names = sorted((name for name in design.order if kinds[name] not in ("physical", "macro")),
                   key=lambda name: design.raw[name])
    index_of = {name: index for index, name in enumerate(names)}
    nets = []
    clock_nets = set()
    for net in sorted(design.nets, key=lambda net: net["raw"]):
        members = []
        clock = net["type"] == "CLOCK"
        for inst, pin, _ in net["pins"]:
            if inst in index_of:
                if pin == "CLK":
                    clock = True
                if pin not in picture.QUIET_PINS:
                    members.append(index_of[inst])
        if clock:
            clock_nets.add(len(nets))
        nets.append((members, [port for port, _ in net["ports"]]))
    say("assigning %d cells to units (flow/picture.py)" % len(names))
    groups = picture.assign_units(names, nets, clock_nets)
    legend = picture.UNITS + [picture.CLOCKS, picture.TEST, picture.UNASSIGNED]
    unit_of = {name: legend[group][0] for name, group in zip(names, groups)}
    for name in macros:
        group = picture.name_group(name)
        if group is None or group >= len(picture.UNITS):
            fail("SRAM %s is in no unit" % name)
        unit_of[name] = legend[group][0]

    # Tables
    run = args.run
    whole = liberty_total
    lines = [".. generated by scripts/power_breakdown.py from the sign-off outputs of %s" % run, ""]

    # Power groups
    rows = []
    for label, key in (("Internal", "internal_power_mw"), ("Switching", "switching_power_mw"),
                       ("Leakage", "leakage_power_mw")):
        rows.append([label, mw(figures[key]), percent(figures[key], whole)])
    rows.append(["**Liberty total**", "**%s**" % mw(whole), "**100.0%**"])
    for label, key in (("Clock", "clock_power_mw"), ("Sequential", "sequential_power_mw"),
                       ("Combinational", "combinational_power_mw")):
        rows.append([label, mw(figures[key]), percent(figures[key], whole)])
    rows.append(["Macro, Liberty part (the next four rows)", mw(macro_tally.total), percent(macro_tally.total, whole)])
    rows.append(["SRAM clock pins, internal", mw(split_sums[0]), percent(split_sums[0], whole)])
    rows.append(["SRAM other pins, internal", mw(split_sums[1]), percent(split_sums[1], whole)])
    rows.append(["SRAM outputs, switching", mw(split_sums[2]), percent(split_sums[2], whole)])
    rows.append(["SRAM leakage", mw(split_sums[3]), percent(split_sums[3], whole)])
    rows.append(["Macro, fixed allowance (%s)" % ", ".join(
        "%d x %.1f mW" % (sum(design.master[name] == cell for name in macros), value)
        for cell, value in sorted(allowance_per_cell.items(), reverse=True)), mw(allowance_total), "not in the share"])
    rows.append(["Macro group (report)", mw(figures["macro_power_mw"]), "not in the share"])
    rows.append(["**Total (report)**", "**%s**" % mw(figures["power_mw"]), ""])
    lines += list_table("Power groups, %s (TT, func, workload; estimates)" % run,
                        ["Group", "Power (mW)", "Share of %.1f mW" % whole], rows, [50, 20, 30])
    summary = {"run": run, "made_by": "scripts/power_breakdown.py", "report": os.path.abspath(args.report),
               "power_check": power_status}
    summary["groups"] = {
        "total_mw": figures["power_mw"],
        "internal_mw": figures["internal_power_mw"],
        "switching_mw": figures["switching_power_mw"],
        "leakage_mw": figures["leakage_power_mw"],
        "liberty_mw": whole,
        "clock_mw": figures["clock_power_mw"],
        "sequential_mw": figures["sequential_power_mw"],
        "combinational_mw": figures["combinational_power_mw"],
        "macro_mw": figures["macro_power_mw"],
        "macro_liberty_mw": macro_tally.total,
        "sram_clock_pins_mw": split_sums[0],
        "sram_other_pins_mw": split_sums[1],
        "sram_outputs_mw": split_sums[2],
        "sram_leakage_mw": split_sums[3],
        "macro_allowance_mw": allowance_total,
    }

    # By unit
    unit_tallies = collections.defaultdict(Tally)
    unit_macros = collections.defaultdict(Tally)
    unit_allowance = collections.defaultdict(float)
    for name in design.order:
        if kinds[name] == "macro":
            unit_macros[unit_of[name]].add(instances[name])
            unit_allowance[unit_of[name]] += allowance[name]
        elif kinds[name] != "physical":
            unit_tallies[unit_of[name]].add(instances[name])
    rows = []
    by_unit = []
    for entry in legend:
        unit = entry[0]
        cells = unit_tallies.get(unit, Tally())
        sram = unit_macros.get(unit, Tally())
        if cells.count == 0 and sram.count == 0:
            continue
        total = cells.total + sram.total
        rows.append([unit, count(cells.count), mw(cells.total), mw(sram.total) if sram.count else "",
                     mw(total), percent(total, whole),
                     mw(unit_allowance[unit]) if sram.count else ""])
        by_unit.append({"unit": unit, "cells": cells.count, "cells_mw": cells.total, "srams": sram.count,
                        "srams_mw": sram.total, "total_mw": total, "allowance_mw": unit_allowance[unit]})
    physical = class_tallies["physical"]
    by_unit.append({"unit": "Fill, decap, tap", "cells": physical.count, "cells_mw": physical.total, "srams": 0,
                    "srams_mw": 0.0, "total_mw": physical.total, "allowance_mw": 0.0})
    summary["by_unit"] = by_unit
    rows.append(["Fill, decap, tap", count(physical.count), mw(physical.total), "", mw(physical.total),
                 percent(physical.total, whole), ""])
    rows.append(["**Total**", count(len(names) + physical.count), mw(cell_total), mw(macro_tally.total),
                 mw(whole), "100.0%", mw(allowance_total)])
    lines += list_table("Power by unit, %s (estimates)" % run,
                        ["Unit", "Cells", "Cells (mW)", "SRAMs, Liberty (mW)", "Total (mW)",
                         "Share of %.1f mW" % whole, "SRAM allowance (mW)"], rows)

    # By class
    rows = []
    summary["by_class"] = {}
    for key, label in CLASS_ROWS:
        tally = class_tallies.get(key)
        if tally is None and key not in SRAM_CLOCK_CLASSES:
            fail("class %s has no cells" % label)
        tally = tally or Tally()
        rows.append([label] + power_cells(tally, whole))
        summary["by_class"][key] = dict(label=label, **tally_figures(tally))
    rows.append(["**Total**"] + power_cells(everything, whole))
    summary["by_class"]["total"] = dict(label="Total", **tally_figures(everything))
    lines += list_table("Power by cell class, %s (estimates)" % run, ["Class"] + POWER_HEADER, rows)

    # core_clk tree by level and by cell
    by_level = collections.defaultdict(Tally)
    level_leaves = collections.Counter()
    level_loads = collections.Counter()
    by_size = collections.defaultdict(Tally)
    leaf_tally = Tally()
    upper_tally = Tally()
    for name in design.order:
        if classes[name] != "tree_core_clk":
            continue
        level = tree[name][1]
        by_level[level].add(instances[name])
        by_size[size_name(design.master[name])].add(instances[name])
        (leaf_tally if name in leaves else upper_tally).add(instances[name])
        if name in leaves:
            level_leaves[level] += 1
        if design.output(name, "Y") is None:
            level_loads[level] += 1
    rows = []
    core_tree = {"leaves": tally_figures(leaf_tally), "upper": tally_figures(upper_tally), "by_level": [],
                 "by_cell": []}
    for level in sorted(by_level):
        tally = by_level[level]
        rows.append([str(level), count(tally.count), count(level_leaves[level]), count(level_loads[level]),
                     mw(tally.internal), mw(tally.switching), mw(tally.leakage), mw(tally.total),
                     percent(tally.total, whole)])
        core_tree["by_level"].append(dict(level=level, leaves=level_leaves[level], dummy_loads=level_loads[level],
                                          **tally_figures(tally)))
    tally = class_tallies["tree_core_clk"]
    rows.append(["**All**", count(tally.count), count(sum(level_leaves.values())), count(sum(level_loads.values())),
                 mw(tally.internal), mw(tally.switching), mw(tally.leakage), mw(tally.total),
                 percent(tally.total, whole)])
    lines += list_table("core_clk tree buffers by level, %s (estimates)" % run,
                        ["Level", "Cells", "Leaves", "Dummy loads", "Internal (mW)", "Switching (mW)",
                         "Leakage (mW)", "Total (mW)", "Share"], rows)
    rows = []
    for size in sorted(by_size, key=lambda size: -by_size[size].total):
        rows.append([size] + power_cells(by_size[size], whole))
        core_tree["by_cell"].append(dict(cell=size, **tally_figures(by_size[size])))
    summary["core_clk_tree"] = core_tree
    lines += list_table("core_clk tree buffers by cell, %s (estimates)" % run, ["Cell"] + POWER_HEADER, rows)

    # Flops by clock and gate
    flop_tallies = collections.defaultdict(Tally)
    for name in design.order:
        if classes[name] in ("flop_gated", "flop_ungated"):
            flop_tallies[(sinks[name][0], classes[name])].add(instances[name])
    rows = []
    summary["flops_by_clock"] = []
    for clock in FUNCTIONAL_CLOCKS:
        for key, label in (("flop_gated", "behind a gate"), ("flop_ungated", "ungated")):
            tally = flop_tallies.get((clock, key))
            if tally is not None:
                rows.append(["%s, %s" % (clock, label)] + power_cells(tally, whole))
                summary["flops_by_clock"].append(dict(clock=clock, gated=key == "flop_gated", **tally_figures(tally)))
    lines += list_table("Flops by clock, %s (estimates)" % run, ["Flops"] + POWER_HEADER, rows)

    # By threshold voltage
    flavours = collections.defaultdict(Tally)
    for name in design.order:
        if kinds[name] in ("macro", "physical"):
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", design.master[name])
        if not match:
            fail("no Vt flavour in cell %s of %s" % (design.master[name], name))
        flavours[match.group(1)].add(instances[name])
    cells_count = sum(tally.count for tally in flavours.values())
    rows = []
    summary["by_vt"] = {}
    for suffix, label in FLAVOURS:
        tally = flavours.get(suffix, Tally())
        rows.append(["%s (_%s)" % (label, suffix), count(tally.count), percent(tally.count, cells_count),
                     mw(tally.total), mw(tally.leakage), percent(tally.total, whole)])
        summary["by_vt"][label] = tally_figures(tally)
    summary["by_vt"]["SRAM macros"] = tally_figures(macro_tally)
    rows.append(["SRAM macros", count(macro_tally.count), "", mw(macro_tally.total), mw(macro_tally.leakage),
                 percent(macro_tally.total, whole)])
    lines += list_table("Power by Vt flavour, %s (fill, decap and tap cells left out; estimates)" % run,
                        ["Flavour", "Cells", "Of the cells", "Total (mW)", "Leakage (mW)", "Share of %.1f mW" % whole],
                        rows)

    # Clock gates
    clock_frequency = {}
    for clock in FUNCTIONAL_CLOCKS:
        if clock not in activity:
            fail("no activity for port %s" % clock)
        clock_frequency[clock] = activity[clock][0] / 2
    if abs(clock_frequency["core_clk"] / core_frequency - 1) > 1e-3:
        fail("core_clk toggles at %.6g Hz in %s, not at %.6g Hz from the period"
             % (2 * clock_frequency["core_clk"], args.activity, 2 * core_frequency))
    clock_frequency["core_clk"] = core_frequency
    below = collections.defaultdict(list)
    for name, (clock, gate, _) in sinks.items():
        if gate is not None and kinds[name] == "flop":
            below[gate].append(name)
    shares = {}
    duties = {}
    for gate in gates:
        for pin in ("GCLK", "ENA"):
            if gate + "." + pin not in activity:
                fail("no activity for %s.%s" % (gate, pin))
        shares[gate] = activity[gate + ".GCLK"][0] / (2 * clock_frequency[gates[gate][0]])
        duties[gate] = activity[gate + ".ENA"][1]
    register_gates = sorted((name for name in gates if classes[name] == "gate"),
                            key=lambda name: (gate_group(name), name))
    summary["clock_gates"] = []
    rows = []
    group_rows = collections.OrderedDict()
    gated_flops = Tally()
    for gate in register_gates:
        clock = gates[gate][0]
        share = shares[gate]
        duty = duties[gate]
        flops = Tally()
        for name in below[gate]:
            flops.add(instances[name])
            gated_flops.add(instances[name])
        group = gate_group(gate)
        base = re.sub(r"\.u_icg$", "", gate)
        prefix = group.split("[*]")[0].rsplit(".", 1)[0] if "[*]" in group else group
        short = base[len(prefix) + 1:]
        rows.append([group, short, clock, percent(share, 1, 2), percent(duty, 1, 2),
                     count(flops.count), mw(flops.total), mw(instances[gate][4])])
        summary["clock_gates"].append({"gate": gate, "class": "gate", "group": group, "clock": clock,
                                       "share": share, "ena_duty": duty, "flops": flops.count,
                                       "flops_mw": flops.total, "gate_mw": instances[gate][4]})
        entry = group_rows.setdefault(group, {"gates": 0, "clock": clock, "flops": Tally(), "gate": 0.0,
                                              "shares": []})
        entry["gates"] += 1
        entry["gate"] += instances[gate][4]
        entry["shares"].append(share)
        for name in below[gate]:
            entry["flops"].add(instances[name])
    if gated_flops.count != class_tallies["flop_gated"].count:
        fail("%d flops below the gates, %d in the class" % (gated_flops.count, class_tallies["flop_gated"].count))
    rows.append(["**All gates**", count(len(register_gates)), "", "", "", count(gated_flops.count),
                 mw(gated_flops.total), mw(class_tallies["gate"].total)])
    lines += list_table("Clock gates of %s, with the pulses passed as a share of the gate's clock cycles "
                        "(GCLK toggle density / 2f), the ENA duty and the flops below each gate" % run,
                        ["Register group", "Gate", "Clock", "Pulses passed", "ENA duty", "Flops",
                         "Flops (mW)", "Gate (mW)"], rows)
    rows = []
    for group, entry in group_rows.items():
        lowest, highest = percent(min(entry["shares"]), 1, 2), percent(max(entry["shares"]), 1, 2)
        rows.append([group, count(entry["gates"]), entry["clock"],
                     lowest if lowest == highest else "%s to %s" % (lowest, highest),
                     count(entry["flops"].count), mw(entry["flops"].total), mw(entry["gate"])])
    rows.append(["**All**", count(len(register_gates)), "", "", count(gated_flops.count), mw(gated_flops.total),
                 mw(class_tallies["gate"].total)])
    lines += list_table("Clock gates by register group, %s (estimates)" % run,
                        ["Register group", "Gates", "Clock", "Pulses passed", "Flops", "Flops (mW)", "Gates (mW)"],
                        rows)

    # SRAM clock gates
    # A build that clocks its SRAMs through buffers has none, and then the
    # table is left out.
    gate_of = {macro: gate for gate, macro in sram_gates.items()}
    summary["srams"] = []
    rows = []
    gated_pins = []
    for name in macros:
        gate = gate_of.get(name)
        summary["srams"].append({"sram": name, "cell": design.master[name], "gate": gate,
                                 "clk_toggles_per_cycle": clock_density[name] / core_frequency,
                                 "clock_pin_mw": macro_split[name][0]})
        if gate is None:
            continue
        clock = gates[gate][0]
        gated_pins.append(macro_split[name][0])
        rows.append([name, gate, clock, percent(shares[gate], 1, 2), percent(duties[gate], 1, 2),
                     mw(macro_split[name][0]), mw(instances[gate][4])])
        summary["clock_gates"].append({"gate": gate, "class": "sram_gate", "group": gate_group(gate),
                                       "clock": clock, "share": shares[gate], "ena_duty": duties[gate],
                                       "flops": 0, "flops_mw": 0.0, "gate_mw": instances[gate][4], "sram": name})
    if rows:
        rows.append(["**All**", count(len(rows)), "", "", "", mw(math.fsum(gated_pins)),
                     mw(class_tallies["sram_gate"].total)])
        lines += list_table("SRAM clock gates of %s, with the pulses passed as a share of the gate's clock cycles, "
                            "the ENA duty and the clock pin of the SRAM that each gate drives (estimates)" % run,
                            ["SRAM", "Gate", "Clock", "Pulses passed", "ENA duty", "SRAM clock pin (mW)",
                             "Gate (mW)"], rows)

    # SRAM enables
    rows = []
    for name in macros:
        key = name + ".ce_in"
        if key not in activity:
            fail("no activity for %s" % key)
        density, duty = activity[key]
        clock_pin, other, switching, leakage = macro_split[name]
        rows.append([name, design.master[name], percent(duty, 1, 2), "%.1f" % (density / 1e6),
                     "%.4f" % (density / core_frequency), "%.3f" % (clock_density[name] / core_frequency),
                     mw(clock_pin), mw(other + switching + leakage), mw(allowance[name])])
    lines += list_table("SRAM enables and clocks of %s (estimates)" % run,
                        ["SRAM", "Cell", "ce_in duty", "ce_in toggles (M/s)", "ce_in toggles/cycle",
                         "clk toggles/cycle", "Clock pin (mW)", "Other Liberty (mW)", "Allowance (mW)"], rows)

    # Largest causes
    causes = collections.defaultdict(float)
    for name in design.order:
        key = classes[name]
        total = instances[name][4]
        if key == "macro":
            causes["SRAM clock pins"] += macro_split[name][0]
            causes["SRAM other pins and leakage"] += total - macro_split[name][0]
        elif key == "tree_core_clk":
            causes["core_clk tree, %s" % ("leaf buffers" if name in leaves else "upper levels and dummy loads")] \
                += total
        elif key in ("flop_gated", "flop_ungated", "logic"):
            label = {"flop_gated": "Flops behind a gate", "flop_ungated": "Ungated flops",
                     "logic": "Other logic"}[key]
            causes["%s, %s" % (label, unit_of[name])] += total
        else:
            causes[dict(CLASS_ROWS)[key]] += total
    if not close(math.fsum(causes.values()), whole):
        fail("the causes do not add up to the Liberty total")
    rows = [["", "SRAM fixed allowance (sign-off limits)", mw(allowance_total), "not in the share"]]
    for rank, (label, value) in enumerate(sorted(causes.items(), key=lambda item: -item[1])[:10], start=1):
        rows.append([str(rank), label, mw(value), percent(value, whole)])
    lines += list_table("Ten largest causes of %s, with flops and other logic split by unit (estimates)" % run,
                        ["Rank", "Cause", "Power (mW)", "Share of %.1f mW" % whole], rows)

    with open(args.out, "w") as handle:
        handle.write("\n".join(line.rstrip() for line in lines))
    say("power check of the report: %s" % power_status)
    say("wrote %s (%d lines)" % (args.out, len(lines)))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(summary, handle, indent=1)
            handle.write("\n")
        say("wrote %s (%s, %d classes, %d clock gates)" % (args.json, run, len(summary["by_class"]) - 1,
                                                          len(summary["clock_gates"])))
    print("power_breakdown: PASS, %.3f mW of cells and SRAM Liberty + %.1f mW allowance = %.3f mW as in %s"
          % (whole, allowance_total, figures["power_mw"], args.report), flush=True)


if __name__ == "__main__":
    main()
