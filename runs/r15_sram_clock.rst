Runs 15 to 17: clocking the SRAMs earlier, to global routing
=============================================================

Run 14 ended with 2,622 hold buffers against release 1.1's 2,506. All of the
increase is in the first hold repair after the clock tree (r14_release.rst),
and 432 of that repair's 1,469 buffers sit on SRAM inputs (wd_in 357,
addr_in 64, ce_in 10, we_in 1). The SRAMs need 50 ps of hold on every input,
and flow/post_cts.tcl hangs each one on the register tree at the depth of the
registers around it, so at SS their clock pins arrived at 339.2 to 364.9 ps,
late among the registers. Clocking them one buffer earlier shortens every
input's hold requirement by that buffer, and their inputs have at least
158 ps of setup slack at SS to pay for it.

The three runs started from run 14's placed database (3_place.odb) and ran
``make flow-cts flow-grt FLOW_CORES=4`` in a clone of their own, with one
change to flow/post_cts.tcl each. They ran at 4 threads, so they are not a
repeat of run 14 at the tree and read as a direction only.

- Run 15 feeds each SRAM's clock buffer from the branch one buffer above the
  register leaves' branch, with the buffer still at the macro's pin edge.
- Run 16 does the same and places the buffer beside its new driver instead,
  so that the branch carries no long wire to the macro.
- Run 17 feeds the buffer at the macro's pin edge from a BUFx24 placed beside
  the upper branch's driver, so that the branch carries one input pin and the
  BUFx24 drives the wire.

Run 15's change, inside the search for the nearest register branch::

   # Take the branch one buffer above, so that the macro is clocked ahead of its registers
   set parent "NULL"
   foreach iterm [$net getITerms] {
     if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
       set parent [[[$iterm getInst] findITerm A] getNet]
     }
   }
   if {$parent eq "NULL" || $parent ni $tree} continue
   set net $parent

Run 16 also kept the chosen driver's pin position and gave it to the new
buffer's setLocation in place of the point at the macro's pin edge.

.. list-table:: At global routing, OpenSTA with global-route parasitics
   :header-rows: 1

   * - Figure
     - Run 14 (8 threads)
     - Run 15
     - Run 16
     - Run 17
   * - Hold buffers after the tree, first and second round
     - 1,469 + 262
     - 1,147 + 269
     - 1,457 + 260
     - 1,240 + 260
   * - Shift hold after the tree
     - 428 + 137
     - 409 + 140
     - 445 + 138
     - 443 + 138
   * - Global route, then shift hold there
     - 266 + 37, 20 + 3
     - 291 + 44, 27 + 3
     - not run
     - 248 + 48, 24 + 4
   * - Hold buffers in all
     - 2,622
     - 2,330
     - 2,300 before global routing
     - 2,405
   * - SRAM clock pins, SS
     - 339.2 to 364.9 ps
     - 297.5 to 328.7 ps
     - not run
     - 316.9 to 336.6 ps
   * - core_clk insertion and skew, SS
     - 316.4 to 374.2 ps, 57.8 ps
     - 297.5 to 386.6 ps, 89.0 ps
     - not run
     - 316.9 to 376.8 ps, 59.9 ps
   * - core_clk insertion and skew, FF
     - 221.4 to 275.2 ps, 53.8 ps
     - 209.4 to 283.9 ps, 74.4 ps
     - not run
     - 221.7 to 277.1 ps, 55.4 ps
   * - Func setup, SS
     - +3.1 ps
     - +6.3 ps
     - not run
     - +3.3 ps

Run 15 took 292 buffers off, which would meet the bar of 2,506. It moved the
SRAM pins 40 ps earlier, though, and they became the earliest sinks, while
the latest register arrived 12.4 ps later, because each SRAM branch hangs 30
to 103 um of wire on a net above the register leaves. At global routing
core_clk's skew at SS rose from 57.8 to 89.0 ps. Run 14's insertion fell by
38.5 ps from global routing to the extracted final database, so run 15 would
end near 348 ps, over run 10's 342.1 ps that release 1.2 must keep, and its
skew would be close to the 80 ps limit. It was not taken further.

Run 16 kept the branch free of the long wire, and the first repair then found
974 endpoints against run 14's 968 and inserted 1,457 buffers, so the SRAM
pins gained little, though their arrival was not measured. The BUFx12f beside
the branch now drives the wire and the macro's pin. The run was stopped in
global routing.

Run 17 kept three quarters of run 15's gain without its cost. The SRAM pins
arrived about 25 ps earlier than in run 14, level with the earliest
registers (316.9 ps against run 14's 316.4 ps at SS), the first repair found 890 endpoints and inserted 1,240 buffers, and the
count at global routing was 2,405. core_clk's latest arrival at SS rose by
2.6 ps and its skew by 2.1 ps, and the lanes' figures equal run 15's. Run 14
lost 38.5 ps of insertion from global routing to the final database, which
would put run 17 near 338 ps, within run 10's 342.1 ps.

Run 17's change is in the flow (flow/post_cts.tcl), and run 18 built it from
a clean checkout with ``make signoff THREADS=8`` (r18_sram_clock.rst).
