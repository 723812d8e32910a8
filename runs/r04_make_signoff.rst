Run 4: make signoff from a clean checkout
==========================================

This run cloned commit 941c7b3 into an empty folder and ran ``make signoff
THREADS=8``: synthesis, scan, floorplan and placement, the clock trees,
routing, fill and GDS, then the own checks on the final database and the whole
sign-off. It took about 85 minutes. Since run 3 the flow buffers the scan and
test ports and ties the lane delay buffers' supplies.

The own checks passed: 16 chains and 11,483 stages shift, every control output
known after reset, utilization 53.41%, core_clk and both lane clocks within
their limits at SS and FF, SLVT 9.7% of 68,662 logic cells. Sign-off gave::

   SIGNOFF FAIL cmsrx (not signed off): 22 passed; failed: slack, clocks,
   electrical, record; open: mutants, sdc; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Item
     - Run 3
     - Run 4
   * - Setup slack, func, SS
     - +26.8 ps
     - +23.4 ps
   * - Hold slack, shift, SS
     - -123 ps
     - -122 ps
   * - Unbuffered ports (electrical)
     - 24
     - 0
   * - Worst slew on scan-enable leaves, SS
     - 382 ps
     - 375 ps
   * - Lane port skew, SS
     - 108 ps
     - 108 ps
   * - Power, IR drop (estimates)
     - 80.6 mW, 1.69%
     - 80.6 mW, passes
   * - DRC, LVS, routing, gatesim, equivalence, rtl
     - pass
     - pass

The port buffers cleared the electrical item they were added for. The record
check failed only because commit 941c7b3 predates runs/signoff.csv, and the
lock check was not applicable because the clone stood outside the project
folder. The other misses are those of run 3 and stand in signoff/pending.
