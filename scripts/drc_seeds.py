#!/usr/bin/env python3
# Seeds for the sign-off DRC draws that reach the windows not yet checked
#
# The sign-off's drc check on a large ASAP7 die runs the deck on a fifth of
# its 10 um windows. Its draw is an exponential race weighted by the signal
# shapes in each window: a window's rank is E / (shapes + max / 100 + 1),
# with E = -ln(u) and u from SHA-256 of "top seed (column, row)", and the
# lowest ranks are checked. Windows over the SRAMs hold few signal shapes, so
# a random seed draws one of them about once in two hundred tries.
#
# This script counts signal shapes per window from the routed DEF (segments,
# patches and three shapes for each via, at their lower left corner, as an
# estimate of the sign-off's own count), predicts each seed's draw, and picks
# seeds greedily so that each adds the most windows not yet checked. It only
# proposes seeds: the windows that a drc run did check are counted from its
# clips by scripts/drc_windows.py, and only those are recorded.

import argparse
import hashlib
import math
import re
import sys

import numpy as np

WINDOW_UM, AT_LEAST = 10.0, 36


def die_box(gds):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(gds)
    box = layout.top_cell().dbbox()
    return box.left, box.bottom, box.right, box.top


def signal_shapes(def_path):
    """Lower left corners (um) of the signal shapes in the DEF's NETS section."""
    text = open(def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    found = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.M | re.S)
    if not found:
        raise SystemExit("drc_seeds: %s has no NETS section" % def_path)
    points = []
    for entry in re.split(r"\s;$", found[1], flags=re.M):
        if "ROUTED" not in entry:
            continue
        for path in re.split(r"\n\s+(?:NEW|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)) ", entry)[1:]:
            words = re.findall(r"\([^)]*\)|\S+", path.split(" + ")[0])
            last = None
            index = 1
            while index < len(words):
                word = words[index]
                if word[0] == "(":
                    x, y = word.split()[1:3]
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    if last is not None and point != last:
                        points.append((min(last[0], point[0]), min(last[1], point[1])))
                    last = point
                elif word == "RECT":
                    x0, y0, x1, y1 = map(int, words[index + 1].split()[1:-1])
                    points.append((last[0] + min(x0, x1), last[1] + min(y0, y1)))
                    index += 1
                elif word in ("MASK", "TAPERRULE"):
                    index += 1
                elif word in ("TAPER", "VIRTUAL"):
                    pass
                elif last is not None:
                    points += [last] * 3
                index += 1
    if not points:
        raise SystemExit("drc_seeds: no routed signal wire in %s" % def_path)
    return np.array(points, dtype=float) / units


def race(top, seed, squares):
    """E = -ln(u) for each window of one seed."""
    values = []
    for square in squares:
        draw = int.from_bytes(hashlib.sha256(f"{top} {seed} {square}".encode()).digest()[:6]) + 1
        values.append(-math.log(draw / 2 ** 48))
    return np.array(values)


def main():
    parser = argparse.ArgumentParser(description="Seeds for the drc draws")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF")
    parser.add_argument("--gds", required=True, help="the GDS that drc reads (its bounding box)")
    parser.add_argument("--top", default="cmsrx")
    parser.add_argument("--covered", nargs="*", default=[], help="drc folders already run")
    parser.add_argument("--candidates", type=int, default=20000, help="seeds 1..N to consider")
    parser.add_argument("--pick", type=int, default=8)
    parser.add_argument("--check", type=int, help="print the predicted windows of this seed and stop")
    arguments = parser.parse_args()

    left, bottom, right, top = die_box(arguments.gds)
    columns, lines = math.ceil((right - left) / WINDOW_UM), math.ceil((top - bottom) / WINDOW_UM)
    xs, ys = np.linspace(left, right, columns + 1), np.linspace(bottom, top, lines + 1)
    shapes = signal_shapes(arguments.def_path)
    wires = np.histogram2d(shapes[:, 0], shapes[:, 1], (xs, ys))[0]
    squares = list(np.ndindex(columns, lines))
    weight = np.array([wires[square] + wires.max() / 100 + 1 for square in squares])
    count = max(AT_LEAST, math.ceil(columns * lines / 5))
    print("die %.3f x %.3f um: %d x %d windows, %d a draw; %d signal shapes" % (
        right - left, top - bottom, columns, lines, count, len(shapes)))

    def drawn(seed):
        ranks = race(arguments.top, seed, squares) / weight
        return set(squares[i] for i in np.argsort(ranks)[:count])

    if arguments.check is not None:
        print(" ".join("%d,%d" % square for square in sorted(drawn(arguments.check))))
        return 0

    covered = set()
    if arguments.covered:
        sys.path.insert(0, __file__.rsplit("/", 1)[0])
        from drc_windows import windows
        for folder in arguments.covered:
            covered |= windows(folder)
    print("covered so far: %d of %d" % (len(covered), len(squares)))
    draws = {seed: drawn(seed) for seed in range(1, arguments.candidates + 1)}
    for _ in range(arguments.pick):
        seed = max(draws, key=lambda seed: (len(draws[seed] - covered), -seed))
        new = draws.pop(seed) - covered
        covered |= new
        print("seed %d: %d new, %d predicted (%.1f%%)" % (seed, len(new), len(covered), 100.0 * len(covered) / len(squares)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
