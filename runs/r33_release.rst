Runs 31 to 33: release 1.5, clock leaves held within reach
==========================================================

Run 30 built the release 1.5 candidate and failed one sign-off item, the
clock slew at TT::

   fail slew/func/TT: 67.412 ps (at most 60), u_sync_frontend.u_detector.candidate_y[2]$_DFF_P_/CLK; 10 of 11696 pins over

Cause
-----

All ten pins were sinks of ``clknet_leaf_39_core_clock_regs``, a BUFx12f leaf
of 30 registers spread over 8 x 91 um, its farthest sink 60.1 um from the
driver. The tree builder bounds its clusters by a 60 um diameter while it
clusters, but the leaves that it puts out are not held to it. A TT extraction
of run 30's routed database, timed with the sign-off's TT libraries and
constraints, showed that the leaves' routed slew grew with the reach from
driver to farthest sink:

.. list-table:: Leaves of run 30 at TT
   :header-rows: 1

   * - Leaf
     - Sinks
     - Span (um)
     - Reach (um)
     - Worst slew (ps)
   * - clknet_leaf_39_core_clock_regs
     - 30
     - 7.9 x 90.7
     - 60.1
     - 67.4
   * - clknet_leaf_82_core_clock_regs
     - 30
     - 34.9 x 45.6
     - 55.3
     - 54.1
   * - clknet_leaf_99_core_clock_regs
     - 30
     - 28.6 x 59.4
     - 46.7
     - 41.6
   * - clknet_leaf_32_core_clock_regs
     - 30
     - 14.1 x 42.7
     - 26.3
     - 38.8

Fix
---

The tree hook now queries every clock leaf, a clock net that clocks a
register, latch or macro (flow/clock_leaves.tcl, called from
flow/post_cts.tcl ahead of repair). A buffer-driven leaf whose farthest sink
lies beyond 30 um of its driver is cut at the median sink along its longer
side until each part lies within 30 um of its centre. The leaf's buffer moves
to the centre of the first part, and each other part gets a copy of that
buffer at its centre, driven from the same net, so the registers stay at the
leaf's level of the tree. After repair and legalization the hook fails the
stage if any leaf reaches beyond 45 um. The specification states the 45 um
bound (Clocks).

Run 31: the leaf check fails
----------------------------

Run 31 (commit f01a3f5, clean clone, ``make signoff THREADS=8``) cut the
leaves to a reach of 40 um and held them to 45 um. The split changed 8 of 529
leaves: seven had their buffer moved, and leaf 39 was cut in three. After
repair and legalization the check stopped the run::

   clock_leaves: farthest sink of 531 leaves 49.4 um from its driver, on clknet_leaf_82_core_clock_regs (bound 45.0 um)
   Error: cts.tcl, 90 clock_leaves: 1 leaves reach beyond 45 um

The split had left leaf 82 within 38.8 um, and repair and legalization added
10.6 um to its reach, about the stage's largest displacement of 11.1 um.
Commit 7ff6822 cuts to 30 um, which leaves 15 um for those moves. The tree stage of run 31 was
then built again from its placement with that commit's hook (six threads) and
routed. The farthest sink stood 34.7 um from its driver after legalization,
and the clock check passed every item but the two pending rows of run 30,
which the sign-off asks to remove once nothing fails under them::

   fail pending/slew/func/TT: nothing fails under the pending row cmsrx:clocks:slew/func/TT: remove the row

Run 32
------

Run 32 is a clean clone of commit 7ff6822, built with ``make signoff
THREADS=8``. The split changed 26 of 529 leaves: 22 by moving their buffer
and four cut in two to four parts (leaves 39, 82, 86 and 99). Every own check
and every sign-off check passed but clocks, which failed only on the two
pending rows as above (SIGNOFF FAIL, 29 passed). Commit 7f7f135 emptied
signoff/pending.

Run 33
------

Run 33 is a clean clone of commit 7f7f135, which differs from run 32's
commit only in signoff/pending, a comment of flow/config.mk and the
specification, built with ``make signoff THREADS=8`` in an empty build folder
under /var/cache. It took 1 h 38 min, beside other runs. Its
routed DEF and GDS equal run 32's (the GDS once the dates in its headers are
set aside), and every sign-off figure but the RTL simulation's time came out
the same. Every own check passed, among them the per-lane report at SS and
FF (runs/lane_clocks.rst, which the run wrote), and so did the sign-off::

   PASS  clocks       19 of 19 items passed, 407 s
   SIGNOFF PASS cmsrx: 30 passed; not applicable: antenna, levels, faults, record

