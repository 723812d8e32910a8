Run 0: first placement of the whole design
==========================================

This run took the whole RTL, at eight RAKE fingers, through synthesis, the
floorplan, the power grid, scan insertion and detailed placement at the slow
corner, on four threads. It ran on the working tree shortly before the RTL was
first committed, with the first version of the sync detector. Every later run
names its commit.

Synthesis gave 67,285 instances, with about 12,360 flops and 10,010.7 um2 of
cell area counting every flop as a scan flop. That is 35% over the planned
50,000 cells. The RAKE (about 1,420 cells a finger and 7,600 for the fixed
part) and the channel estimator (5,600) account for most of the excess. The
outline came out at a core of 148.5 by 207.9 um for 52.96% utilization.

The flow does no setup repair before the clock tree, so the placed timing
shows the RTL as it is. Of 394 failing endpoints, 385 lie in the finger
selection of the channel estimator::

   -101.2  u_chest.u_finger_select.odd_magnitude[1]$_DFF_P_/QN
           -> u_chest.u_finger_select.g_entry[0].tap[4]$_DFFE_PP_/D
    -17.8  u_sync_frontend.u_cordic -> u_sync_frontend.u_cordic (7 endpoints)
     -5.7  u_chest.u_accumulate -> u_chest.u_accumulate (2 endpoints)

The worst path compares a new tap's magnitude with every finger entry in a
chain of majority cells and then drives the entries' load enable through one
BUFx10 into 60 loads. The fix is in the RTL: compare in one stage, insert in
the next, and replicate the enables.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Instances after synthesis
     - 67,285
   * - Setup WNS, TNS after global placement (SS)
     - -100.7 ps, -18.74 ns
   * - Setup WNS, TNS after detailed placement (SS)
     - -101.2 ps, -19.46 ns
   * - Lane inputs, AHB-Lite, worst crossing
     - +168.5 ps, +1542 ps, +395.7 ps
   * - SLVT share
     - 7.7%
   * - Scan chains
     - 16 (13 on core_clk of 911 or 912 flops, 136 on each lane clock, 232 on hclk)
   * - Floorplan and scan targets (check_floorplan.py)
     - pass

Two decisions followed. The RAKE was set to four fingers, the setting in 4 to
12 that comes nearest the planned count, and the finger selection was
restructured. The picture below shows the banks in two columns on the east
edge, the estimate macros on the south edge and the lane capture fences at the
west pins.

.. image:: r00_placed.png
   :width: 50%

Not run: the clock tree, routing and every check after placement.
