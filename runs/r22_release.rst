Run 22: release 1.3 from a clean checkout
=========================================

A fresh clone of commit 71fd3fc ran with an empty build folder under
/var/cache and the locked limits and the locked testbench beside it::

   make signoff THREADS=8

It took 1 h 15 min. The commit differs from release 1.2.1 (commit 7f0f7f2) by
the two power fixes that runs 20 and 21 judged after the tree
(runs/r20_power_fixes.rst): a clock gate on each SRAM macro, enabled by its
ce_in (rtl/sram_256x64.sv, rtl/sram_128x64.sv, flow/pre_cts.tcl,
flow/post_cts.tcl), and BUFx12f leaf buffers in core_clk's tree
(flow/config.mk). The tree and the hold repair after it came out exactly as
in run 21 (1,078 and 251 buffers in the two rounds after the tree). The own
checks (scan shift through all 16 chains, the reset check, utilization,
clocks, SLVT share), the views and their readback at SS and FF passed, and
the sign-off gave::

   SIGNOFF PASS cmsrx: 30 passed; not applicable: antenna, levels, faults,
   record

with the lock among the passed checks, which now also holds the testbench,
its models and cells and the test cases equal to their locked copies. On the
same build the release bars took 17 min::

   signoff run signoff/cmsrx.toml --release -j 8 --out build/signoff/release
   SIGNOFF PASS cmsrx: 31 passed; not applicable: antenna, levels, faults

runs/signoff.csv and runs/lane_clocks.rst are as this run wrote them, and
runs/r22_paths.rst, runs/r22_units.png and runs/r22_power.rst come from its
final database and sign-off outputs.

Power
-----

.. list-table:: Power at TT on the workload run (sign-off, estimates)
   :header-rows: 1

   * - Figure
     - Run 19 (release 1.2.1)
     - Run 22 (release 1.3)
   * - Total
     - 80.11 mW
     - 52.31 mW
   * - Beside the SRAM allowance of 28.0 mW
     - 52.11 mW
     - 24.31 mW
   * - SRAM clock pins
     - 28.58 mW
     - 2.82 mW
   * - Clock group
     - 7.93 mW
     - 5.98 mW
   * - Sequential group
     - 9.45 mW
     - 9.43 mW
   * - Combinational group
     - 4.79 mW
     - 4.72 mW
   * - Leakage
     - 1.47 mW
     - 1.45 mW

The total fell by 27.80 mW (34.7%), against the target of at most 72.1 mW.
The stage estimates had predicted 27.9 mW after the tree and after global
routing. The SRAM gates took 25.76 mW out of the macros and 0.21 mW of leaf
buffers, and cost 0.02 mW themselves. The BUFx12f leaves took 1.68 mW out of
core_clk's tree. The energy of the workload run is 1,549 nJ.

Margins against release 1.2.1
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Run 19 (release 1.2.1)
     - Run 22 (release 1.3)
   * - Func setup, SS (sign-off)
     - at least +30 ps
     - +31.6 ps
     - +31.8 ps
   * - Func hold, SS / TT / FF (sign-off)
     - at least +8 ps at FF
     - +30.7 / +16.8 / +8.0 ps (8.031)
     - +28.5 / +16.2 / +8.1 ps (8.084)
   * - Shift hold, SS / TT / FF (sign-off)
     - at least +8 ps at FF
     - +30.7 / +16.8 / +8.0 ps
     - +28.5 / +16.2 / +8.1 ps
   * - Shift setup, SS (sign-off)
     - met
     - +290.7 ps
     - +335.5 ps
   * - core_clk latest arrival and skew, SS / FF (own check)
     - at most 342.1 ps at SS; skew at most 80 ps
     - 335.9 / 243.9, 50.3 / 46.2 ps
     - 334.6 / 244.2, 49.4 / 49.7 ps
   * - Lane insertion, spread, worst mismatch, SS
     - 120, 20, 40 ps
     - 83.8, 1.0, -18.2 ps
     - 85.3, 0.8, -19.7 ps
   * - Lane insertion, spread, worst mismatch, FF
     - 120, 20, 40 ps
     - 51.1, 1.2, -17.6 ps
     - 52.3, 0.9, -18.9 ps
   * - Hold buffers
     - at most 2,506
     - 2,405
     - 2,143
   * - Pins, pin order, outline, macros (sign-off frozen)
     - as release 1.1
     - 0 changes
     - 0 changes
   * - Logic cells, SLVT share (own check)
     - at most 35% SLVT
     - 62,252, 10.7%
     - 61,504, 9.9%
   * - Static IR drop, VDD / VSS (sign-off, TT)
     - at most 3% per rail
     - 1.67 / 1.38%
     - 0.99 / 0.87%
   * - ECO swaps, func / shift
     - no bar
     - 16 / 0
     - 17 / 0
   * - Wire length, router violations
     - 0 violations
     - 305,683 um, 0
     - 301,881 um, 0
   * - Mutants caught, all / control
     - 85%, 70%
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

Every bar holds. Before the ECO stage the routed setup at SS was +25.1 ps,
and three flops went from LVT to SLVT for setup
(u_config_sync.core_sync_thresh[4], u_rake.g_finger[0].u_finger.factor_weight[3]
and u_rsdec.u_berlekamp.state[4]). Fourteen flops went from LVT to RVT on hold
paths at FF. The worst setup path is now in the frequency CORDIC
(runs/r22_paths.rst).

