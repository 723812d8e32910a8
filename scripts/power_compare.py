#!/usr/bin/env python3
"""Power of two cmsrx builds side by side."""

import argparse
import json
import math
import os

# The breakdown's parts agree with its totals to about 1e-6 mW
TOLERANCE_MW = 1e-5

GROUP_ROWS = [
    ("total_mw", "**Total (report)**"),
    ("internal_mw", "Internal"),
    ("switching_mw", "Switching"),
    ("leakage_mw", "Leakage"),
    ("liberty_mw", "Liberty total (cells and SRAMs)"),
    ("clock_mw", "Clock"),
    ("sequential_mw", "Sequential"),
    ("combinational_mw", "Combinational"),
    ("macro_mw", "Macro group (report)"),
    ("macro_liberty_mw", "Macro, Liberty part"),
    ("sram_clock_pins_mw", "SRAM clock pins, internal"),
    ("sram_other_pins_mw", "SRAM other pins, internal"),
    ("sram_outputs_mw", "SRAM outputs, switching"),
    ("sram_leakage_mw", "SRAM leakage"),
    ("macro_allowance_mw", "Macro, fixed allowance"),
]

# Rows of the class table, each the sum of one or more classes of the breakdown
CLASS_ROWS = [
    ("core_clk tree, leaf buffers", [("core_clk_tree", "leaves")]),
    ("core_clk tree, upper levels and dummy loads", [("core_clk_tree", "upper")]),
    ("Lane clock trees (lclk_i, lclk_q)", [("by_class", "tree_lclk_i"), ("by_class", "tree_lclk_q")]),
    ("hclk tree", [("by_class", "tree_hclk")]),
    ("SRAM clock drivers", [("by_class", "sram_driver")]),
    ("SRAM clock buffers", [("by_class", "sram_buffer")]),
    ("SRAM clock gates", [("by_class", "sram_gate")]),
    ("Register clock gates", [("by_class", "gate")]),
    ("Clock muxes and scan_clk feed", [("by_class", "mux")]),
    ("Flops behind a clock gate", [("by_class", "flop_gated")]),
    ("Ungated flops", [("by_class", "flop_ungated")]),
    ("Hold buffers", [("by_class", "hold")]),
    ("Spare cells", [("by_class", "spare")]),
    ("SRAM macros (Liberty)", [("by_class", "macro")]),
    ("Other logic", [("by_class", "logic")]),
]


def say(text):
    print("power_compare: " + text, flush=True)


def fail(text):
    raise SystemExit("power_compare: FAIL: " + text)


class Breakdown:
    def __init__(self, path):
        self.path = path
        if not os.path.isfile(path):
            fail("%s is missing" % path)
        with open(path) as handle:
            try:
                self.data = json.load(handle)
            except json.JSONDecodeError as error:
                fail("%s is not JSON: %s" % (path, error))
        self.run = self.text("run")
        say("read %s: %s, %.3f mW" % (path, self.run, self.number("groups", "total_mw")))

    def get(self, *keys):
        value = self.data
        for depth, key in enumerate(keys):
            if not isinstance(value, dict) or key not in value:
                fail("%s has no key %s" % (self.path, ".".join(str(part) for part in keys[:depth + 1])))
            value = value[key]
        return value

    def text(self, *keys):
        value = self.get(*keys)
        if not isinstance(value, str) or not value:
            fail("%s: %s is not a name" % (self.path, ".".join(keys)))
        return value

    def number(self, *keys):
        value = self.get(*keys)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            fail("%s: %s is not a number" % (self.path, ".".join(keys)))
        return value

    def entries(self, key, name_key, fields):
        found = self.get(key)
        if not isinstance(found, list) or not found:
            fail("%s: %s is not a list of entries" % (self.path, key))
        entries = {}
        for index, entry in enumerate(found):
            if not isinstance(entry, dict):
                fail("%s: %s[%d] is not an entry" % (self.path, key, index))
            for field in [name_key] + fields:
                if field not in entry:
                    fail("%s has no key %s[%d].%s" % (self.path, key, index, field))
            entries[entry[name_key]] = entry
        return entries


def mw(value):
    return "%.3f" % value


def change(before, after):
    difference = after - before
    return "0.000" if abs(difference) < 0.0005 else "%+.3f" % difference


