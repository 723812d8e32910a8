Run 3: clock trees, routing, GDS and the first whole sign-off run
=================================================================

This run took the placed database of run 2 (commit f383ec3) through the clock
trees, global and detailed routing, fill and the GDS with the flow scripts of
commit d5da9a3 (``make flow-cts flow-grt flow-route flow-final``, six to eight
threads), then renamed the instances that shared a net's name
(final_names.tcl) and ran the whole sign-off on the result with ``--record``
(runs/signoff.csv) and the project's own checks. The RTL is the frozen RTL.

Sign-off gave::

   SIGNOFF FAIL cmsrx (not signed off): 23 passed; failed: slack, clocks,
   electrical; open: mutants, sdc; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Functional timing closes at every corner with extracted parasitics, and
everything that fails is in the test structures or the lane clock trees:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack, func
     - setup +26.8 ps (SS), +170.4 (TT), +215.4 (FF); hold +20.7, +10.1, +4.9 ps
     -
   * - slack, shift
     - hold -123 ps (SS), 56 to 88 endpoints a corner
     - synchronizer first stages capture across domains whose trees differ
       in depth once scan_clk drives them all; hold is repaired in func only
   * - clocks
     - lane port skew 107 ps at SS (allowed 57.9); clock slew 61.6 ps at TT
       (limit 60)
     - the capture flops sit on the lane mux, the FIFO write side behind a
       deeper branch
   * - electrical
     - slew up to 382 ps on scan-enable leaves (limit 320); 24 unbuffered
       scan and test ports
     - scan-enable tiles too large; port buffers added after this run
   * - ir
     - 1.69% (11.8 mV), limit 3% (estimate: SRAM power from the macro figures)
     -
   * - power
     - 80.6 mW, of which 57.9 mW is the macros' stated load (estimate)
     -
   * - drc, lvs, routing, grid, macros, placement
     - pass
     -
   * - bench, coverage, gatesim, equiv, rtl, crossings, structure
     - pass
     -
   * - mutants
     - 24 of 30 caught (bar 26), listed
     -
   * - sdc
     - hresetn has no port entry in the locked limits, listed
     -

The flow's own reports with extracted parasitics (stage_report.tcl, one corner
to a session) and the project's checks on the final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - core_clk insertion (min to max)
     - 276.7 to 338.6 ps
     - 196.0 to 249.1 ps
     - 350 ps
   * - core_clk skew
     - 61.9 ps
     - 53.1 ps
     - 80 ps
   * - Lane insertion (lclk_i, lclk_q)
     - 59.3, 59.9 ps
     - 34.3, 34.5 ps
     - 120 ps
   * - Lane spread
     - 0.7, 0.6 ps
     - 0.7, 0.7 ps
     - 20 ps
   * - Worst per-bit mismatch
     - -14.1, -14.5 ps
     - -11.3, -11.4 ps
     - 40 ps
   * - Global-route overflow, router violations, antenna
     - 0, 0, 0
     -
     -
   * - SLVT share
     - 9.7% of 68,641 logic cells
     -
     - 35%
   * - Utilization at the floorplan (cells, taps, macros)
     - 53.41%
     -
     - 53%
   * - Scan shift, 16 chains
     - 11,483 stages shift
     -
     -

The per-lane table is in lane_clocks.rst beside this record. The flow placed
10,879 hold buffers, most of them on scan-in paths between neighbouring flops
on different clock subtrees. The worst setup path at SS (+26.8 ps) runs from
a lane FIFO word register into the core's read pointer logic, a crossing that
the constraints bound to one core period.

.. image:: r03_final.png
   :width: 50%

The picture shows the final database with filled rows (blue), flops (green)
and the macros. Not run: a DRC deck beyond signoff's, metal density fill, and
the flow from a clean checkout in one piece (run 4 does that).
