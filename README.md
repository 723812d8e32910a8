# Nidd-CMSRX

Nidd-CMSRX is the common-mode signaling receiver of a 60 GHz wireless-video
baseband. It takes the I and Q lanes of the ADC, finds the common-mode
preamble, locks out the carrier frequency offset, estimates a 128-tap channel,
decodes the RS(33,17) header and hands the corrected chip stream, the estimate
and the header to the payload demodulator. It is one flat level, `cmsrx`, in
ASAP7 at 1.0625 GHz (941.1 ps) at the SS corner, with ten SRAM macros.

**Status: signed off, release 1.2 (commit 2d6268c), with one bar of the
release missed (hold buffers).** `make signoff THREADS=8` from a clean
checkout of commit 2d6268c (run 14) gives `SIGNOFF PASS cmsrx: 29 passed; not
applicable: lock, antenna, levels, faults, record` (frozen among them; the
lock had nothing to compare in that clone). `signoff run signoff/cmsrx.toml
--release` on the same build, with the locked limits beside it, gives
`SIGNOFF PASS cmsrx: 31 passed; not applicable: antenna, levels, faults`.
signoff/pending holds one row of the project's own: the hold-buffer count,
which went backwards from release 1.1 (see "What is open"). There is no
tb/pending. Every figure below comes from run 14 unless it names another run.
Run 13 built the same design and gave the same figures before its machine was
lost.

Main has moved on from release 1.2 by one flow change (commit 6f2faa4): the
SRAMs are clocked one branch above their registers, which saves hold buffers
on their inputs. Run 18 built it from a clean checkout with `make signoff
THREADS=8` and gave `SIGNOFF PASS cmsrx: 30 passed; not applicable: antenna,
levels, faults, record`, with 2,405 hold buffers, func setup +31.6 ps at SS,
hold +8.0 ps at FF in both modes, and core_clk's latest arrival 335.9 ps and
skew 50.3 ps at SS ([runs/r18_sram_clock.rst](runs/r18_sram_clock.rst)). The
release bars and the DRC draws beyond the default one have not been run on
that build, so it is not a release yet.

<img src="runs/r13_units.png" width="260" alt="cmsrx, final database of run 13, cells coloured by unit">

The picture shows run 13's routed cells coloured by unit beside the SRAM
macros, the lane fences and the pins (flow/picture.py --units). Run 14's
final database has the same cells, wires and figures.

## Release 1.2

Release 1.2 of cmsrx is commit 2d6268c. Its design, bench, constraints,
flow and sign-off configuration equal those of commit 6e09180. It was built
from a clean checkout and signed off in run 14, and that run's record landed
after it (runs/signoff.csv and runs/lane_clocks.rst as the run wrote them,
[runs/r14_release.rst](runs/r14_release.rst), and run 13's figures in
[runs/r13_release.rst](runs/r13_release.rst)). The release bars passed on
run 14's build:

    signoff run signoff/cmsrx.toml --release -j 8 --out build/signoff/release
    SIGNOFF PASS cmsrx: 31 passed; not applicable: antenna, levels, faults

What changed from release 1.1 (commit 097b9fb, run 10) for the chip team:

- Function. The frequency loop takes its angle from the first half of each
  SYNC correlation window and applies a quarter of the measured offset per
  repetition (LOOP_SHIFT = 1 now means a gain of 1/4). Release 1.1 lost the
  frequency when a reflection arrived before the strongest path on an odd tap
  (FREQ_WORD up to 102 LSB off in the model, 96 LSB and a lost header in the
  bench); with release 1.2 the model keeps FREQ_WORD within 14 LSB of the
  offset over the specified channel set without noise and 21 LSB with noise
  of rms 1.5
  (*Nidd-CMSRX specification*, Angle from the first half and Frequency
  accuracy; runs/frequency_sweep.rst). Registers, ports, port timing, the loop
  latency (16 of 18 cycles) and two chips per cycle are unchanged.
- Outline, pins, pin order and the ten macros' places are release 1.1's. The
  sign-off's frozen check holds the final layout to a start cut from release
  1.1's final database (signoff/release_1_1_start.def, written by
  flow/release_start.tcl); everything else was implemented again.