The tree hook changed the same 26 leaves as in run 32, and after repair and
legalization the farthest sink of any leaf stood 34.7 um from its driver::

   clock_leaves: 26 of 529 leaves brought within a reach of 30 um
   clock_leaves: farthest sink of 537 leaves 34.7 um from its driver, on clknet_leaf_21_u_rake.u_correlator_q.middle_clk (bound 45.0 um)

The release bars on the same build passed, the record check among them::

   signoff run signoff/cmsrx.toml --release -j 6 --out build/signoff/release
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cmsrx: 31 passed; not applicable: antenna, levels, faults

The worst clock slew at TT is 53.4 ps, at
``u_rake.u_correlator_q.u_stage6.g_line.line_even[1][34]$_DFF_P_/CLK`` on
``clknet_leaf_21_u_rake.u_correlator_q.middle_clk``. That leaf's buffer was
moved to the centre of its 23 sinks, and its reach fell from 48.9 to 34.7 um,
but its worst slew at TT rose from 31.1 ps in run 30 to 53.4 ps. Timed on
run 32's database (equal to run 33's) with a TT extraction, its driver's
output slew is 16.9 ps (run 30: 20.1 ps), and the net's extracted wire
capacitance and resistance lie within 1% of run 30's. The cause of the rise
was not traced further, and the other leaves were not compared one by one.
The leaf stays 6.6 ps inside the limit.

.. list-table:: Figures of run 26 (release 1.4), run 30 and run 33
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 30
     - Run 33
   * - func setup WNS at SS
     - +31.2 ps
     - +30.9 ps
     - +30.2 ps
   * - func hold at SS / TT / FF
     - +31.1 / +16.1 / +6.5 ps
     - not recorded / not recorded / +8.2 ps
     - +30.4 / +17.0 / +8.0 ps
   * - shift setup at SS, hold at SS / TT / FF
     - +264.3 ps; +31.1 / +16.1 / +8.0 ps
     - not recorded
     - +323.3 ps; +14.4 / +17.0 / +8.0 ps
   * - worst clock slew at TT (sign-off)
     - 49.7 ps
     - 67.4 ps (miss)
     - 53.4 ps
   * - core_clk latest arrival at SS / FF (own check)
     - 311.9 / 227.8 ps
     - 321.6 / 238.7 ps
     - 321.0 / 235.7 ps
   * - core_clk skew at SS / FF (own check)
     - 44.5 / 43.4 ps
     - 51.1 / 52.8 ps
     - 50.4 / 49.9 ps
   * - Hold buffers
     - 2,049
     - 1,984
     - 2,061
   * - Power at TT, workload (estimate)
     - 52.78 mW
     - 53.06 mW
     - 53.19 mW
   * - Static IR drop, VDD / VSS (estimate)
     - 1.28 / 1.28%
     - not recorded
     - 1.17 / 1.06%
   * - Synthesized cells (sign-off)
     - 59,335
     - 60,606
     - 60,606
   * - Utilization, cells and macros / with taps
     - 53.86 / 54.28%
     - 54.36 / 54.79%
     - 54.36 / 54.79%
   * - SLVT share
     - 10.3% of 62,165 logic cells
     - 9.6% of 63,427 logic cells
     - 9.6% of 63,515 logic cells
   * - Scan
     - 16 chains, 11,668 stages
     - 16 chains, 11,696 stages
     - 16 chains, 11,696 stages
   * - Wire length
     - 307,522 um
     - 312,500 um
     - 312,989 um
   * - Mutants, survivors
     - 9, 14, 20, 93, 100, 108
     - the same six
     - the same six

The worst func setup path at SS runs inside the RAKE's I correlator
(``u_rake.u_correlator_i.u_stage4.g_line.line_odd[0][11]`` to
``u_rake.u_correlator_i.despread_odd[12]``, +30.2 ps). The worst hold path
at FF, in both modes, ends at ``u_rake.u_correlator_q.despread_even[13]``
(+8.0 ps).

DRC beyond the default draw
---------------------------

