Run 19: release 1.2.1 from a clean checkout
===========================================

A fresh clone of commit 7f0f7f2, which differs from release 1.2 (commit
2d6268c) by the SRAM clock feed of commit 6f2faa4 in flow/post_cts.tcl and by
an empty signoff/pending, ran with an empty build folder under /var/cache and
the locked limits beside it::

   make signoff THREADS=8

It took 1 h 44 min. The tree and every hold repair came out exactly as in run
18, which built commit 6f2faa4 (890 endpoints and 1,240 buffers in the first
repair, 2,405 hold buffers in all), and every figure of the table below
equals run 18's. The own checks (scan shift through all 16 chains, the reset
check, utilization, clocks, SLVT share), the views and their readback at SS
and FF passed, and the sign-off gave::

   SIGNOFF PASS cmsrx: 30 passed; not applicable: antenna, levels, faults,
   record

with the lock among the passed checks; record was not applicable because the
run wrote runs/signoff.csv (--record). On the same build the release bars, with
the run's own record beside them, took 17.5 min::

   signoff run signoff/cmsrx.toml --release -j 8 --out build/signoff/release
   SIGNOFF PASS cmsrx: 31 passed; not applicable: antenna, levels, faults

runs/signoff.csv and runs/lane_clocks.rst are as this run wrote them (the
per-lane report again by ``make check-clocks CHECKS_RUN="run 19"`` on the final
database, for its title), and runs/r19_paths.rst and r19_units.png come from
its final database and timing reports.

Margins against release 1.1
---------------------------

Release 1.2's job held its figures against release 1.1 (run 10); this run
keeps them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Run 10 (release 1.1)
     - Run 14 (release 1.2)
     - Run 19 (release 1.2.1)
   * - Func setup, SS (sign-off)
     - at least +30 ps
     - +33.6 ps
     - +32.0 ps
     - +31.6 ps
   * - Func hold, SS / TT / FF (sign-off)
     - at least +8 ps at FF
     - +27.7 / +16.4 / +8.1 ps
     - +32.2 / +16.7 / +8.0 ps
     - +30.7 / +16.8 / +8.0 ps (8.031)
   * - Shift hold, SS / TT / FF (sign-off)
     - at least +8 ps at FF
     - +27.7 / +16.4 / +8.1 ps
     - +32.2 / +16.7 / +8.0 ps
     - +30.7 / +16.8 / +8.0 ps (8.031)
   * - Shift setup, SS (sign-off)
     - met
     - +278.8 ps
     - +290.5 ps
     - +290.7 ps
   * - core_clk latest arrival and skew, SS / FF (own check)
     - at most 342.1 ps at SS; skew at most 80 ps
     - 342.1 / 252.9, 62.8 / 59.8 ps
     - 335.7 / 244.0, 45.8 / 41.9 ps
     - 335.9 / 243.9, 50.3 / 46.2 ps
   * - Lane insertion, spread, worst mismatch, SS
     - 120, 20, 40 ps
     - 83.8, 0.8, -18.0 ps
     - 83.9, 1.0, -18.2 ps
     - 83.8, 1.0, -18.2 ps
   * - Lane insertion, spread, worst mismatch, FF
     - 120, 20, 40 ps
     - 51.0, 0.8, -17.6 ps
     - 51.1, 1.2, -17.7 ps
     - 51.1, 1.2, -17.6 ps
   * - Hold buffers
     - at most 2,506
     - 2,506
     - 2,622
     - 2,405
   * - Pins, pin order, outline, macros (sign-off frozen)
     - as release 1.1
     - (the start)
     - 0 changes
     - 0 changes
   * - Logic cells, SLVT share (own check)
     - at most 35% SLVT
     - 60,971, 10.8%
     - 62,460, 10.7%
     - 62,252, 10.7%
   * - ECO swaps
     - no bar
     - 18
     - 17
     - 16
   * - Wire length, router violations
     - 0 violations
     - 301,819 um, 0
     - 306,109 um, 0
     - 305,683 um, 0
   * - Power (TT, workload), static IR drop VDD / VSS
     - drop at most 3%
     - 79.8 mW, 1.69 / 1.36%
     - 80.0 mW, 1.69 / 1.42%
     - 80.1 mW, 1.67 / 1.38%
   * - Mutants caught, all / control
     - 85%, 70%
     - 27 of 30, 18 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

The ten SRAMs hang one branch above their registers' branch: each has a
BUFx24 ``MACRO_clock_driver`` beside that branch's driver, 29.3 um
(u_cbuf.g_bank[1]) to 103.2 um (u_cbuf.g_bank[4]) from the macro's clock pin
in x plus y, feeding the BUFx12f ``MACRO_clock_buffer`` at the pin. core_clk's
earliest pin is now u_cbuf.g_bank[3]'s macro clock, at 285.6 ps at SS
(197.7 ps at FF), which widens the skew from run 14's 45.8 ps to 50.3 ps; its
latest register stays within 0.2 ps of run 14's. The ECO stage made 16
swaps, 15 of them flops from LVT to RVT on hold paths at FF and one flop from
LVT to SLVT for setup (u_rsdec.u_berlekamp.state[4], +27.2 ps before it).

