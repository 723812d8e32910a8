Run 9: an ECO stage on the routed database, tried on run 7's routing
====================================================================

Run 7 signed off with func setup at SS of +13.5 ps and func hold at FF of
+4.1 ps, against the +26.8 ps and +4.9 ps that the design had in run 3, before
the closure's structures (restitched chains, lane trees, hold repair in both
modes). Those margins were to be kept. Run 8 showed that a sizing step after
the tree cannot aim at the right paths, because the tree-stage estimate ranks
them unlike extraction. This run moves the last fix to the routed database,
where the timer sees the extracted wires that the sign-off sees.

The stage
---------

flow/eco.tcl runs inside ``flow-final``, after the final names and before
the fill check, the final report and the GDS (``flow-eco`` in flow/flow.mk).
Every change it makes is a swap of one cell between its LVT, RVT and SLVT
flavours. In ASAP7 the three share outline and pins, so no cell moves, no wire
changes and no net is routed again; only the implant layers of the cell
change in the GDS. The clock trees, clock gates and the do-not-touch cells
(port and lane delay buffers) are left alone.

- Setup at SS: the worst path is taken, and its stages, longest first, are
  tried one flavour faster, until the worst slack reaches 30 ps. A swap is
  undone if hold through the cell falls below 8 ps in either mode.
- Hold at every corner: each cell of the worst hold path, the capturing
  register included, is tried in each slower flavour, and the swap that
  raises that endpoint most is kept, provided setup through the cell keeps
  30 ps in func (in the func session directly, in the shift session from the
  func table). Shift setup, with over 278 ps to spare, is not guarded but
  timed again in the report phase. A slower cell can lower no hold slack
  anywhere, so only setup needs a guard.
- One mode is loaded a session. The other mode's check is judged from a
  table of per-cell slacks that the session with that mode loaded wrote, less
  the change the swap made to the loaded mode at the same cell. The phases
  are: extract and write the shift hold table; func swaps; shift swaps; a
  read-only report in each mode.

The extraction in the stage equals the sign-off's: before any swap it read
func setup +13.5 ps at SS and hold +4.1 ps at FF, shift hold +27.7 ps (SS) and
+4.1 ps (FF), the figures of run 7.

The run
-------

A clone of commit 1dfe06d took run 7's routed and filled database (the same
flow through detailed routing, at the same eight threads, so the same
database that a clean run reaches) and ran ``make flow-final`` and the rest of
``make signoff`` after it at six threads: the own checks, the views and their
readback, and the whole sign-off with ``--record``. The stage's log::

   eco: before func slow setup worst 13.5 ps
   eco: before func fast hold worst 4.1 ps
   eco: setup 13.5 ps: u_rake.u_correlator_q.u_stage4.g_line.line_odd\[0\]\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
   eco: setup 21.5 ps: u_rake.u_correlator_q.b3_odd_held\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
   eco: setup 29.9 ps: u_rsdec.u_berlekamp.state\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
   eco: hold 4.1 ps: u_sync_frontend.u_derotator.q_cosine\[0\]\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, 13.7 ps at that endpoint
   ... 14 more scan-hop start flops from LVT to RVT, the last at 7.9 ps
   eco: 18 swaps in func mode
   eco: after func slow setup worst 33.6 ps
   eco: after func fast hold worst 8.1 ps
   eco: 0 swaps in shift mode
   eco: after shift fast hold worst 8.1 ps
   eco: no slew, capacitance or fanout violations

Three start flops of the worst setup paths went to SLVT: the RAKE Q
correlator's delay-line flop that drives 11 loads (run 7's worst path), a
held RAKE product bit, and the Berlekamp-Massey state[4] that the run 7
what-if had found next. Fifteen flops went to RVT, each the start of the
worst hold path of its turn; the four of them among run 7's 20 worst FF hold
paths start scan hops (a flop's QN straight into the next flop's SI). The
slower clock-to-output raised each of those endpoints by 7.5 to 10.4 ps at
FF, and each of the fifteen had the setup slack to spare.

The sign-off::

   SIGNOFF PASS cmsrx: 29 passed; not applicable: frozen, antenna, levels,
   faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 9
   * - Func setup, SS (sign-off)
     - +13.5 ps
     - +33.6 ps
   * - Func hold, SS / TT / FF (sign-off)
     - +27.7 / +14.3 / +4.1 ps
     - +27.7 / +16.4 / +8.1 ps
   * - Shift hold, SS / TT / FF (sign-off)
     - +27.7 / +14.3 / +4.1 ps
     - +27.7 / +16.4 / +8.1 ps
   * - Shift setup, SS (sign-off)
     - +278.8 ps
     - +278.8 ps
   * - Cells changed by the ECO
     - none
     - 18 swapped, none added or moved
   * - SLVT share (own check)
     - 10.8% of 60,971
     - 10.8% of 60,971
   * - core_clk insertion and skew, SS / FF
     - 342.1 / 252.9, 62.8 / 59.8 ps
     - the same
   * - Lane insertion, spread, worst mismatch, SS and FF
     - 83.8, 0.8, -18.0 ps; 51.0, 0.8, -17.6 ps
     - the same
   * - Wire length, power (TT, workload)
     - 301,819 um, 79.81 mW
     - 301,819 um, 79.81 mW

Func setup at SS is now above run 3's +26.8 ps and func hold at FF above its
+4.9 ps. The worst setup path is now the RAKE I correlator's twin of run 7's
path (line_odd[0][12] to despread_odd[13]), and the worst hold path in both
modes a scan hop inside the synchronizer's correlator (r09_paths.rst). The
own checks passed (16 chains and 11,483 stages shift, reset, utilization,
clocks at SS and FF, SLVT), and the views were written and read back within
0.5 ps at SS and FF.

The stage was then run a second time in the same clone, from the same routed
database (do-5_route, final_names.tcl, flow-eco): it made the same 18 swaps
with the same slacks, so it repeats exactly.

Not run in this clone: the release bars. The figures that pass through the
SRAMs rest on their typical-only views and are estimates.
