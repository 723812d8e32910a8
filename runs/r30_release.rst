Runs 27 to 30: release 1.5, the search window ranked by magnitude
=================================================================

Release 1.4 left one functional weakness of the search open (design review,
row 16). The window that finds the first SYNC peak ranked its chips by
m = \|I\| + \|Q\|, which reads a correlation at 1 to 1.41 times its magnitude
by its phase. A second path of more than 0.71 of the strongest, with its
correlation at another phase, could therefore win the window, and T0, the
stream and the estimate then followed that path. In the model's sweep at
random phases this happened on 608 of 2,728 frames with a second path of 0.9,
and ``make loop-rtl`` and ``make loop-rtl-probe`` failed on 9 such frames of
release 1.4.

Fix
---

The window now ranks by r = max(u, u - u/8 + v/2), with u and v the larger and
the smaller part of the correlation, each part taken as its bitwise complement
when negative (*Nidd-CMSRX specification*, Sync detection and frequency loop).
r reads a correlation at 0.970 to 1.008 times its magnitude. It is formed in
the detector's first stage beside m, which still serves the threshold, so the
loop's latency is unchanged. The model ranks the same way. The new bench run
strongest_path (eight frames whose second path of 0.9 lies 45 degrees from the
strongest, where m favours it by 24 to 33%) passes on release 1.5 and fails on
the release 1.4 detector. The model's sweep and the loop runs on the RTL are in
runs/frequency_sweep.rst (Release 1.5 window rank, and on the RTL): 3 of 2,728
frames with a path of 0.9 lock on it, and both make targets pass.

Three runs and five trials on synthesized netlists went before the release
run. Each found one fault that the next put right.

.. list-table:: Runs and trials of release 1.5
   :header-rows: 1

   * - Run
     - Commit
     - Rank
     - Result
   * - 27
     - 990e668
     - exact parts, blend compared after its adder
     - stopped after the tree: a_rank the worst endpoint, -85.7 ps before repair
   * - 28
     - 8867140
     - both orders' blends side by side
     - SIGNOFF FAIL (rtl, clocks); utilization 54.93%
   * - 29
     - dadbb8f
     - complemented parts, one blend; clock nets on M4 to M7
     - clocks pass; utilization 54.59%; rtl fails
   * - 30
     - fde7a23
     - as run 29, rank held in 15 bits
     - SIGNOFF FAIL (clocks: slew at TT on one leaf); rtl passes

Run 27: the rank's timing
-------------------------

The first form compared the blend with the larger part after the adder. After
the tree its stage register was the worst endpoint:

::

   worst slack max -85.7        (run 26 at the same point: +6.9)
   tns max -6600.5
   final | ... | WNS -0.001 | ... | u_sync_frontend.u_detector.a_rank\[0\]\[8\]$_DFF_P_/D

Repair after the tree brought it to -0.001 ps with 232 resized and 133 new
cells, which would have left the path among the worst at sign-off, so run 27
was stopped there. Run 28 formed both orders' blends and the conditions under
which each wins beside the choice of the larger part (commit 8867140), and its
rank stage was no longer among the worst after the tree (-25.0 ps before
repair, +2.8 ps after, at u_chest.u_accumulate.index_match).

Run 28: a clock leaf on M3, and the RTL comparison
--------------------------------------------------

Run 28 ended ``SIGNOFF FAIL cmsrx (not signed off): 28 passed; failed: rtl,
clocks``, and the own utilization check failed:

::

   fail slew/func/TT: 90.706 ps (at most 60), u_rake.u_correlator_q.input_even[7]$_DFF_P_/CLK; 9 of 11700 pins over
   fail registers: 1806 of 9431 registers' next states differ from the RTL: ...
   utilization: FAIL, cells, taps and macros 54.93% of the core (53% within 1.5)

All nine slew misses lay on one leaf, ``clknet_leaf_81_core_clock_regs``
(BUFx12f, 30 sinks over 34 x 44 um): 23 sinks near the driver and seven 30 to
35 um from it, which saw 88.5 to 90.7 ps at TT. Its route was 63 um on M3,
16 um on M2, 25 um on M6 and 2 um on M4 and M5. The tree is built and repaired
with clock wires estimated on M5 (19.3 ohm/um), and M3 has 36.3 ohm/um. Run 26's
worst clock slew at TT was 49.7 ps. flow/global_route.tcl now routes the clock
nets on M4 to M7 (commit dadbb8f). Global routing of run 29 had no overflow and
its clock check passed.

The utilization at the floorplan rose with the synthesized count: 61,040 cells
against run 26's 59,345. The form of run 28 maps to 426 cells a chip in a bare
LVT synthesis at SS (763 ps), the first form to 373 (1,301 ps), and
complemented parts with one blend and its win decided beside the adder to 272
(936 ps). Run 29 took the last (commit dadbb8f): 60,026 cells, 54.59%.

