Run 14: release 1.2, rebuilt, with the release bars and the DRC draws
=======================================================================

Run 13's build was lost with its machine before its release bars ended, so a
fresh clone of commit 2d6268c, whose design, bench, constraints, flow and
sign-off configuration equal those of 6e09180 (run 13), ran again on a new
machine with an empty build folder::

   make signoff THREADS=8

It took 2 h 0 min with nothing else on the machine for most of it. The own
checks passed, the views were written one corner a session and read back (276
ports and 483 port paths within 0.5 ps of the flat run at SS and at FF), and
the sign-off gave::

   SIGNOFF PASS cmsrx: 29 passed; not applicable: lock, antenna, levels,
   faults, record

The lock check had nothing to compare because this clone had no locked limits
beside it. Every figure that the run wrote equals run 13's: runs/signoff.csv
is the same file, the lane table differs only in the line that names its
source, and the counts in the flow's logs (hold repair rounds, cells, wire
length) match. The tables of r13_release.rst therefore stand for run 14 too.
The lane table was written again by ``make check-clocks CHECKS_RUN="run 14"``
on the final database.

The release bars then ran on the same build, with the locked limits beside
the clone::

   signoff run signoff/cmsrx.toml --release -j 8 --out build/signoff/release

gave::

   SIGNOFF PASS cmsrx: 31 passed; not applicable: antenna, levels, faults

with the lock compared (2 of 2 items) and the record check holding the
run's 17 figures to runs/signoff.csv. The bars ran with signoff/pending
empty, as it was in commit 2d6268c. The hold-buffer row that the pending list
now carries names no check, and the sign-off skips such rows when it reads
the list (its source was read for this), so the bars would read the same with it.

Hold buffers
------------

The hold buffers are still 2,622, against 2,506 in release 1.1. The count of
each repair, read from the databases, against run 10's record:

.. list-table::
   :header-rows: 1

   * - Repair
     - Run 10
     - Run 14
   * - After the tree, first and second round
     - 1,336 + 248
     - 1,469 + 262
   * - Shift hold after the tree
     - 438 + 149
     - 428 + 137
   * - Global route
     - 268 + 47
     - 266 + 37
   * - Shift hold after global route
     - 18 + 2
     - 20 + 3
   * - In all
     - 2,506
     - 2,622

All of the increase is in the first repair after the tree. Its 1,469 buffers
went to register D pins (1,037, on 676 endpoints) and to SRAM inputs (432, on
166 pins, 269 of them on u_chest.u_estimate0 alone). Timed at FF on the
placed tree, the buffers follow how late the capture clock is. Registers on
leaves that arrive before 190 ps got none, those at 210 to 220 ps got 51 to
103 for every hundred. The 17 register leaves at 210 ps or later hold 4.5% of
the registers and took 257 buffers, and u_estimate0's clock pin, at 210.4 ps,
took the 269. A typical path is the estimate's write data::

   u_chest.u_estimate0.u_macro/wd_in[53]
     Startpoint: u_chest.u_accumulate.write_data[53]$_DFF_P_
     launch clk pin: 194.3 ps; capture clk pin: 243.4 ps; -5.5 ps CRPR; hold time 50.0 ps
     data arrival 324.1 ps, hold buffers on path 85.4 ps, 26.2   slack (MET)

The 56 registers of the first-half correlation, which run 13's record first
blamed, take a stage-7 delay-line flop through one inverter, and only one of
them has a hold buffer ahead of it. Endpoints with hold buffers lie no nearer
the spare clusters than registers in general (21.0% against 24.2% within
5 um). Run 10's databases are gone, so the extra 133 buffers could not be
split by group against release 1.1. The late leaves are the part of the tree
that moves from run to run, and runs 11 and 12 (2,242, and 2,296 at global
routing) moved by about a tenth.

Two changes to the SRAMs' clock were tried to global routing (runs 15 and 16,
r15_sram_clock.rst). Clocking them one buffer earlier took the count to 2,330
but made core_clk's latest arrival later and its skew larger, so neither was
taken into the flow. The miss stands in signoff/pending.

