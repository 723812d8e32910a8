#!/usr/bin/env python3
"""Four-state reset check of the cmsrx RTL."""

import argparse
import os
import re
import subprocess
import sys

CONTROL = re.compile(r"(_valid|_last|_abort|^ahb_hreadyout|^ahb_hresp)$")
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)\s*,?\s*(//.*)?$")

# Clock periods and first edges in ns
CLOCKS = {"core_clk": (0.9411, 0.0), "lclk_i": (1.1574, 0.1), "lclk_q": (1.1574, 0.5), "hclk": (4.0, 0.2),
          "scan_clk": (10.0, 0.3)}
RESET_NS = 60
JUDGE_NS = 40
RUN_NS = 3000


def fail(text):
    print("reset_state: FAIL, %s" % text)
    sys.exit(1)


def read_ports(path):
    with open(path) as source:
        text = source.read()
    header = re.search(r"^module cmsrx\b.*?\)\s*\(\n(.*?)^\);", text, re.M | re.S)
    if not header:
        fail("no port list of cmsrx in %s" % path)
    ports = []
    for line in header.group(1).splitlines():
        if not line.strip() or line.strip().startswith("//"):
            continue
        match = PORT.match(line)
        if not match:
            fail("unread port line in %s: %s" % (path, line.strip()))
        ports.append((match.group(1), int(match.group(2) or 0) + 1, match.group(3)))
    return ports


def write_bench(path, ports, controls):
    lines = ["`timescale 1ns/1ps", "module reset_state_bench;", "  reg rst_n = 0;", "  reg hresetn = 0;",
             "  reg ready = 0;", "  reg judging = 0;"]
    for name in CLOCKS:
        lines.append("  reg %s = 0;" % name)
    connections = []
    for direction, width, name in ports:
        if direction == "output":
            lines.append("  wire [%d:0] %s;" % (width - 1, name))
            connections.append(".%s(%s)" % (name, name))
        elif name in CLOCKS or name in ("rst_n", "hresetn"):
            connections.append(".%s(%s)" % (name, name))
        elif name.endswith("_ready"):
            connections.append(".%s(ready)" % name)
        elif name == "ahb_hready":
            connections.append(".%s(1'b1)" % name)
        else:
            connections.append(".%s(%d'd0)" % (name, width))
    lines.append("  cmsrx dut (%s);" % ", ".join(connections))

    # Run each clock from its own phase
    for name, (period, phase) in CLOCKS.items():
        lines.append("  initial begin #%.4f; forever #%.4f %s = ~%s; end" % (phase, period / 2, name, name))

    # Report each control output the first time it is unknown
    for name in controls:
        lines += ["  reg seen_%s = 0;" % name,
                  "  always @(negedge core_clk or negedge hclk)",
                  "    if (judging && !seen_%s && $isunknown(%s)) begin" % (name, name),
                  "      seen_%s = 1;" % name,
                  "      $display(\"unknown %s %%0.3f\", $realtime);" % name,
                  "    end"]
    lines += ["  initial begin",
              "    #%d judging = 1;" % JUDGE_NS,
              "    $display(\"judging from %d ns, resets low\");" % JUDGE_NS,
              "    #%d rst_n = 1; hresetn = 1;" % (RESET_NS - JUDGE_NS),
              "    $display(\"resets released at %d ns\");" % RESET_NS,
              "    #%d ready = 1;" % (RUN_NS // 2),
              "    $display(\"ready raised at %d ns\");" % (RESET_NS + RUN_NS // 2),
              "    #%d $display(\"done\");" % (RUN_NS - RUN_NS // 2),
              "    $finish;",
              "  end",
              "endmodule"]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="RTL file of cmsrx")
    parser.add_argument("--files", nargs="+", required=True, help="RTL, models and cells")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    for path in [args.top] + args.files:
        if not os.path.isfile(path):
            fail("%s is missing" % path)

    # Find the control outputs
    ports = read_ports(args.top)
    controls = [name for direction, _, name in ports if direction == "output" and CONTROL.search(name)]
    for kind in ("_valid", "_last", "_abort", "ahb_hreadyout", "ahb_hresp"):
        if not any(name.endswith(kind) for name in controls):
            fail("no control output ending in %s among the ports of cmsrx" % kind)
    print("reset_state: %d ports, control outputs %s" % (len(ports), " ".join(controls)))

    # Compile the RTL with a generated bench
    bench = os.path.join(args.work, "reset_state_bench.sv")
    write_bench(bench, ports, controls)
    program = os.path.join(args.work, "reset_state.vvp")
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "reset_state_bench", bench] + args.files,
                                 capture_output=True, text=True)
    with open(os.path.join(args.work, "compile.log"), "w") as log:
        log.write(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode != 0:
        errors = [line for line in compile_run.stderr.splitlines() if "error" in line.lower()]
        fail("iverilog does not compile the RTL:\n%s" % "\n".join(errors[:20] or compile_run.stderr.splitlines()[-20:]))
    print("reset_state: compiled %d files" % len(args.files))

    # Simulate and read the bench's lines
    simulation = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=1800)
    with open(os.path.join(args.work, "reset_state.log"), "w") as log:
        log.write(simulation.stdout + simulation.stderr)
    unknown = []
    finished = False
    for line in simulation.stdout.splitlines():
        words = line.split()
        if line.startswith(("judging from", "resets released", "ready raised")):
            print("reset_state: %s" % line)
        elif len(words) == 3 and words[0] == "unknown":
            unknown.append((words[1], float(words[2])))
        elif line == "done":
            finished = True
        elif "$finish called" in line or not line.strip():
            continue
        else:
            fail("unread simulator line: %s" % line)
    if simulation.returncode != 0 or not finished:
        fail("the simulation did not finish:\n%s" % simulation.stderr[-2000:])
    for name, time in unknown:
        print("  MISS %s unknown at %.3f ns" % (name, time))
    if unknown:
        fail("%d of %d control outputs unknown after reset" % (len(unknown), len(controls)))
    print("reset_state: PASS, %d control outputs known from %d ns to %d ns" % (len(controls), JUDGE_NS, RESET_NS + RUN_NS))


if __name__ == "__main__":
    main()
