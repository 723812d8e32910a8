Run 24: release 1.4 candidate from a clean checkout
====================================================

Run 24 built commit 7e3a38e, the functional repairs of release 1.4 (sync
detector and loop, chip buffer and ports, estimate port, status and
configuration crossings), from a clean clone with ``make signoff THREADS=8``
(about 1 h 45 min), then ran the release bars on the same build with
``signoff run signoff/cmsrx.toml --release -j 8 --out build/signoff/release``.

::

   SIGNOFF PASS cmsrx: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS cmsrx: 31 passed; not applicable: antenna, levels, faults

One of the project's own checks failed, so ``make signoff`` ended with an
error:

::

   core_clk at SS, 11172 clock pins
     MISS insertion 364.2 ps at u_cbuf.u_rake_reader.out_data[11]$_DFF_P_/CLK (350 ps)
     ok   skew 53.5 ps, earliest 310.7 ps at u_sync_frontend.u_cordic.stage_z[0][67]$_DFF_P_/CLK (80 ps)
   clock_tree: FAIL, 1 misses at SS

The miss stands in signoff/pending. Its cause was not analysed: the tree was
built again for the changed netlist, and the chip buffer's RAKE reader now has
more output flops. The other own checks passed: scan shift (16 chains, 11,668
stages), four-state reset, utilization (54.28%), SLVT share (10.3% of 62,292
logic cells), the views and their readback at SS and FF (483 port paths within
0.5 ps).

.. list-table:: Sign-off figures against release 1.3 (run 22)
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 24
   * - func setup WNS at SS
     - +31.8 ps
     - +30.1 ps
   * - hold WNS at SS / TT / FF, both modes
     - +28.5 / +16.2 / +8.1 ps
     - +23.6 / +15.5 / +8.1 ps
   * - shift setup at SS
     - +335.5 ps
     - +266.6 ps
   * - core_clk latest arrival at SS / FF
     - 334.6 / 244.2 ps
     - 364.2 / 258.9 ps (SS misses 350 ps)
   * - Power at TT, workload (estimate)
     - 52.31 mW
     - 52.95 mW
   * - IR drop (estimate)
     - 0.99%
     - 1.29%
   * - Logic cells (signoff)
     - 61,504
     - 62,292
   * - Mutants, all / control
     - 27 of 30, 20 of 20
     - 27 of 30, 14 of 20
   * - Throughput (bench, now at the rated lane clock)
     - 2.0000
     - 2.0000

The control mutants are at the bar of 14 of 20. The survivors are listed by
the sign-off (among them 96, 97, 100, 101 and 108, in the new half-pair and
tap-parity logic); no test was written against them in this session.
Not run on this build: the DRC seeds beyond the default draw, the power
breakdown, make loop-rtl and make loop-rtl-probe on the final RTL (loop-rtl was
run on a scratch build of the detector commit, runs/frequency_sweep.rst).

The picture is the routed database (flow/picture.py --routing).

.. image:: r24_routed.png
   :width: 300