def share(value):
    return "%.2f%%" % (100.0 * value)


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join(["---"] + ["--:"] * (len(header) - 1)) + "|"]
    for row in rows:
        lines.append("| " + " | ".join(row) + " |")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="JSON of the earlier run from power_breakdown.py --json")
    parser.add_argument("--after", required=True, help="JSON of the later run from power_breakdown.py --json")
    parser.add_argument("--out", required=True, help="Markdown file to write")
    args = parser.parse_args()

    # Read both breakdowns
    before = Breakdown(args.before)
    after = Breakdown(args.after)
    if before.run == after.run:
        names = ("%s, before" % before.run, "%s, after" % after.run)
    else:
        names = (before.run, after.run)
    titles = tuple(name[0].upper() + name[1:] for name in names)
    sides = (before, after)

    lines = ["# Power of %s against %s" % (before.run, after.run), "",
             "Generated by scripts/power_compare.py from %s and %s, which scripts/power_breakdown.py wrote from "
             "the sign-off outputs of each run. All figures are estimates at TT in mode func over the workload "
             "run." % (args.before, args.after), ""]
    header = ["%s (mW)" % titles[0], "%s (mW)" % titles[1], "Change (mW)"]

    # Power groups
    rows = []
    for key, label in GROUP_ROWS:
        values = [side.number("groups", key) for side in sides]
        rows.append([label, mw(values[0]), mw(values[1]), change(*values)])
    lines += ["## Power groups", ""] + table(["Group"] + header, rows)
    say("compared %d power groups" % len(rows))

    # By unit
    fields = ["cells", "total_mw"]
    units = [side.entries("by_unit", "unit", fields) for side in sides]
    order = list(units[0]) + [unit for unit in units[1] if unit not in units[0]]
    rows = []
    sums = [[], []]
    cells = [0, 0]
    for unit in order:
        row = [unit]
        values = []
        for index, side in enumerate(sides):
            entry = units[index].get(unit)
            if entry is None:
                row.append("0")
                values.append(0.0)
                continue
            row.append("{:,}".format(entry["cells"]))
            values.append(entry["total_mw"])
            sums[index].append(entry["total_mw"])
            cells[index] += entry["cells"]
        rows.append(row + [mw(values[0]), mw(values[1]), change(*values)])
    totals = [math.fsum(values) for values in sums]
    for index, side in enumerate(sides):
        if abs(totals[index] - side.number("groups", "liberty_mw")) > TOLERANCE_MW:
            fail("%s: the units add up to %.6f mW, not the Liberty total %.6f mW"
                 % (side.path, totals[index], side.number("groups", "liberty_mw")))
    rows.append(["**Total**", "{:,}".format(cells[0]), "{:,}".format(cells[1]), mw(totals[0]), mw(totals[1]),
                 change(*totals)])
    lines += ["## By unit", "", "The SRAMs' Liberty power is in their unit, and the allowance is not.", ""]
    lines += table(["Unit", "Cells, %s" % names[0], "Cells, %s" % names[1]] + header, rows)
    say("compared %d units" % len(order))

    # By cell class
    rows = []
    sums = [[], []]
    for label, parts in CLASS_ROWS:
        counts = []
        values = []
        for index, side in enumerate(sides):
            counts.append(sum(side.number(section, key, "cells") for section, key in parts))
            value = math.fsum(side.number(section, key, "total_mw") for section, key in parts)
            values.append(value)
            sums[index].append(value)
        rows.append([label, "{:,}".format(counts[0]), "{:,}".format(counts[1]), mw(values[0]), mw(values[1]),
                     change(*values)])
    totals = [side.number("groups", "liberty_mw") for side in sides]
    for index, side in enumerate(sides):
        rest = totals[index] - math.fsum(sums[index])
        if abs(rest - side.number("by_class", "physical", "total_mw")) > TOLERANCE_MW:
            fail("%s: the classes leave %.6f mW of the Liberty total unlisted" % (side.path, rest))
    rows.append(["**Liberty total**", "", "", mw(totals[0]), mw(totals[1]), change(*totals)])
    lines += ["## By cell class", ""]
    lines += table(["Class", "Cells, %s" % names[0], "Cells, %s" % names[1]] + header, rows)
    say("compared %d cell classes" % len(CLASS_ROWS))

    # SRAM clock gates
    srams = [side.entries("srams", "sram", ["gate", "clock_pin_mw"]) for side in sides]
    shares = []
    for index, side in enumerate(sides):
        gates = side.entries("clock_gates", "gate", ["class", "share"]) if side.get("clock_gates") else {}
        found = {}
        for gate, entry in gates.items():
            if entry["class"] == "sram_gate":
                found[gate] = entry["share"]
        for name, entry in srams[index].items():
            if entry["gate"] is not None and entry["gate"] not in found:
                fail("%s: SRAM %s has gate %s, which is not among the SRAM clock gates"
                     % (side.path, name, entry["gate"]))
        shares.append(found)
    rows = []
    for name in list(srams[0]) + [name for name in srams[1] if name not in srams[0]]:
        row = [name]
        values = []
        for index in range(2):
            entry = srams[index].get(name)
            if entry is None:
                row.append("no SRAM")
                values.append(0.0)
            else:
                row.append("no gate" if entry["gate"] is None else share(shares[index][entry["gate"]]))
                values.append(entry["clock_pin_mw"])
        rows.append(row + [mw(values[0]), mw(values[1]), change(*values)])
    lines += ["## SRAM clock gates", "",
              "A gate's share is the core_clk cycles in which it passes a pulse to its SRAM. An SRAM without a "
              "gate is clocked in every cycle.", ""]
    lines += table(["SRAM", "Gate share, %s" % names[0], "Gate share, %s" % names[1],
                    "Clock pin, %s (mW)" % names[0], "Clock pin, %s (mW)" % names[1], "Change (mW)"], rows)
    say("compared the clocks of %d SRAMs, %d and %d of them gated"
        % (len(rows), len(shares[0]), len(shares[1])))

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    say("wrote %s (%d lines), total %.3f mW to %.3f mW"
        % (args.out, len(lines), before.number("groups", "total_mw"), after.number("groups", "total_mw")))


if __name__ == "__main__":
    main()
