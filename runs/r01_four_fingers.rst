Run 1: four fingers, placed
===========================

This run took commit 00b43f5 through synthesis, the outline, the floorplan,
the power grid, scan insertion and detailed placement at the slow corner, on
four threads (``make flow-outline flow-place FLOW_CORES=4``). The RAKE has
four fingers, and the finger selection is still the first version.

Synthesis gave 59,209 cells (14,271 um2 with macros), the count nearest the
planned 50,000 that any finger count in 4 to 12 allows. floorplan.py sized the
core at 143.37 by 200.88 um for 52.94% utilization, and that outline is now
the committed one. After detailed placement the design area is 15,257 um2.

Setup after detailed placement, from the flow's report and a path listing of
every failing endpoint::

   detailed place report_wns   wns max -18.89
   detailed place report_tns   tns max -35.09
   -18.9  u_rake.g_finger[3].u_finger.factor_weight[11]$_DFF_P_/QN
          -> u_rake.g_finger[3].u_finger.partial_high[14]$_DFF_P_/D   (3 endpoints in all)

With four fingers the finger selection has a quarter of the entries of run 0,
and its paths no longer fail. The only misses are in one RAKE finger's split
multiply. The placed design is within 19 ps (2%) of the 941.1 ps period,
inside the 5% aimed at for the trial netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 0 (F = 8)
     - Run 1 (F = 4)
   * - Cells after synthesis
     - 67,285
     - 59,209
   * - Core (um)
     - 148.5 x 207.9
     - 143.37 x 200.88
   * - Setup WNS after detailed placement
     - -101.2 ps
     - -18.9 ps
   * - Failing endpoints
     - 394
     - 3
   * - SLVT share
     - 7.7%
     - 10.7% of 61,561 instances
   * - Scan chains
     - 16
     - 16 (13 on core_clk of 833 or 834 flops, one each on lclk_i, lclk_q, hclk)

check_floorplan.py passed: utilization 52.94% at the floorplan, every macro
unturned on the site grid inside the core, pins on their edges in the order of
flow/pin_order.txt, 16 chains with one clock each and none ending on a
synchronizer's first stage, signal layers M2 to M7. ``signoff run --early`` on
the placed database gave PARTIAL: placement (taps), constrained and exceptions
passed, and sdc stays open on hresetn's missing port entry in the locked
limits. The early run was made with the tb/pending file of that commit
removed, as the sign-off tool accepts one list of open items only; the lock
check was not applicable outside the project folder.

.. image:: r01_placed.png
   :width: 50%

The picture shows flops in green and other cells in blue. Whitespace gathers
in the north-west quarter and below the eastern bank column, which the next
runs should use for the correlator and the RAKE.

Not run: the clock tree, routing and every check after placement.
