Run 5: scan order, lane trees, shift balance and hold
=====================================================

This run took the flow of commit 4dc2b76 from global placement through the
trees, routing, fill and GDS (``make flow-dp flow-cts flow-grt flow-route
flow-final``, eight threads), then ran sign-off's slack, clocks and
electrical checks on the result (``--only``, so the verdict is partial) and the
project's own checks. It tests four fixes of runs 3 and 4 at their causes.

Hold buffers. Run 3 placed 10,879 hold buffers. A scan hop from one flop's QN
to the next flop's SI meets hold by about 13 ps at FF on a shared leaf, with
the constraints' 10 ps of uncertainty, which is less than the flow's hold
margin of 15 ps, so repair put a buffer on nearly every hop. The chains are
now stitched again after the trees, leaf by leaf (scan_restitch.tcl), and the
scan inputs are repaired at a margin of 5 ps of their own (scan_hold.tcl).

Lane port skew and clock slew. The capture flops hung on the lane clock mux
while the FIFO write side sat behind a deeper branch. Each lane's write side
is now fenced beside its capture strip, and its clock is one root buffer after
the mux with leaf buffers and the FIFO's clock gates below it, built by hand
in post_cts.tcl. Each data bit has two delay buffers beside its flop.

Shift hold. In shift the lane and bus domains were clocked about 260 ps and
160 ps before the core at SS. Chains of 13, 13 and 7 buffers on scan_clk
ahead of the lane and bus muxes bring them to the core's mean arrival, and
hold is then repaired against the shift constraints (shift_hold.tcl). The
flow's timer needs the scan flops' SE pins held at 1 in place of scan_en,
because OpenSTA passes no clock through a gate whose SE is held at 1
(shift_mode.tcl).

Scan-enable slew. scan_en's leaves now take at most 16 pins within 6 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 5
   * - Hold buffers
     - 10,879
     - 1,678 after the tree, 1,955 final
   * - Logic cells (own SLVT count)
     - 68,641
     - 60,419
   * - Scan hops within one leaf
     - not counted
     - 10,962 of 11,467 (5,640 before restitching)
   * - Scan hop length
     - not measured
     - 30,735 um (20,331 um before restitching)
   * - Capture flops from their clock's mean, SS
     - -107 ps
     - -6 to -9 ps (flow estimate at global route)
   * - Lane insertion, spread, mismatch, SS
     - 59.9, 0.7, -14.5 ps
     - 84.2, 0.8, -18.1 ps
   * - core_clk insertion and skew, SS
     - 338.6, 61.9 ps
     - 342.8, 62.8 ps
   * - Func setup, SS (sign-off)
     - +26.8 ps
     - +14.3 ps
   * - Func hold, FF (sign-off)
     - +4.9 ps
     - -1.3 ps, 3 scan hops
   * - Shift hold, SS and FF (sign-off)
     - -123, -117 ps
     - -33.3, -7.0 ps, 2 and 4 scan-in paths

Sign-off's lines::

   FAIL  electrical   12 of 14 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[10]
   FAIL  slack        33 of 36 items passed
           fail hold/func/FF: -0.001332 ns ... 3 of 23707 endpoints miss
           fail hold/shift/SS: -0.033262 ns, scan_in[1] to u_lane_i...word_register[0]/SI
           fail hold/shift/FF: -0.006989 ns ... 4 of 23721 endpoints miss
   FAIL  clocks       19 of 21 items passed
           fail pending/port_skew/func/*: nothing fails under the pending row
           fail pending/slew/*/TT: nothing fails under the pending row

The lane port skew, the clock slew at TT and the scan-enable slew are fixed,
and the rows for them come out of signoff/pending. Three misses are left. The
own scan-shift check failed on chains 0, 4 and 10, whose loads were right but
whose ports were not. Setup repair had removed port buffers, and repair then
split the port nets so that an inner net kept a port's name, which the written
netlist joined to the port. The port buffers are now marked do-not-touch,
restitching gives a port without a buffer one of its own, and each port's net
takes the port's name before the final database is written. A scripted ECO on the routed database was tried on this run for the last
hold misses (a hold repair against extracted parasitics, then an incremental
global route and a detailed route of the 93 touched nets). The detailed router
routed every net again on top of the existing wires (525,833 violations at 40%
of its first pass, against 7,776 in the flow's own route), also with the
guides of all other nets cleared, so the attempt was stopped and the script
was not kept. The misses are fixed ahead of routing instead. The scan inputs'
own margin rises from 5 to 10 ps. The shift balance now measures each
domain's tree from its mux output and builds the delay chain to the
difference with the core's tree, because the flow's estimate of the long nets
from the scan clock gate to the muxes was far from the extracted delay and the
lanes came out about 50 ps after the core's mean. The flow times the scan
ports' hold 60 ps wider than the constraints in its shift repair, and repeats
that repair on the global-routing parasitics. Run 6 takes these fixes.

core_clk insertion lost 4.2 ps of its margin (7.2 ps left at SS). The latest
register sits in the RAKE's south-east corner, behind two delay buffers that
the tree builder adds to balance the ungated registers against the clock
gates' branches.

.. image:: r05_placed_units.png
   :width: 45%

The picture shows the routed cells coloured by unit beside the macros, the
lane fences and the pins. Not run here: the rest of sign-off (DRC, LVS, IR,
power and the function checks), and the flow from a clean checkout.