DRC beyond the default draw
---------------------------

Sign-off's drc check runs the flow's KLayout deck on 63 of the die's 315
windows of about 10 um. Its draw ranks each window by an exponential race
weighted by the window's signal shapes, so the windows over the SRAMs come up
rarely. scripts/drc_seeds.py counts the signal shapes of each window from the
routed DEF, predicts each seed's draw and picks seeds greedily from seeds 1 to
100,000. Its prediction of the default draw equalled the 63 windows that the
sign-off checked. Each chosen seed then ran the check on run 14's GDS with
``signoff run signoff/cmsrx.toml --only drc --seed N -j 3 --out DIR``, and
scripts/drc_windows.py counted the windows from the clips that each run wrote:

.. list-table:: DRC draws on run 14's GDS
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
     - 34,760
     - 63
     - 63 (20.0%)
   * - seed 47737
     - pass, 3 of 3 items
     - 0
     - 34,497
     - 55
     - 118 (37.5%)
   * - seed 34069
     - pass, 3 of 3 items
     - 0
     - 35,121
     - 40
     - 158 (50.2%)
   * - seed 10583
     - pass, 3 of 3 items
     - 0
     - 33,614
     - 25
     - 183 (58.1%)
   * - seed 65354
     - pass, 3 of 3 items
     - 0
     - 33,147
     - 17
     - 200 (63.5%)
   * - seed 62511
     - pass, 3 of 3 items
     - 0
     - 32,930
     - 14
     - 214 (67.9%)
   * - seed 16795
     - pass, 3 of 3 items
     - 0
     - 33,283
     - 9
     - 223 (70.8%)
   * - seed 67332
     - pass, 3 of 3 items
     - 0
     - 32,956
     - 8
     - 231 (73.3%)
   * - seed 49254
     - pass, 3 of 3 items
     - 0
     - 33,713
     - 7
     - 238 (75.6%)
   * - seed 18396
     - pass, 3 of 3 items
     - 0
     - 32,735
     - 6
     - 244 (77.5%)
   * - seed 75601
     - pass, 3 of 3 items
     - 0
     - 32,260
     - 6
     - 250 (79.4%)
   * - seed 2868
     - pass, 3 of 3 items
     - 0
     - 33,493
     - 5
     - 255 (81.0%)
   * - seed 20864
     - pass, 3 of 3 items
     - 0
     - 34,587
     - 5
     - 260 (82.5%)

All 13 draws passed, and together they ran the deck on 260 of the 315
windows (82.5%), exactly the coverage that the script had predicted. No draw
found a marker in a rule that the sign-off judges. Each draw also listed 32,260
to 35,121 markers in the 17 rules that stock ASAP7 blocks break too, which
the sign-off counts as drc_stock_markers and does not judge. Summed over the
draws (a window counted once in each draw that took it), they are
V4.M5.AUX.2 98,914, V7.M8.AUX.2 95,546, V6.M7.AUX.2 73,426, V2.M3.AUX.2
47,741, M1.S.2 47,386, LIG.S.4-5 44,345, V5.M6.AUX.2 15,640, V1.S.4 7,799,
M4.S.5 3,103, M1.S.6 1,472, LIG.LISD.S.7 808, V0.S.1 577, M5.S.5 126,
GATE.ACTIVE.S.4 96, M4.S.3 84, M4.S.4 20 and M1.S.4-5 13. The requirement
allows no class of error beyond a stock block's, so they are not misses.

The 55 windows that no draw took are 47 in the east third over the eight
buffer SRAMs, 3 in the column along the west edge and 5 elsewhere (one over
u_estimate0, four along the north edge). Both scripts were seen to fail on a
bad input: drc_seeds.py on a DEF without a NETS section, drc_windows.py on a
folder without window logs.

The figures that pass through the SRAMs (slack on their paths, power and IR
drop) rest on their typical-only views and are estimates.