- Timing views: the block was implemented again, so take every view from
  this release (`make views`); the constraints and port budgets are
  unchanged, and the figures are in the table below.
- Spare cells: 620 cells in 62 clusters of ten (inverters, NAND2, NOR2, AOI21,
  OAI21, an AO22 as mux, a scan flop and a clock gate), inputs tied low,
  named `spare_NN_kind` ([doc/integration.rst](doc/integration.rst), Spare
  cells). A later functional fix can be made in metal alone.
- The three unloaded repeaters on scan inputs of release 1.1 are gone; the
  scan restitch removes such cells.
- Scan: 16 chains with 11,584 stages (101 more). The lane and hclk chains
  sit on other ports than in release 1.1 (lclk_i on chain 0, lclk_q on
  chain 1, hclk on chain 7), so scan patterns of release 1.1 do not apply
  ([doc/integration.rst](doc/integration.rst), Test).

What the chip team takes:

- the views that `make views` writes from the final database (GDS, LEF
  abstract, Liberty at SS and FF with minimum views, netlists with and without
  supplies, SPEF at SS and FF, the SDC of each mode), and the committed
  abstract views/cmsrx.lef, which the sign-off holds equal to the built one;
- constraints/func.sdc and constraints/shift.sdc, the signed-off constraints;
- the pin-order file flow/pin_order.txt;
- the integration notes [doc/integration.rst](doc/integration.rst) and the
  per-lane report [runs/lane_clocks.rst](runs/lane_clocks.rst).

Not applicable in the release run: antenna (the kit has no antenna rules),
levels (no hardened block inside), faults (no planted fault is listed). The
items that stand are listed under "What is open"; none of them fails a
sign-off check.

## Release 1.1

Release 1.1 is commit 097b9fb: the RTL of fb87f43 with the constraints, flow,
bench and sign-off configuration of commit 1dfe06d, built from a clean
checkout and signed off in run 10 ([runs/r10_release.rst](runs/r10_release.rst)),
with SIGNOFF PASS in the sign-off (29 passed) and in the release bars (30
passed). It differs from release 1.0 (commit fa85009, run 7) by the ECO stage
on the routed database (flow/eco.tcl, [runs/r09_eco.rst](runs/r09_eco.rst)).

## RTL freeze

The RTL was frozen at commit fb87f43 for releases 1.0 and 1.1. Release 1.2
changes it once, in commit 9721ced, for a failing bench run: the spread run's
two-path frames (commit b34ef1f) ended 96 and 40 LSB off on the frozen RTL.
The change touches the correlator (it hands on the first half of its window),
the detector (which feeds that half to the CORDIC) and the loop filter (gain).
The outline follows from 53% utilization of the netlist of fb87f43 (58,292
cells, run 2) and stays fixed:

| | Width (um) | Height (um) |
|---|---|---|
| Core | 143.046 | 200.340 |
| Die | 147.366 | 204.660 |

The core starts 2.16 um inside the die on every side (flow/outline.mk,
generated by flow/floorplan.py). Later RTL changes need a reason from a
report, a review or a failing test, written in the commit.

## Targets

