Run 13: release 1.2 from a clean checkout
=========================================

A fresh clone of commit 6e09180 (the release 1.2 loop, the bench of 542711e and
the flow with the spare cells, the frozen start and the restitch fix), with an
empty build folder, ran::

   make signoff THREADS=8

It took 3 h 4 min, longer than run 10's 2 h 27 min because the machine also
ran a local CI and the extra DRC draws below during the run. The sign-off
gave::

   SIGNOFF PASS cmsrx: 30 passed; not applicable: antenna, levels, faults,
   record

frozen now applies and passed: pins, pin order, outline and the ten macros'
places equal those of release 1.1 (signoff/release_1_1_start.def), with 0
changes in each. The lock check passed here, since this clone had the locked
limits beside it. The release bars were then started on the same build
(``signoff run signoff/cmsrx.toml --release -j 8``), and the machine was shut
down while they ran, after gatesim had passed. The build folder and its logs
went with the machine, so run 14 built the same design again on a new one and
ran the release bars there (r14_release.rst).

runs/r13_paths.rst and r13_units.png come from this run. runs/signoff.csv and
runs/lane_clocks.rst as first written here were equal to run 14's, which
replaced them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (release 1.1)
     - Run 13 (release 1.2)
   * - Func setup, SS (sign-off)
     - +33.6 ps
     - +32.0 ps
   * - Func hold, SS / TT / FF (sign-off)
     - +27.7 / +16.4 / +8.1 ps
     - +32.2 / +16.7 / +8.0 ps
   * - Shift hold, SS / TT / FF (sign-off)
     - +27.7 / +16.4 / +8.1 ps
     - +32.2 / +16.7 / +8.0 ps
   * - Shift setup, SS (sign-off)
     - +278.8 ps
     - +290.5 ps
   * - core_clk latest arrival and skew, SS / FF (own check)
     - 342.1 / 252.9, 62.8 / 59.8 ps
     - 335.7 / 244.0, 45.8 / 41.9 ps
   * - Lane insertion, spread, worst mismatch, SS
     - 83.8, 0.8, -18.0 ps
     - 83.9, 1.0, -18.2 ps
   * - Lane insertion, spread, worst mismatch, FF
     - 51.0, 0.8, -17.6 ps
     - 51.1, 1.2, -17.7 ps
   * - Hold buffers
     - 2,506
     - 2,622
   * - Logic cells, SLVT share (own check)
     - 60,971, 10.8%
     - 62,460 (620 spares among them), 10.7%
   * - Utilization with taps (own check)
     - 53.41%
     - 54.05%
   * - Scan chains, stages
     - 16, 11,483
     - 16, 11,584
   * - ECO swaps
     - 18
     - 17
   * - Wire length, router violations
     - 301,819 um, 0
     - 306,109 um, 0
   * - Power (TT, workload), static IR drop VDD / VSS
     - 79.8 mW, 1.69 / 1.36%
     - 80.0 mW, 1.69 / 1.42%
   * - Mutants caught, all / control
     - 27 of 30, 18 of 20
     - 27 of 30, 20 of 20

Four of the margins of release 1.1 hold: func setup at SS stays above 30 ps,
func and shift hold at FF at 8.0 ps (8.045 ps, the ECO stage's 8 ps target),
core_clk's latest arrival at SS falls from 342.1 to 335.7 ps and the skew from
62.8 to 45.8 ps, and both lanes stay well within their budgets at SS and FF.
The ECO stage made 17 swaps, all flops from LVT to RVT on hold paths at FF
(func setup was already +32.0 ps after routing); the worst hold path of both
modes is now a scan hop in the correlator's stage 7 delay line (r13_paths.rst).

The hold buffers went backwards, from 2,506 to 2,622. The first hold repair
after the clock tree found 968 endpoints below its margin, against 914 in run
10, and inserted 1,469 buffers against 1,336; the later repairs inserted about
as many as in run 10. This record first put the 54 extra endpoints down to
the 56 new registers of the first-half correlation. A probe of run 14's
identical database showed that to be wrong (r14_release.rst): those registers
take a stage-7 delay-line flop through one inverter, and only one of them has
a hold buffer ahead of it. The miss stands in signoff/pending.

The own checks on the final database passed: 16 chains and 11,584 stages
shift, every control output known after reset, utilization 54.05% with taps,
core_clk and both lanes within their limits at SS and FF, SLVT 10.7%. The
restitch removed the three repeaters that were left without a load on scan
inputs (wire4274, wire4276, wire4278 in this run). The views were written one
corner a session and read back: 276 ports and 483 port paths within 0.5 ps of
the flat run at SS and at FF, and the committed abstract equals the one built.

.. image:: r13_units.png
   :width: 45%

DRC beyond the default draw
---------------------------

Sign-off's drc check runs the flow's KLayout deck on 63 of the die's 315
windows of about 10 um. On run 13's GDS it was also run with seeds 1 and 11,
each with ``--only drc --seed N`` and its own out folder. Both passed with no
marker outside the rules that stock blocks break, and with the default draw
they covered 139 windows (44.1%, counted by scripts/drc_windows.py). Seeds 4
and 5 were cut off with the machine. Random seeds reach new windows slowly,
because the draw favours windows that hold more wires: 31 draws (the default
and seeds 1 to 30), whose windows were read from the clips they write before
the deck runs, reach 230 windows (73%). Run 14 chose its seeds instead
(r14_release.rst).

The figures that pass through the SRAMs (slack on their paths, power and IR
drop) rest on their typical-only views and are estimates.