The ten SRAM clock gates (ICGx4_ASAP7_75t_SL) sit at their macros' pins,
each fed by its BUFx24 ``MACRO_clock_driver`` beside the register branch, and
the BUFx12f ``MACRO_clock_buffer`` cells of release 1.2.1 are gone. The
macros' clock pins arrive at SS between the registers' earliest and latest
arrivals, so core_clk's earliest pin is now a register
(u_sync_frontend.u_correlator.g_part[1].u_stage5.g_even_delay.line_odd[0][39],
285.2 ps). The 466 leaf buffers of core_clk are BUFx12f_ASAP7_75t_SL.

Scan
----

The 16 chains hold the same 11,584 flops with the same lengths as in release
1.2.1, but the stitch by location after placement put 11,523 stages at
another position, and only three chains hold the same flops. Scan patterns of
release 1.2.1 therefore do not apply, and patterns must be generated again
from this release's scan report. The shift simulation passed through every
chain (checks/scan_shift.py).

DRC beyond the default draw
---------------------------

Sign-off's drc check runs the flow's KLayout deck on 63 of the die's 315
windows of about 10 um, drawn by a race weighted by each window's signal
shapes. On this build's routed DEF (written from 6_final.odb),
scripts/drc_seeds.py chose 14 seeds from seeds 1 to 100,000, greedily by the
windows that each adds to the default draw (``--candidates 100000 --pick
14``). Each seed then ran the check on run 22's GDS, in the background, three
at a time::

   signoff run signoff/cmsrx.toml --only drc --seed N -j 4 --out DIR

about 9 minutes each, and scripts/drc_windows.py counted the windows from the
clips that each run wrote:

.. list-table:: DRC draws on run 22's GDS
   :header-rows: 1

   * - Draw
     - drc check
     - Markers judged
     - Markers in stock rules
     - New windows
     - Windows covered
   * - default
     - pass, 3 of 3 items
     - 0
     - 35,010
     - 63
     - 63 (20.0%)
   * - seed 70783
     - pass, 3 of 3 items
     - 0
     - 34,113
     - 56
     - 119 (37.8%)
   * - seed 81120
     - pass, 3 of 3 items
     - 0
     - 34,877
     - 38
     - 157 (49.8%)
   * - seed 35744
     - pass, 3 of 3 items
     - 0
     - 34,353
     - 26
     - 183 (58.1%)
   * - seed 1718
     - pass, 3 of 3 items
     - 0
     - 34,465
     - 16
     - 199 (63.2%)
   * - seed 35331
     - pass, 3 of 3 items
     - 0
     - 34,000
     - 12
     - 211 (67.0%)
   * - seed 3664
     - pass, 3 of 3 items
     - 0
     - 33,440
     - 9
     - 220 (69.8%)
   * - seed 18396
     - pass, 3 of 3 items
     - 0
     - 32,926
     - 8
     - 228 (72.4%)
   * - seed 9434
     - pass, 3 of 3 items
     - 0
     - 33,231
     - 7
     - 235 (74.6%)
   * - seed 14908
     - pass, 3 of 3 items
     - 0
     - 34,742
     - 6
     - 241 (76.5%)
   * - seed 33603
     - pass, 3 of 3 items
     - 0
     - 31,875
     - 6
     - 247 (78.4%)
   * - seed 63621
     - pass, 3 of 3 items
     - 0
     - 35,583
     - 6
     - 253 (80.3%)
   * - seed 66257
     - pass, 3 of 3 items
     - 0
     - 33,469
     - 6
     - 259 (82.2%)
   * - seed 815
     - pass, 3 of 3 items
     - 0
     - 34,118
     - 5
     - 264 (83.8%)
   * - seed 64137
     - pass, 3 of 3 items
     - 0
     - 34,562
     - 5
     - 269 (85.4%)

All 15 draws passed, and together they ran the deck on 269 of the 315 windows
(85.4%), the coverage that the script had predicted within one window. No
draw found a marker in a rule that the sign-off judges. Each draw listed
31,875 to 35,583 markers in the 17 rules that stock ASAP7 blocks break too,
which the sign-off counts as drc_stock_markers and does not judge. Summed
over the draws (a window counted once in each draw that took it), they are
V4.M5.AUX.2 114,038, V7.M8.AUX.2 112,840, V6.M7.AUX.2 85,033, M1.S.2 56,569,
V2.M3.AUX.2 54,669, LIG.S.4-5 53,472, V5.M6.AUX.2 17,279, V1.S.4 9,762,
M4.S.5 3,318, M1.S.6 1,605, LIG.LISD.S.7 1,028, V0.S.1 760, M4.S.3 138,
M5.S.5 130, GATE.ACTIVE.S.4 93, M4.S.4 24 and M1.S.4-5 6. The requirement
allows no class of error beyond a stock block's, so they are not misses.

The 46 windows that no draw took are 39 in the east third over the eight
buffer SRAMs (x from 98 um), 3 in the column along the west edge, one beside
the estimate SRAMs at the south edge (x 20 um, y 10 um), one on the north
edge (x 69 um) and two at x 79 um, y 166 and 175 um. Their contents were not
checked by the deck.

The figures that pass through the SRAMs (slack on their paths, power and IR
drop) rest on their typical-only views and are estimates.