The sign-off's drc check runs the flow's KLayout deck on 63 of the die's 315
windows of about 10 um, drawn by a race weighted by each window's signal
shapes. On run 32's routed DEF, which equals run 33's, scripts/drc_seeds.py
chose 27 seeds from seeds 1 to 100,000 that together with run 33's own draw
reach every window (``--covered`` with run 33's drc folder, ``--candidates
100000 --pick 30``; the last three picks added nothing). Each seed then ran
the check on run 32's GDS, whose content equals run 33's, three to five at a
time::

   signoff run signoff/cmsrx.toml --only drc --seed N -j 2 --out DIR

in about 15 to 25 minutes each, and scripts/drc_windows.py counted the windows from
the clips that each run wrote. Every predicted count came true.

.. list-table:: DRC draws on the GDS of runs 32 and 33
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
     - 34,651
     - 63
     - 63 (20.0%)
   * - seed 13961
     - pass, 3 of 3 items
     - 0
     - 33,611
     - 55
     - 118 (37.5%)
   * - seed 58753
     - pass, 3 of 3 items
     - 0
     - 34,894
     - 40
     - 158 (50.2%)
   * - seed 28218
     - pass, 3 of 3 items
     - 0
     - 33,287
     - 27
     - 185 (58.7%)
   * - seed 28705
     - pass, 3 of 3 items
     - 0
     - 33,942
     - 20
     - 205 (65.1%)
   * - seed 7601
     - pass, 3 of 3 items
     - 0
     - 31,976
     - 13
     - 218 (69.2%)
   * - seed 83418
     - pass, 3 of 3 items
     - 0
     - 34,118
     - 11
     - 229 (72.7%)
   * - seed 85053
     - pass, 3 of 3 items
     - 0
     - 33,658
     - 8
     - 237 (75.2%)
   * - seed 35669
     - pass, 3 of 3 items
     - 0
     - 35,934
     - 7
     - 244 (77.5%)
   * - seed 66257
     - pass, 3 of 3 items
     - 0
     - 33,165
     - 7
     - 251 (79.7%)
   * - seed 83979
     - pass, 3 of 3 items
     - 0
     - 34,252
     - 6
     - 257 (81.6%)
   * - seed 18715
     - pass, 3 of 3 items
     - 0
     - 33,447
     - 5
     - 262 (83.2%)
   * - seed 31401
     - pass, 3 of 3 items
     - 0
     - 34,307
     - 5
     - 267 (84.8%)
   * - seed 82894
     - pass, 3 of 3 items
     - 0
     - 33,545
     - 5
     - 272 (86.3%)
   * - seed 86409
     - pass, 3 of 3 items
     - 0
     - 35,048
     - 5
     - 277 (87.9%)
   * - seed 1966
     - pass, 3 of 3 items
     - 0
     - 33,816
     - 4
     - 281 (89.2%)
   * - seed 25583
     - pass, 3 of 3 items
     - 0
     - 34,096
     - 4
     - 285 (90.5%)
   * - seed 43469
     - pass, 3 of 3 items
     - 0
     - 34,427
     - 4
     - 289 (91.7%)
   * - seed 68824
     - pass, 3 of 3 items
     - 0
     - 34,274
     - 4
     - 293 (93.0%)
   * - seed 8242
     - pass, 3 of 3 items
     - 0
     - 35,101
     - 3
     - 296 (94.0%)
   * - seed 9931
     - pass, 3 of 3 items
     - 0
     - 34,183
     - 3
     - 299 (94.9%)
   * - seed 11317
     - pass, 3 of 3 items
     - 0
     - 34,018
     - 3
     - 302 (95.9%)
   * - seed 18519
     - pass, 3 of 3 items
     - 0
     - 34,157
     - 3
     - 305 (96.8%)
   * - seed 32481
     - pass, 3 of 3 items
     - 0
     - 32,882
     - 3
     - 308 (97.8%)
   * - seed 3084
     - pass, 3 of 3 items
     - 0
     - 34,707
     - 2
     - 310 (98.4%)
   * - seed 6491
     - pass, 3 of 3 items
     - 0
     - 34,651
     - 2
     - 312 (99.0%)
   * - seed 8245
     - pass, 3 of 3 items
     - 0
     - 35,311
     - 2
     - 314 (99.7%)
   * - seed 44
     - pass, 3 of 3 items
     - 0
     - 34,360
     - 1
     - 315 (100.0%)

The 28 draws covered all 315 windows of the die, those over the SRAM macros
among them, with no marker in a judged rule.

The pictures r33_routed.png and r33_units.png come from run 33's final
database (flow/picture.py --routing and --units).

Not done on this build: path excerpts (scripts/path_excerpts.py).
