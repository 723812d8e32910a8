#!/usr/bin/env python3
"""Scan shift simulation of a cmsrx netlist."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys

CHAINS = 16
SUFFIXES = ("R", "L", "SL")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def fail(text):
    print("scan_shift: FAIL, %s" % text)
    sys.exit(1)


def read_chains(path):
    chains = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            header = re.match(r"chain (\d+) (\w+) (\d+)$", line.rstrip())
            stage = re.match(r"  (\S+)$", line.rstrip())
            if header:
                current = int(header.group(1))
                chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "stages": []}
            elif stage and current is not None:
                chains[current]["stages"].append(stage.group(1).replace("\\", ""))
            else:
                fail("unread line %d of %s: %r" % (number, path, line.rstrip()))
    if sorted(chains) != list(range(CHAINS)):
        fail("%s lists chains %s, not 0 to %d" % (path, sorted(chains), CHAINS - 1))
    for index, chain in chains.items():
        if len(chain["stages"]) != chain["length"] or not chain["stages"]:
            fail("chain %d lists %d stages under a count of %d" % (index, len(chain["stages"]), chain["length"]))
    return chains


def read_scan_flops(path):
    with open(path) as netlist:
        text = netlist.read()
    if not re.search(r"^module cmsrx\b", text, re.M):
        fail("%s holds no module cmsrx" % path)
    flops = set()
    for match in re.finditer(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\(", text, re.M):
        flops.add(match.group(1).lstrip("\\"))
    return flops


def reference(name):
    return "dut.%s.QN" % (name if SIMPLE_NAME.match(name) else "\\" + name + " ")


def write_cells(cell_dir, path):
    # Take the kit's RVT models and repeat each module for the other threshold
    # voltages. Flop outputs get 10 ps, so that a zero-delay clock path of
    # several gates cannot race the data of the stage before.
    primitives = {}
    modules = []
    sources = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(cell_dir, "empty.v")]
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        modules += re.findall(r"^module \w+_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S)
    if len(modules) < 100 or "altos_dff" not in primitives:
        fail("the cell models in %s were not read (%d modules)" % (cell_dir, len(modules)))
    with open(path, "w") as cells:
        cells.write("`timescale 1ns/1ps\n`celldefine\n")
        cells.write("\n".join(primitives.values()) + "\n")
        for module in modules:
            module = re.sub(r"buf \((QN?), (int_fwire_I\w+)\)", r"buf #0.01 (\1, \2)", module)
            for suffix in SUFFIXES:
                cells.write(re.sub(r"^module (\w+)_ASAP7_75t_R\b", r"module \1_ASAP7_75t_%s" % suffix, module) + "\n")
        cells.write("`endcelldefine\n")
    print("scan_shift: %d cell models for %s in %s" % (len(modules), "/".join(SUFFIXES), path))


def write_bench(path, chains, patterns, cycles, peeks):
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;", "  reg scan_clk = 0;", "  reg [15:0] scan_in = 0;",
             "  wire [15:0] scan_out;", "  integer cycle;"]
    for index in range(CHAINS):
        lines.append("  reg [%d:0] pattern_%d = %d'b%s;" % (cycles - 1, index, cycles,
                                                            "".join(str(bit) for bit in reversed(patterns[index]))))
    lines += ["  cmsrx dut (.scan_clk(scan_clk), .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in),",
              "    .scan_out(scan_out), .core_clk(1'b0), .lclk_i(1'b0), .lclk_q(1'b0), .hclk(1'b0),",
              "    .rst_n(1'b0), .hresetn(1'b0), .lane_i_data(12'b0), .lane_i_valid(1'b0), .lane_q_data(12'b0),",
              "    .lane_q_valid(1'b0), .ahb_hsel(1'b0), .ahb_haddr(12'b0), .ahb_htrans(2'b0), .ahb_hwrite(1'b0),",
              "    .ahb_hsize(3'b0), .ahb_hready(1'b1), .ahb_hwdata(32'b0), .dm_chip_ready(1'b1),",
              "    .dm_est_ready(1'b1), .dm_hdr_ready(1'b1));",
              "  initial begin",
              "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles]
    for index in range(CHAINS):
        lines.append("      scan_in[%d] = pattern_%d[cycle];" % (index, index))
    lines += ["      #4 scan_clk = 1;", "      #5 scan_clk = 0;", "      #1 $display(\"out %0d %b\", cycle + 1, scan_out);",
              "      if (cycle + 1 >= %d && cycle + 1 < %d) begin" % (peeks[0], peeks[-1] + 1)]
    for index, chain in chains.items():
        bits = ", ".join(reference(name) for name in chain["stages"])
        lines.append("        $display(\"chain %d %%0d %%b\", cycle + 1, {%s});" % (index, bits))
    lines += ["      end", "    end", "    $display(\"done\");", "    $finish;", "  end", "endmodule"]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the flow")
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--models", nargs="+", required=True, help="SRAM models")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Read the chains and match them with the netlist
    for path in [args.netlist, args.chains] + args.models:
        if not os.path.isfile(path):
            fail("%s is missing" % path)
    chains = read_chains(args.chains)
    for index, chain in sorted(chains.items()):
        print("scan_shift: chain %d on %s, %d stages" % (index, chain["clock"], chain["length"]))
    # The spare flops stay off the chains
    flops = read_scan_flops(args.netlist)
    spares = {name for name in flops if name.startswith("spare_")}
    flops -= spares
    listed = [name for chain in chains.values() for name in chain["stages"]]
    if spares & set(listed):
        fail("the chains hold %d spare flops, such as %s" % (len(spares & set(listed)), sorted(spares & set(listed))[0]))
    missing = [name for name in listed if name not in flops]
    if missing:
        fail("%d chain stages are not in the netlist, such as %s" % (len(missing), missing[0]))
    if len(set(listed)) != len(listed) or set(listed) != flops:
        fail("the chains hold %d stages (%d distinct) for %d scan flops" % (len(listed), len(set(listed)), len(flops)))
    print("scan_shift: %d scan flops, each on one chain" % len(flops))

    # Build the bench
    cells = os.path.join(args.work, "cells.v")
    write_cells(args.cells, cells)
    longest = max(chain["length"] for chain in chains.values())
    cycles = 2 * longest + 16
    generator = random.Random(7)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    # Look at every stage in several cycles once the longest chain is full,
    # because one look misses a swapped pair of stages half the time.
    peeks = list(range(longest, longest + 8))
    bench = os.path.join(args.work, "scan_shift_bench.v")
    write_bench(bench, chains, patterns, cycles, peeks)

    # Compile and simulate
    program = os.path.join(args.work, "scan_shift.vvp")
    print("scan_shift: compiling %s" % args.netlist)
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "scan_shift_bench", bench, cells,
                                  args.netlist] + args.models, capture_output=True, text=True)
    if compile_run.returncode != 0:
        fail("iverilog stopped:\n%s" % compile_run.stderr[-3000:])
    print("scan_shift: shifting %d cycles" % cycles)
    simulation = subprocess.run(["vvp", "-n", program], capture_output=True, text=True)
    with open(os.path.join(args.work, "scan_shift.log"), "w") as log:
        log.write(simulation.stdout + simulation.stderr)
    if simulation.returncode != 0 or "done" not in simulation.stdout.split("\n"):
        fail("vvp stopped:\n%s" % (simulation.stdout + simulation.stderr)[-3000:])

    # Compare each stage after the first load, and each chain's output
    outputs = {}
    stages = {}
    for line in simulation.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "out":
            outputs[int(words[1])] = words[2]
        elif len(words) == 4 and words[0] == "chain":
            stages[(int(words[1]), int(words[2]))] = words[3]
        elif line not in ("done", "") and "$finish called" not in line:
            fail("unread simulator line: %s" % line)
    if len(outputs) != cycles or len(stages) != CHAINS * len(peeks):
        fail("the simulation printed %d of %d cycles and %d of %d chain states"
             % (len(outputs), cycles, len(stages), CHAINS * len(peeks)))
    for (index, peek), bits in stages.items():
        if len(bits) != chains[index]["length"]:
            fail("chain %d printed %d of %d stages" % (index, len(bits), chains[index]["length"]))
    misses = 0
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        pattern = patterns[index]
        wrong = sorted({k for peek in peeks for k in range(length)
                        if stages[(index, peek)][k] != str(pattern[peek - 1 - k] ^ ((k + 1) & 1))})
        flushed = [t for t in range(length, cycles + 1)
                   if outputs[t][CHAINS - 1 - index] != str(pattern[t - length] ^ (length & 1))]
        if wrong or flushed:
            misses += 1
            where = "stage %d (%s)" % (wrong[0], chain["stages"][wrong[0]]) if wrong else "none"
            print("  MISS chain %d: %d stages wrong after %d to %d shifts, first %s; %d of %d bits wrong at scan_out[%d]"
                  % (index, len(wrong), peeks[0], peeks[-1], where, len(flushed), cycles + 1 - length, index))
        else:
            print("  ok   chain %d: %d stages loaded %d times, %d bits flushed to scan_out[%d]"
                  % (index, length, len(peeks), cycles + 1 - length, index))
    if misses:
        fail("%d of %d chains do not shift" % (misses, CHAINS))
    print("scan_shift: PASS, %d chains and %d stages shift" % (CHAINS, len(listed)))


if __name__ == "__main__":
    main()