Figures name their run (runs/) and commit. Figures that rest on the SRAMs'
typical-only timing and power views are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk period at SS (0.63 V, 100 C), func | 941.1 ps | setup +32.0 ps (SS), hold +32.2 / +16.7 / +8.0 ps (SS / TT / FF), extracted (estimate) | run 14, signoff |
| Scan shift mode, 10 ns | setup and hold met | setup +290.5 ps (SS), hold +32.2 / +16.7 / +8.0 ps (SS / TT / FF) | run 14, signoff |
| Throughput | 2 chips per core cycle, sustained | `FIGURE chips_per_cycle 2.0000` | bench run throughput, run 14 |
| Frequency accuracy | 32 LSB of fw (the RAKE tracker's slew), bench 24 LSB | model over the channel set: 14 LSB without noise, 21 LSB at noise rms 1.5; bench: 16 LSB at most | runs/frequency_sweep.rst, bench |
| Cells | about 50,000, fingers 4 to 12 | 58,992 synthesized at four fingers; 62,460 logic cells routed, 620 of them spares | run 14 |
| core_clk insertion and skew, SS / FF | 350 ps, 80 ps | 335.7 / 244.0 ps, 45.8 / 41.9 ps | run 14, checks/clock_tree.tcl |
| Lane clock insertion, spread, per-bit mismatch, SS | 120, 20, 40 ps | 83.9, 1.0, 18.2 ps | run 14, [runs/lane_clocks.rst](runs/lane_clocks.rst) |
| Same at FF | 120, 20, 40 ps | 51.1, 1.2, 17.7 ps | run 14, [runs/lane_clocks.rst](runs/lane_clocks.rst) |
| Lane registers within 57.9 ps of their clock's mean, SS, TT, FF | 57.9 ps | pass | run 14, signoff clocks |
| SLVT share | at most 35% of instances | 10.7% of 62,460 logic cells | run 14, checks/slvt_share.tcl |
| Hold buffers | about 2,000 (aim); at most 2,506 (release 1.1) for release 1.2 | 2,622 (missed, signoff/pending); 2,405 in run 18 on main, not released | run 14, [runs/r14_release.rst](runs/r14_release.rst) |
| Spare cells | about 1% of the cells | 620 cells in 62 clusters | run 14, flow/spare_cells.tcl |
| Outline, pins, pin order, macros | as release 1.1 | 0 changes | run 14, signoff frozen |
| Power, TT, workload | none set | 80.0 mW (estimate: it rests on the SRAMs' power views and the specification's allowance for them) | run 14, signoff |
| Static IR drop per rail | 3% | 1.69% VDD, 1.42% VSS, at TT (estimate) | run 14, signoff |
| Utilization at start | 53% | 54.05% with taps and spares | run 14, checks/utilization.tcl |
| Die area (goal) | at most 30,160 um2 | 30,159.9 um2 | outline, signoff goals |
| Signal layers | M1 to M7 | M2 to M7; supply mesh to M9 | run 14, signoff routing |
| DRC, LVS | clean | pass (LVS traces metal to the cells' pins; the kit has no device deck); DRC on 260 of the 315 windows (82.5%) in 13 draws, no marker judged | run 14, signoff |
| Mutants | 85% of all, 70% of control | 27 of 30, 20 of 20 | run 14, signoff mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed (lock not compared in that clone), then with `--release` SIGNOFF PASS, 31 passed (lock and record among them) | run 14, signoff |

## What is open

Nothing fails a sign-off check. These items stand:

- Hold buffers: 2,622 in release 1.2 (run 14), against 2,506 in release 1.1
  (the bar for this release) and an aim of about 2,000, and signoff/pending
  lists it. All of the increase is in the first hold repair after the clock
  tree, on registers whose leaves arrive late and on the SRAM inputs (50 ps
  of hold each), u_estimate0's above all
  ([runs/r14_release.rst](runs/r14_release.rst)). Main clocks the SRAMs one
  branch earlier, and its run 18 has 2,405
  ([runs/r18_sram_clock.rst](runs/r18_sram_clock.rst)); the miss stands until
  a release is made from it, with the release bars and the DRC draws on its
  build.
- DRC beyond the default draw: 13 draws (the default and 12 seeds chosen by
  scripts/drc_seeds.py) ran the deck on 260 of the die's 315 windows (82.5%)
  of run 14's GDS, with no marker in a judged rule. The 55 windows left are
  mostly over the eight buffer SRAMs, which the draw seldom takes
  ([runs/r14_release.rst](runs/r14_release.rst)).
- Functional margins of the new loop (tb/plan.rst, Known weaknesses): the
  model's worst error over the channel set is 21 LSB with noise, close to the
  bench's 24 LSB; only the committed cases have been run on the RTL; the
  early-path frame of full_scale ends 16 LSB off at a threshold of 95% of its
  first peak; mutant 95 is caught through the clock phases of one run.
- Margins: core_clk's latest arrival leaves 14.3 ps of its 350 ps at SS
  (335.7 ps); hold at FF is 8.0 ps in both modes, exactly the ECO stage's
  target.
- The ECO stage only swaps flavours, which need no placement or routing. An
  ECO that adds or resizes cells (hold buffers, larger flops) would need
  incremental routing; one such attempt was dropped when the detailed router
  routed every net again on top of the existing wires
  (runs/r05_closure_structures.rst). The stage guards the mode that is not
  loaded with a table of per-cell slacks less the change in the loaded mode,
  an estimate, and it does not load TT; the sign-off times both modes at
  every corner.
- The shift-mode script of the flow (flow/shift_mode.tcl) sets SE on every
  scan flop, the 62 spare flops among them, whose SE is tied low; STA warns
  (STA-1521) once for each in every shift session. The sign-off's shift
  constraints set scan_en at the port and are not affected.
- The spare grid (8 by 12 points, 62 clusters) was chosen once and judged
  only by the router's zero violations.
- The synthesized count is 18% over the planned 50,000 cells even at four
  fingers, the lowest setting.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `cmsrx` |
| tb/ | Self-checking top-level testbench `cmsrx_tb` (twelve runs), its plan with the surviving mutants; behavioural models of the two SRAM macros and of the clock-gate cell |
| model/ | Python reference model; `make_cases.py` writes tests/cases, `frequency_sweep.py` sweeps the frequency loop over two-path channels |
| tests/cases/ | Test inputs of the twelve bench runs, generated by model/make_cases.py |
| constraints/ | func.sdc and shift.sdc (ps, fF), the signed-off constraints of each mode |
| flow/ | OpenROAD-flow-scripts configuration, floorplan, pins (pin_order.txt), power grid, scan, clock trees, shift balance, routing, the ECO stage on the routed database and the hand-off views |
| checks/ | The project's own checks: scan shift, four-state reset, utilization, clocks, SLVT share, and the readback of the views |
| views/ | The block's LEF abstract, generated by flow/views_abstract.tcl and held equal to the built one by the sign-off |
| doc/ | Specification, interface, integration notes and review table (reStructuredText) |
| signoff/ | Sign-off configuration, locked limits, the pending list and the frozen start of release 1.1 (release_1_1_start.def, generated by flow/release_start.tcl) |
| runs/ | Table of runs, a record of each run that decided something, signoff.csv, the per-lane report (lane_clocks.rst) and path excerpts |
| scripts/ | Table generator, path excerpts, the setup what-if on a routed database, the choice of DRC draws and the count of the windows they covered, and the CI checks |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in slang
reader), Verilator 5, Icarus Verilog, KLayout with its Python module, and
Python 3 with NumPy. The SRAMs are the ASAP7 platform's fakeram_256x64 and
fakeram7_128x64.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command, which CI runs: the model self-test, the cases against their generator, the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan targets, and signoff's lock, design, bench, coverage and mutant checks. It ends with a line `N passed, M failed`. |
| `make signoff THREADS=8` | Rebuilds from the committed files to GDS, runs the own checks on the final database, writes and reads back the views, and runs the whole sign-off with `--record` (2 h 0 min in run 14; 3 h 4 min in run 13, on a shared machine) |
| `make views`, `make check-views`, `make check-views-self-test` | The hand-off views from the final database into build/views, their readback against the flat netlist, and the readback shown failing on damaged views |
| `make bench` | The twelve bench runs in Verilator, locally |
| `make check-model`, `make check-cases` | Model self-test; regenerate the cases and compare |
| `python3 model/frequency_sweep.py` | The frequency loop's worst error over the two-path channel set (runs/frequency_sweep.rst), under a minute on 8 processes |
| `make flow-place`, `flow-dp`, `flow-cts`, `flow-grt`, `flow-route`, `flow-final` | The flow stage by stage, each from the previous saved database, in build/flow; `flow-final` includes the ECO stage |
| `make flow-eco` | The ECO stage alone (flavour swaps against extracted parasitics, flow/eco.tcl), on 5_route.odb as it stands; `flow-final` runs it on the routed and named database |
| `make flow-release-start RELEASE_ODB=...` | Cuts a released final database down to its outline, rows, pins and macros, the sign-off's frozen start (signoff/release_1_1_start.def) |
| `make flow-report FLOW_STAGE=cts\|grt\|final` | Slack in func and shift, clock and lane figures and cell counts of a stage at SS and FF |
| `make checks`, `make checks-self-test` | The own checks, and each one shown failing on a bad input |

build/ should be a link to a folder outside the checkout, for example under
/var/cache.
