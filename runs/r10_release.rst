Run 10: make signoff from a clean checkout with the ECO stage, and the release bars
==================================================================================

A fresh clone of commit 1dfe06d (RTL fb87f43), with an empty build folder,
ran::

   make signoff THREADS=8

It took 2 h 27 min: 1 h 37 min to GDS, of which the ECO stage (flow-eco,
inside flow-final) took 9.5 min, then 50 min for the own checks, the views and
their readback, and the whole sign-off at eight threads. The sign-off gave::

   SIGNOFF PASS cmsrx: 29 passed; not applicable: frozen, antenna, levels,
   faults, record

The lock check passed here, since this clone had the locked limits beside it.
The release bars were then run on the same build::

   signoff run signoff/cmsrx.toml --release -j 8 --out build/signoff/release

and gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cmsrx: 30 passed; not applicable: frozen, antenna, levels,
   faults

runs/signoff.csv, runs/lane_clocks.rst and r10_paths.rst come from this
clone. The lane table was written again by ``make check-clocks`` on the same
final database with its source named as run 10.

Up to detailed routing the run repeats run 7 (the same flow at the same eight
threads). The ECO stage then made the 18 swaps that run 9 made on run 7's
database, with the same slacks, and every recorded figure equals run 9's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7 (release 1.0)
     - Run 10
   * - Func setup, SS (sign-off)
     - +13.5 ps
     - +33.6 ps
   * - Func hold, SS / TT / FF (sign-off)
     - +27.7 / +14.3 / +4.1 ps
     - +27.7 / +16.4 / +8.1 ps
   * - Shift hold, SS / TT / FF (sign-off)
     - +27.7 / +14.3 / +4.1 ps
     - +27.7 / +16.4 / +8.1 ps
   * - Shift setup, SS (sign-off)
     - +278.8 ps
     - +278.8 ps
   * - Cells swapped by the ECO
     - none
     - 3 flops LVT to SLVT, 15 flops LVT to RVT
   * - Logic cells, SLVT share (own check)
     - 60,971, 10.8%
     - 60,971, 10.8%
   * - core_clk insertion and skew, SS / FF
     - 342.1 / 252.9, 62.8 / 59.8 ps
     - 342.1 / 252.9, 62.8 / 59.8 ps
   * - Lane insertion, spread, worst mismatch, SS
     - 83.8, 0.8, -18.0 ps
     - 83.8, 0.8, -18.0 ps
   * - Lane insertion, spread, worst mismatch, FF
     - 51.0, 0.8, -17.6 ps
     - 51.0, 0.8, -17.6 ps
   * - Wire length, router violations
     - 301,819 um, 0
     - 301,819 um, 0
   * - Power (TT, workload), static IR drop VDD / VSS
     - 79.8 mW, 1.69 / 1.36%
     - 79.8 mW, 1.69 / 1.36%
   * - Mutants caught, all / control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The margins that the closure was to keep are back above run 3's: func setup
at SS +33.6 ps against +26.8 ps, func hold at FF +8.1 ps against +4.9 ps.
core_clk's insertion at SS is still 342.1 ps of its 350 ps; the stage does not
touch the trees. The final database holds 2,506 hold buffers, as run 7's
did: the ECO adds no cell.

The worst setup path is now the RAKE I correlator's twin of run 7's worst
path, from line_odd[0][12] to despread_odd[13], at 33.6 ps and so left as it
was by the stage, which stops once the worst path holds its 30 ps target; the worst hold path in both modes is a
scan hop inside the synchronizer's correlator, from line_odd[0][34] to
line_odd[0][98] (r10_paths.rst).

The own checks on the final database passed: 16 chains and 11,483 stages
shift, every control output known after reset, utilization 53.41% with taps,
core_clk and both lanes within their limits at SS and FF, SLVT 10.8%. The views
were written one corner a session and read back: 276 ports and 483 port paths
within 0.5 ps of the flat run at SS and at FF, and the committed abstract
equals the one built (the swaps change no pin or outline).

.. image:: r10_units.png
   :width: 45%

Not run: a DRC deck beyond sign-off's, which ran its deck on 63 of the die's
315 windows, as it does by default. The figures that pass through the SRAMs
(slack on their paths, power and IR drop) rest on their typical-only views
and are estimates.
