Run 7: make signoff from a clean checkout, and the release bars
==============================================================

This run is the first that builds every result in one piece from the
committed files. A fresh clone of commit 281a3df (RTL fb87f43), with an empty
build folder, ran::

   make signoff THREADS=8

which synthesizes, floorplans, places, builds the trees, routes, writes the
GDS, runs the own checks on the final database, writes the views and reads
them back, and runs the whole sign-off with ``--record``. It took 2 h 27 min
on this machine: about 1 h 42 min to GDS (detailed routing 38 min), about
14 min for the own checks and the views, and 31 min for the sign-off at eight
threads.

The whole sign-off gave::

   SIGNOFF PASS cmsrx: 28 passed; not applicable: lock, frozen, antenna,
   levels, faults, record

The lock check had nothing to compare in that clone, whose folder has no
locked limits beside it. The release bars were then run on the same build,
with the locked limits beside the clone as the sign-off expects them::

   signoff run signoff/cmsrx.toml --release -j 8 --out build/signoff/release

and gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cmsrx: 30 passed; not applicable: frozen, antenna, levels,
   faults

runs/signoff.csv, runs/lane_clocks.rst and r07_paths.rst come from this
clone. The lane table was written again by ``make check-clocks`` on the same
final database with its source named as run 7; its figures equal those of the
check inside ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6 (stage by stage)
     - Run 7 (clean checkout)
   * - Func setup, SS (sign-off)
     - +16.9 ps
     - +13.5 ps
   * - Func hold, FF (sign-off)
     - +4.1 ps
     - +4.1 ps
   * - Shift hold, SS / TT / FF (sign-off)
     - +23.8 / +13.3 / +4.1 ps
     - +27.7 / +14.3 / +4.1 ps
   * - Shift setup, SS (sign-off)
     - +275.3 ps
     - +278.8 ps
   * - Hold buffers (final database)
     - 2,505
     - 2,506
   * - Logic cells (own SLVT count), SLVT share
     - 60,970, 10.8%
     - 60,971, 10.8%
   * - core_clk insertion and skew, SS
     - 339.9, 60.2 ps
     - 342.1, 62.8 ps
   * - core_clk insertion and skew, FF
     - 250.5, 57.1 ps
     - 252.9, 59.8 ps
   * - Lane insertion, spread, worst mismatch, SS
     - 83.9, 0.8, -18.1 ps
     - 83.8, 0.8, -18.0 ps
   * - Lane insertion, spread, worst mismatch, FF
     - 51.1, 0.8, -17.6 ps
     - 51.0, 0.8, -17.6 ps
   * - Wire length, router violations
     - 301,856 um, 0
     - 301,819 um, 0
   * - Power (TT, workload), static IR drop VDD / VSS
     - 79.8 mW, 1.69 / 1.36%
     - 79.8 mW, 1.69 / 1.36%
   * - Mutants caught, all / control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

Up to global routing the run repeats run 6 exactly: the same hold buffers at
every repair (1,336 and 268 functional, 248 and 47 on scan inputs, 438, 149,
18 and 2 in shift) and the same slack after each step (setup +0.7 ps and hold
+10.0 ps at global route). Run 6 had moved the do-not-touch mark of the output
port buffers onto their nets by a one-off patch of the tree database; the
committed pre_cts.tcl does the same ahead of the tree, with the same result.
The two runs part at detailed routing, which ran at 14 threads in run 6 and at
eight here. That cost 3.4 ps of func setup at SS: the worst path is the same
one as in run 6, inside the RAKE's Q correlator from a delay-line flop that
drives 11 loads with a 158 ps slew, ending through a hold buffer that
global-route repair added (r07_paths.rst). core_clk's insertion at SS rose by
2.2 ps to 342.1 ps, 7.9 ps inside its 350 ps.

Setup margin
------------

Func setup at SS fell from +26.8 ps (run 3) to +16.9 ps (run 6) and +13.5 ps
here; the closure work's structures (restitched chains, the lane trees, hold
repair in two modes) cost it, and no check fails on it. To find what bounds it,
scripts/setup_whatif.tcl read this run's final database with its SPEF at SS and
the sign-off's 5% cell derates. It reproduces the sign-off's worst internal
slack (+13.5 ps) and finds only three internal endpoints within 30 ps. With
their three start flops swapped from SDFHx1 to SDFHx3 in the timer only, the
worst internal slack becomes +19.4 ps (12 endpoints within 30 ps)::

   setup_whatif: before, 3 internal endpoints within 30 ps, worst 13.5 ps
   setup_whatif: after 3 start flops to SDFHx3, 12 internal endpoints within 30 ps, worst 19.4 ps

The flow cannot make that swap itself: flow.mk puts every SDF* cell on the
do-not-use list, which keeps synthesis and repair from adding scan flops but
also keeps repair from sizing the scan flops that scan_swap.tcl placed. The
path that then bounds the margin is in the RS decoder's Berlekamp-Massey
unit, from state[4] through three placement buffers in series (fanouts 8, 23
and 11) and 15 levels of logic, mostly XOR, to omega[0][4], with 14 ps of net
clock skew against it (52 ps of late-derated launch over early-derated
capture, less 37.8 ps of reconvergence pessimism). Freeing SDFHx2 to SDFHx4 for repair after the tree, and a buffer
tree for that state register, are the next changes; they were not run, since
a clean run of them could not have finished within this session.

The own checks on the final database: 16 chains and 11,483 stages shift,
every control output known after reset, utilization 53.41% with taps,
core_clk and both lanes within their limits at SS and FF, SLVT 10.8%. The
views were written and read back: 276 ports and 483 port paths within 0.5 ps
of the flat run at SS and at FF, and the committed abstract equals the one
built.

A second clone of the same commit ran ``make signoff THREADS=6`` beside this
one, as a repeat at another thread count. It gave ``SIGNOFF PASS cmsrx: 28
passed`` (lock not applicable, as above) with the same 15 recorded figures to
the last digit (setup +13.519 ps, hold +4.132 ps, wire length 301,819 um), so
detailed routing at six and at eight threads gave the same result here, and
the 3.4 ps against run 6 most likely comes from its 14 threads.

.. image:: r07_units.png
   :width: 45%

Not run: a DRC deck beyond sign-off's, which ran its deck on 63 of the die's
315 windows, as it does by default. The figures that pass through the SRAMs
(slack on their paths, power and IR drop) rest on their typical-only views
and are estimates.