The RTL comparison failed on runs 28 and 29, and also on the netlists that
their synthesis wrote (``signoff run signoff/cmsrx.toml --only rtl -D
odb=1_synth.odb``), while run 26's synthesized netlist passed the same way
(377 s). In each failure 2,100 to 2,400 registers of each side had no
partner, among them registers that synthesis merges or renames in every run,
such as the lane FIFOs' Gray-coded pointer bits and the correlators' delay
lines. The check pairs such registers by guesses that it then proves, and it
makes no guesses in its last round once a guess has been refuted. Two trials
on synthesized netlists did not cure it: keeping the detector's state coding
(``fsm_encoding = "none"``) and reading the window's end flag from b_open,
which synthesis had merged with it. The rank never exceeds 22,527, so bit 15
of a_rank, b_rank and best_rank is 0 from the register's first load, and none
of them has a reset. With the rank held in 15 bits (commit fde7a23) the check
passed on the synthesized netlist (332 s). That a register constant only after
its first load made the check drop its guesses is inferred from this trial;
the check's own steps were not traced further.

Run 29
------

Run 29 (commit dadbb8f, clean clone, ``make signoff THREADS=8``) routed its
clock nets on M4 to M7 with no global-route overflow. Its clock check passed
at every corner, and every other check passed except rtl, as on its
synthesized netlist::

   SIGNOFF FAIL cmsrx (not signed off): 29 passed; failed: rtl
   fail registers: 1767 of 9615 registers' next states differ from the RTL: ...

Run 30
------

Run 30 is a clean clone of commit fde7a23, built with ``make signoff
THREADS=8`` in an empty build folder under /var/cache (about 1 h 30 min, part
of it beside other runs). The rtl check now passes (828 s), and so do the
other sign-off checks but one::

   FAIL  clocks       17 of 19 items passed, 282 s
     fail slew/func/TT: 67.412 ps (at most 60), u_sync_frontend.u_detector.candidate_y[2]$_DFF_P_/CLK; 10 of 11696 pins over
     fail slew/shift/TT: 67.412 ps (at most 60), ...
   SIGNOFF FAIL cmsrx (not signed off): 29 passed; failed: clocks

The ten pins lie on one leaf, ``clknet_leaf_39_core_clock_regs`` (BUFx12f,
30 sinks), whose sinks span 8 um across and 91 um up the die, with the driver
58 um above the lowest sink. The clock nets were on M4 to M7 as in run 29, so
the span alone sets the slew here. The tree builder's clusters are bounded by
a diameter of 60 um at CTS time, and this cluster's span shows that the bound
does not hold for the routed leaf. The miss stands in signoff/pending, so a
whole run of this build reads SIGNOFF OPEN. It was not worked in this run:
the next step is to split or bound such leaves after the tree (insert_buffer
on the far sinks, or a smaller cluster diameter), judged at the tree stage.

The own checks of run 30 passed except utilization in its form of fde7a23,
which judged cells, taps and macros (54.79%). The architecture measures cells
and macros over the core, which the CI floorplan check already judged;
commit 9450c90 makes checks/utilization.tcl judge that measure. Run on run 30's
floorplan database from commit 9450c90 it gives::

   utilization: PASS, cells and macros 54.36% of the core (53% within 1.5)
     with taps 54.79%

.. list-table:: Figures of run 26 (release 1.4) and run 30
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 30
   * - func setup WNS at SS
     - +31.2 ps
     - +30.9 ps
   * - worst hold WNS (FF)
     - +6.5 ps
     - +8.2 ps
   * - core_clk latest arrival at SS / FF (own check)
     - 311.9 / 227.8 ps
     - 321.6 / 238.7 ps
   * - core_clk skew at SS / FF (own check)
     - 44.5 / 43.4 ps
     - 51.1 / 52.8 ps
   * - worst clock slew at TT (sign-off)
     - 49.7 ps
     - 67.4 ps (miss)
   * - Hold buffers
     - 2,049
     - 1,984
   * - Power at TT, workload (estimate)
     - 52.78 mW
     - 53.06 mW
   * - Synthesized cells (sign-off)
     - 59,335
     - 60,606
   * - Utilization, cells and macros / with taps
     - 53.86 / 54.28%
     - 54.36 / 54.79%
   * - SLVT share
     - 10.3%
     - 9.6% of 63,427 logic cells
   * - Scan
     - 16 chains, 11,668 stages
     - 16 chains, 11,696 stages
   * - Wire length
     - 307,522 um
     - 312,500 um
   * - Mutants, survivors
     - 9, 14, 20, 93, 100, 108
     - the same six

The pictures r30_routed.png and r30_units.png come from run 30's final
database (flow/picture.py --routing and --units).

Not done on this build: the release bars, the extra DRC draws beyond the
sign-off's own (which passed on its 63 windows), the power breakdown and the
views' hand-off. runs/signoff.csv and runs/lane_clocks.rst still hold run
26's figures.