DRC beyond the default draw
---------------------------

Sign-off's drc check runs the flow's KLayout deck on 63 of the die's 315
windows of about 10 um, drawn by a race weighted by each window's signal
shapes. On this build's routed DEF (written from 6_final.odb),
scripts/drc_seeds.py chose 14 seeds from seeds 1 to 100,000, greedily by the
windows that each adds to the default draw (``--candidates 100000 --pick
14``). Each seed then ran the check on run 19's GDS, in the background, three
at a time::

   signoff run signoff/cmsrx.toml --only drc --seed N -j 4 --out DIR

about 11 minutes each, and scripts/drc_windows.py counted the windows from the
clips that each run wrote:

.. list-table:: DRC draws on run 19's GDS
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
     - 34,783
     - 63
     - 63 (20.0%)
   * - seed 47737
     - pass, 3 of 3 items
     - 0
     - 33,872
     - 55
     - 118 (37.5%)
   * - seed 34069
     - pass, 3 of 3 items
     - 0
     - 35,187
     - 40
     - 158 (50.2%)
   * - seed 2814
     - pass, 3 of 3 items
     - 0
     - 34,737
     - 24
     - 182 (57.8%)
   * - seed 76784
     - pass, 3 of 3 items
     - 0
     - 34,750
     - 19
     - 201 (63.8%)
   * - seed 14091
     - pass, 3 of 3 items
     - 0
     - 33,443
     - 12
     - 213 (67.6%)
   * - seed 9920
     - pass, 3 of 3 items
     - 0
     - 33,527
     - 10
     - 223 (70.8%)
   * - seed 2868
     - pass, 3 of 3 items
     - 0
     - 33,530
     - 7
     - 230 (73.0%)
   * - seed 16997
     - pass, 3 of 3 items
     - 0
     - 35,541
     - 7
     - 237 (75.2%)
   * - seed 14964
     - pass, 3 of 3 items
     - 0
     - 34,317
     - 6
     - 243 (77.1%)
   * - seed 19930
     - pass, 3 of 3 items
     - 0
     - 33,098
     - 6
     - 249 (79.0%)
   * - seed 42262
     - pass, 3 of 3 items
     - 0
     - 32,407
     - 6
     - 255 (81.0%)
   * - seed 49
     - pass, 3 of 3 items
     - 0
     - 34,838
     - 5
     - 260 (82.5%)
   * - seed 12280
     - pass, 3 of 3 items
     - 0
     - 34,239
     - 5
     - 265 (84.1%)
   * - seed 15303
     - pass, 3 of 3 items
     - 0
     - 35,780
     - 5
     - 270 (85.7%)

All 15 draws passed, and together they ran the deck on 270 of the 315 windows
(85.7%), the coverage that the script had predicted for each step. No draw
found a marker in a rule that the sign-off judges, so there is no miss to fix.
Each draw also listed 32,407 to 35,780 markers in the 17 rules that stock
ASAP7 blocks break too, which the sign-off counts as drc_stock_markers and
does not judge. Summed over the draws (a window counted once in each draw that
took it), they are V7.M8.AUX.2 116,912, V4.M5.AUX.2 114,729, V6.M7.AUX.2
84,301, M1.S.2 55,912, V2.M3.AUX.2 55,277, LIG.S.4-5 52,247, V5.M6.AUX.2
17,767, V1.S.4 9,296, M4.S.5 3,513, M1.S.6 1,833, LIG.LISD.S.7 1,064, V0.S.1
724, M5.S.5 166, M4.S.3 156, GATE.ACTIVE.S.4 109, M4.S.4 30, M1.S.4-5 13. The
requirement allows no class of error beyond a stock block's, so they are not
misses.

The 45 windows that no draw took are 38 in the east third over the eight
buffer SRAMs (x from 98 um), 3 in the column along the west edge, 2 over the
estimate SRAMs at the south edge (at x 29 and 59 um), one on the north edge
(x 69 um) and one at x 79 um, y 166 um. Their contents were not checked by the
deck.

Beside the build, the frequency loop ran on this release's RTL over the
model's worst channels (``make loop-rtl`` and ``make loop-rtl-probe``, 624
frames): no frame ended beyond a FREQ_WORD bound, and seven locked on a weaker
path, an open item (Frequency loop over two-path channels, Release 1.2 loop on
the RTL).

The figures that pass through the SRAMs (slack on their paths, power and IR
drop) rest on their typical-only views and are estimates.
