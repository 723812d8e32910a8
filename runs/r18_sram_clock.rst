Run 18: the SRAM clock feed, from a clean checkout
==================================================

A fresh clone of commit 6f2faa4, which differs from release 1.2 only by the
SRAM clock feed of run 17 in flow/post_cts.tcl (r15_sram_clock.rst), ran with
an empty build folder::

   make signoff THREADS=8

It took 1 h 44 min. The tree and every hold repair came out exactly as in run
17 at 4 threads (890 endpoints and 1,240 buffers in the first repair), so
the hold buffers are 2,405 against run 14's 2,622 and release 1.1's 2,506.
The own checks passed, and the sign-off gave::

   SIGNOFF PASS cmsrx: 30 passed; not applicable: antenna, levels, faults,
   record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (release 1.1)
     - Run 14 (release 1.2)
     - Run 18
   * - Func setup, SS (sign-off)
     - +33.6 ps
     - +32.0 ps
     - +31.6 ps
   * - Func hold, SS / TT / FF (sign-off)
     - +27.7 / +16.4 / +8.1 ps
     - +32.2 / +16.7 / +8.0 ps
     - +30.7 / +16.8 / +8.0 ps
   * - Shift hold, SS / TT / FF (sign-off)
     - +27.7 / +16.4 / +8.1 ps
     - +32.2 / +16.7 / +8.0 ps
     - +30.7 / +16.8 / +8.0 ps
   * - Shift setup, SS (sign-off)
     - +278.8 ps
     - +290.5 ps
     - +290.7 ps
   * - core_clk latest arrival and skew, SS / FF (own check)
     - 342.1 / 252.9, 62.8 / 59.8 ps
     - 335.7 / 244.0, 45.8 / 41.9 ps
     - 335.9 / 243.9, 50.3 / 46.2 ps
   * - Lane insertion, spread, worst mismatch, SS
     - 83.8, 0.8, -18.0 ps
     - 83.9, 1.0, -18.2 ps
     - 83.8, 1.0, -18.2 ps
   * - Lane insertion, spread, worst mismatch, FF
     - 51.0, 0.8, -17.6 ps
     - 51.1, 1.2, -17.7 ps
     - 51.1, 1.2, -17.6 ps
   * - Hold buffers
     - 2,506
     - 2,622
     - 2,405
   * - Logic cells, SLVT share (own check)
     - 60,971, 10.8%
     - 62,460 (620 spares among them), 10.7%
     - 62,252 (620 spares among them), 10.7%
   * - ECO swaps
     - 18
     - 17
     - 16
   * - Wire length, router violations
     - 301,819 um, 0
     - 306,109 um, 0
     - 305,680 um, 0
   * - Power (TT, workload), static IR drop VDD / VSS
     - 79.8 mW, 1.69 / 1.36%
     - 80.0 mW, 1.69 / 1.42%
     - 80.1 mW, 1.67 / 1.38%
   * - Mutants caught, all / control
     - 27 of 30, 18 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

The SRAM pins are now clocked about one buffer ahead of their registers, and
core_clk's latest arrival at SS stays at 335.9 ps, within run 10's 342.1 ps.
The ECO stage made 16 swaps, 15 of them flops from LVT to RVT on hold paths at
FF and one flop from LVT to SLVT for setup (u_rsdec.u_berlekamp.state[4],
+27.2 ps before it). Scan shift, the reset check, utilization (54.05%) and
SLVT share passed. runs/lane_clocks.rst and runs/signoff.csv stay those of
release 1.2 (run 14); this run's figures are in the table above. The lock
check passed, since this clone had the locked limits beside it.

Not run on this build: the release bars (started, then stopped after a
minute for lack of time) and the DRC draws beyond the default one, so it is
not a release. The figures that pass through the SRAMs (slack
on their paths, power and IR drop) rest on their typical-only views and are
estimates.
