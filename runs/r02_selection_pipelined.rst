Run 2: finger selection pipelined, placed
==========================================

This run took commit f383ec3 through synthesis, the outline and detailed
placement on four threads, as run 1 did. Since run 1 the finger selection
compares and inserts in separate stages, and the CORDIC and accumulate paths
were shortened.

Synthesis gave 58,292 cells (14,197 um2 with macros), and floorplan.py sized
the core at 143.046 by 200.34 um for 52.98% utilization, which is now the
committed outline. Setup after detailed placement at the slow corner::

   detailed place report_wns          wns max 0.00
   detailed place report_tns          tns max 0.00
   detailed place report_worst_slack  worst slack max 22.92

No endpoint fails before the clock tree. The three RAKE multiply endpoints
that failed by 18.9 ps in run 1 pass here, which shows how much the placement
alone moves them; the RAKE multiply has little margin and is the first path
to watch after the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Cells after synthesis
     - 59,209
     - 58,292
   * - Core (um)
     - 143.37 x 200.88
     - 143.046 x 200.34
   * - Setup WNS after detailed placement
     - -18.9 ps
     - +22.9 ps
   * - Design area after detailed placement
     - 15,257 um2
     - 15,200 um2
   * - SLVT share
     - 10.7%
     - 9.6% of 60,753 instances

check_floorplan.py passed, and ``signoff run --early`` on the placed database
gave PARTIAL with only the known hresetn item of sdc open (the lock check was
not applicable outside the project folder).

.. image:: r02_placed.png
   :width: 50%

Not run: the clock tree, routing and every check after placement.
