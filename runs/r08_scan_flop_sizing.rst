Run 8: sizing the start flops of the worst paths after the tree (tried, not adopted)
==================================================================================

Run 7's what-if (scripts/setup_whatif.tcl) showed func setup at SS going from
+13.5 ps to +19.4 ps with three start flops at SDFHx3 in place of SDFHx1. The
flow cannot make that swap itself, since flow.mk bars every SDF* cell from
repair. This run tried it in the flow: flow/size_scan_starts.tcl, sourced by
post_cts.tcl only when CMSRX_SIZE_SCAN_STARTS is set, sizes the SDFHx1 that
launches each internal path within that many ps of failing setup to SDFHx3,
before timing repair. It is off in ``make signoff``, and release 1.0 does not
use it.

The run took run 7's placement (the same database, copied) through the tree,
global and detailed routing and the final steps at eight threads, with
``CMSRX_SIZE_SCAN_STARTS=20``, then ran the sign-off's slack, clocks and
electrical checks alone::

   size_scan_starts: 2 start flops within 20 ps sized from SDFHx1 to SDFHx3
   size_scan_starts:   u_rsdec.u_berlekamp.gamma[7]$_DFF_P_
   size_scan_starts:   u_rsdec.u_berlekamp.state[4]$_DFF_P_
   PASS  electrical   13 of 13 items passed, 222 s
   PASS  slack        36 of 36 items passed, 223 s
   PASS  clocks       19 of 19 items passed, 597 s
   figures: period_ns=0.9411 setup_slack_ns=0.01931 hold_slack_ns=0.003843

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - Func setup, SS (sign-off)
     - +13.5 ps
     - +19.3 ps
   * - Func hold, FF (sign-off)
     - +4.1 ps
     - +3.8 ps
   * - Shift hold, SS / TT / FF (sign-off)
     - +27.7 / +14.3 / +4.1 ps
     - +27.0 / +13.9 / +3.8 ps
   * - Setup slack at global route (flow's estimate)
     - +0.7 ps
     - +2.1 ps
   * - Hold buffers
     - 2,506
     - 2,506
   * - Router violations
     - 0
     - 0

The setup gain is not the step's doing. The worst path is still run 7's,
from the RAKE flop line_odd[0][11], still an SDFHx1: with placement
parasitics after the tree that path was not within 20 ps of failing, so the
step sized two Berlekamp-Massey flops instead, and the RAKE path gained its
5.8 ps from the placement and routing that the two wider flops disturbed. The
flow's estimate after the tree ranks paths differently from extraction, so a
window read there does not find the flops that bound the extracted margin;
and the run lost 0.3 ps of hold at FF. The step is kept, off, for a run that
selects flops on global-route parasitics, which agree better with extraction.
Not run on this database: the own checks, the views and the other sign-off
checks.

The worst setup and hold paths of each mode are in r08_paths.rst.

.. image:: r08_units.png
   :width: 45%
