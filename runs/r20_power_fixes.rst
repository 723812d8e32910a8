Runs 20 and 21: power fixes judged after the tree
=================================================

Run 19's breakdown (runs/r19_power.rst) put 28.6 mW of the 52.1 mW beside the
SRAM allowance into the macros' clock pins and 5.5 mW into core_clk's leaf
buffers. Run 20 built the first fix, a clock gate on each macro, from a clean
checkout of commit f63d8ea (``make signoff THREADS=8``). Run 21 took run 20's
placement and built the tree again with BUFx12f leaves
(``-sink_clustering_buffer BUFx12f_ASAP7_75t_SL`` in CTS_ARGS, FLOW_CORES=4),
then routed it globally. Both were judged after the tree and run 21 after
global routing. Run 20 was stopped in detailed routing once run 21 showed
that its tree was the better one, and the release build (run 22) took both
fixes.

Power estimate of a stage
-------------------------

A stage database has no activity of its own, so scripts/power_estimate.tcl
borrows run 19's. It reads the TT libraries, the stage's parasitics and the
sign-off's activity file of run 19 (activity/activity.tcl), and annotates
only the pins whose names do not change from build to build: ports, register
and macro outputs and clock gates. A synthesized cell's name can belong to
another cell in a new build. The timer propagates the activity through the
logic. A new clock gate takes the duty of its macro's ce_in as the share of
cycles that it passes, and every buffer below a gate takes the gate's
activity. The specification's allowance (28.0 mW) is added per macro.

The estimate reads high, because propagation without correlation gives the
arithmetic logic too much activity. On run 19's routed database with the
sign-off's TT SPEF it gives 89.81 mW against the sign-off's 80.11 mW:

.. list-table:: Estimate against the sign-off on run 19's final database (mW)
   :header-rows: 1

   * - Group
     - Sign-off
     - Estimate
   * - Sequential
     - 9.45
     - 10.15
   * - Combinational
     - 4.79
     - 13.81
   * - Clock
     - 7.93
     - 7.93
   * - Macro (Liberty part)
     - 29.95
     - 29.92
   * - Total with the allowance
     - 80.11
     - 89.81

The clock and macro groups, where both fixes act, agree to 0.03 mW, so the
differences between stages are taken as the saving and the combinational
excess is carried along unchanged.

Results
-------

.. list-table:: After the tree (placement parasitics)
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20 (gated SRAMs)
     - Run 21 (and BUFx12f leaves)
   * - Power estimate (mW)
     - 90.23
     - 64.29
     - 62.33
   * - Clock group (mW)
     - 8.16
     - 8.08
     - 6.18
   * - Macro group, Liberty part (mW)
     - 29.92
     - 4.16
     - 4.16
   * - Setup at SS (ps)
     - +23.9
     - +15.7
     - +5.6
   * - Hold at FF (ps)
     - +10.1
     - +10.0
     - +10.0
   * - core_clk latest arrival at SS (ps)
     - 358.9
     - 379.0
     - 355.4
   * - core_clk skew at SS / FF (ps)
     - 53.7 / 48.4
     - 61.2 / 55.8
     - 48.3 / 45.5
   * - SRAM clock pins at SS (ps)
     - 305.2 to 328.7
     - 350.5 to 371.5
     - 331.6 to 352.5
   * - Hold buffers
     - 2,081
     - 2,289
     - 1,967

.. list-table:: After global routing (global-route parasitics)
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 21
   * - Power estimate (mW)
     - 91.15
     - 63.22
   * - Clock group (mW)
     - 8.40
     - 6.41
   * - Setup at SS (ps)
     - +3.3
     - +0.7
   * - Hold at FF (ps)
     - +10.0
     - +10.0
   * - core_clk latest arrival at SS (ps)
     - 376.8
     - 370.4
   * - core_clk skew at SS / FF (ps)
     - 59.9 / 55.4
     - 54.2 / 55.6
   * - Hold buffers
     - 2,405
     - 2,143

The gates took 25.9 mW out of the estimate after the tree, as expected from
the macros' ce_in duty (25.7 mW). The macros' clock pins now follow their
gate, which passes a pulse in 11.5% of the cycles of a chip buffer bank and
3.3% of an estimate memory. The gate sits at the macro's pin in place of the
leaf buffer, so the macro is clocked about 20 ps later than in run 19 and is
no longer ahead of the registers around it.

Run 20's tree came out 20 ps later than run 19's (379.0 ps at
u_rake.u_decision.x[9]), which would have left its final latest arrival
above release 1.2.1's 342.1 ps. A BUFx12f has the input capacitance of a
BUFx24 (2.53 fF) and half its output stage, so with a cluster's 30 fF its own
delay is the shorter, and its internal power the lower. The latest arrival
fell by 23.6 ps on the same placement and the skew by 12.9 ps. The clock group fell by 1.9 mW and the hold buffers by 322.

Setup
-----

Runs 20 and 21 share a new worst path, which run 19 did not have after the
tree:

.. code-block:: text

   Startpoint: u_rake.u_correlator_i.u_stage4.g_line.line_odd[0][12]$_DFF_P_
   Endpoint: u_rake.u_correlator_i.despread_odd[12]$_DFF_P_
    316.5  316.5   clock network delay (propagated)
     26.0 1186.0 ^ hold4657/Y (BUFx2_ASAP7_75t_R)
    291.4 1232.5   clock network delay (propagated)
             5.6   slack (MET)

The hold buffer at the endpoint serves a short path from the last flop of the
stage-6 delay line, which is clocked through the correlator's middle_clk gate
on the branch of core_clk that feeds the clock gates. At FF that branch
reaches the delay line at 184.9 ps and the despread register, on the
register branch, at 239.2 ps, so the short path needs three hold buffers,
and the one at the pin also delays the long path. At SS the order of the two
branches turns round, and the capture clock comes 25 ps early. Release 1.2.1
had the same pattern on u_correlator_q (hold6366, hold6367). It is a matter
of the balance between gated and free branches across the corners, which
neither fix changes. The flow's ECO stage raises setup at SS to 30 ps by
faster flavours on the routed database, and the launch flop, two gates and a
majority cell of this path are LVT or RVT.

Loop on the RTL
---------------

The RTL changed only in the SRAM wrappers, and ``make loop-rtl`` and ``make
loop-rtl-probe`` were run on it (commit f63d8ea). Every frame of loop-rtl
gives the FREQ_WORD of the committed per-frame table (runs/loop_rtl.csv, which
came out identical), the probe gives the committed table of
runs/frequency_sweep.rst, and exactly the seven listed frames fail, one in
loop-rtl and six in the probe, all on the weaker path. No new frame fails.

What was not checked
--------------------

Run 20 was not routed, so its figures stop after the tree. Run 21 was not
routed in detail. The estimate carries run 19's activity, not that of the
new netlists, and reads about 9.7 mW high (combinational logic).
