Run 6: closure of the test structures and the lane trees
========================================================

This run took the saved global placement of run 5 (the same committed floorplan
and placement scripts) through detailed placement and the trees with the
flow of commit 8822b92, then through global routing, detailed routing, fill
and GDS with the flow of commit 4b4f25e. Between the two, the tree database
was patched by a one-off script that moved the do-not-touch mark of the 14
output port buffers onto the nets behind them, which is what 4b4f25e's
port_buffers.tcl and scan_restitch.tcl now do themselves: with the buffers
marked, global-route repair stopped on RSZ-3006. Threads: eight up to global
routing, 14 for detailed routing and the final steps. The whole sign-off then
ran with ``--record`` (ten threads), with the own checks and the views beside
it.

Sign-off gave::

   SIGNOFF FAIL cmsrx (not signed off): 28 passed; failed: slack; not
   applicable: frozen, antenna, levels, faults, record

The slack check failed only on the two pending rows for hold, under which
nothing failed any more. The rows were then removed, ``--only slack`` on the
same database gave::

   PASS  slack        36 of 36 items passed, 394 s
   figures: period_ns=0.9411 setup_slack_ns=0.016896 hold_slack_ns=0.00414

and a second whole run with ``--record`` (14 threads) gave::

   SIGNOFF PASS cmsrx: 29 passed; not applicable: frozen, antenna, levels,
   faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 6
   * - Func setup, SS (sign-off)
     - +14.3 ps
     - +16.9 ps
   * - Func hold, FF (sign-off)
     - -1.3 ps
     - +4.1 ps
   * - Shift hold, SS / TT / FF (sign-off)
     - -33.3 / not run / -7.0 ps
     - +23.8 / +13.3 / +4.1 ps
   * - Shift setup, SS (sign-off)
     - +270.5 ps
     - +275.3 ps
   * - Hold buffers (final)
     - 1,955
     - 2,505
   * - Logic cells (own SLVT count), SLVT share
     - 60,419, 10.9%
     - 60,970, 10.8%
   * - core_clk insertion and skew, SS
     - 342.8, 62.8 ps
     - 339.9, 60.2 ps
   * - core_clk insertion and skew, FF
     - 253.4, 59.9 ps
     - 250.5, 57.1 ps
   * - Lane insertion, spread, mismatch, SS
     - 84.2, 0.8, -18.1 ps
     - 83.9, 0.8, -18.1 ps
   * - Lane insertion, spread, mismatch, FF
     - 51.2, 0.8, -17.6 ps
     - 51.1, 0.8, -17.6 ps
   * - Own scan-shift check
     - 13 of 16 chains
     - 16 of 16 chains, 11,483 stages

The 2,505 hold buffers are 1,604 on functional paths (1,336 after the tree,
268 at global route), 295 on scan-input hops at the 10 ps scan margin, and 606
from the shift repair, most of them on the scan ports, which the flow times
60 ps wider than the constraints. The aim of about 2,000 is missed by the
functional paths, which need hold buffers at the 15 ps margin whatever the
chain order, and by the shift margin. A tighter shift margin, once the flow's
estimate of scan_clk agrees better with extraction, is the next lever.

Func setup at SS is +16.9 ps against +26.8 ps in run 3. The worst path runs
inside the RAKE's Q correlator from a delay-line flop whose output drives 11
loads with a 157 ps slew, and ends through a hold buffer that global-route
repair added. The margin is met but smaller, and core_clk's insertion keeps
10.1 ps of its 350 ps at SS.

The own checks on the final database: 16 chains and 11,483 stages shift, every
control output known after reset, utilization 53.41% with taps, core_clk and
both lanes within their limits at SS and FF (runs/lane_clocks.rst), SLVT 10.8%.
The views were written and read back: 276 ports and 483 port paths within
0.5 ps of the flat run at SS and at FF.

The worst setup and hold paths of each mode are in r06_paths.rst.

.. image:: r06_units.png
   :width: 45%

Sign-off's DRC ran its deck on 63 of the die's 315 windows, as it does by
default. Not run: the flow from a clean checkout in one piece, the release
bars (``--release``), and a DRC deck beyond sign-off's.
