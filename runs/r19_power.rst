Run 19: power breakdown
=======================

The sign-off of run 19 (release 1.2.1, commit 7f0f7f2) gives cmsrx 80.11 mW
at TT in mode ``func`` over the workload run. This record splits that figure
by power group, unit, cell class, Vt flavour and clock gate, and measures how
the workload's core cycles divide among the phases of the receiver. Every
power figure here is an estimate, because the SRAM macros have typical-only
models and the sign-off adds a fixed allowance for them. Nothing was built or
signed off again. The tables come from run 19's own sign-off outputs, which
were read and not changed.

Where the power goes
--------------------

Of the 80.11 mW, 28.0 mW is the fixed SRAM allowance of the sign-off limits
(3.0 mW for each fakeram_256x64 and 2.0 mW for each fakeram7_128x64). The
other 52.11 mW is Liberty power, summed instance by instance, and the shares
in the tables are of this 52.1 mW.

The largest cause is the SRAM clock pins, 28.58 mW or 54.8% of the Liberty
power. The macro model charges 1.345 pJ for every clock edge whatever ce_in
does, and in run 19 each macro's clock pin toggles twice in every core cycle.
ce_in, by contrast, is high in 11.5% of the cycles in the eight chip buffer
banks and in 3.3% in the two estimate SRAMs. Next come the flops with
9.45 mW, the core_clk tree with 7.19 mW (5.46 mW of it in its 466 leaf
buffers) and the other logic with 4.59 mW. Leakage is 1.47 mW, and 1.29 mW of
it is in the SRAMs.

An ungated core_clk flop costs about three times as much as a gated one. The
3,268 ungated flops draw 4.95 mW (1.5 uW each), and the 7,812 flops behind the
30 core_clk gates draw 4.26 mW (0.54 uW each). The RAKE holds the most
expensive gated registers, because its finger and correlator gates pass the
clock in 54% to 67% of the cycles.

Causes and the fixes they suggest
---------------------------------

The causes below are ranked by the power that a fix can take out of them, with
the saving expected from run 19's activity before any change was built.

.. list-table:: Causes in run 19 and the fixes they suggest (estimates)
   :header-rows: 1
   :widths: 28 12 36 12

   * - Cause
     - Power (mW)
     - Fix
     - Expected saving (mW)
   * - SRAM clock pins toggle in every cycle, ce_in is high in 11.5% (banks)
       and 3.3% (estimate memories) of them
     - 28.58
     - A clock gate on each macro, enabled by its ce_in, at the macro's pin
       in place of its leaf buffer
     - 25.7 (28.58 less 2.82 at run 19's duty, less ten gates, plus the ten
       BUFx12f leaf buffers' 0.21)
   * - core_clk leaf buffers are all BUFx24 for clusters of up to 30 sinks
       (clkbuf_leaf_80_core_clock_regs drives 27 sinks and 30 fF)
     - 5.46
     - BUFx12f leaves (the tree builder's sink clustering buffer), which also
       halves the leaves' load on the level above
     - 1.5 to 2
   * - 3,268 ungated core_clk flops at 1.5 uW each, against 0.54 uW behind a
       gate (RS decoder 1.0 mW the largest group)
     - 4.95
     - Gates on the largest idle groups in the RTL
     - up to 3, not taken (see below)
   * - RAKE finger and correlator gates open in 54% to 67% of the cycles
     - 2.64
     - None. They follow the despreading, which runs through the header
       (67% of the workload)
     - 0
   * - Upper core_clk levels and 20 BUFx24 delay buffers
     - 2.10
     - None. They set the insertion delay and the balance between the gated
       and the free branches
     - 0
   * - Hold buffers, two of them (hold6366, hold6367) on the worst setup path
     - 0.19
     - None for power. They cost setup margin, not power
     - 0.2 at most
   * - SLVT cells, 10.7%
     - 0.14 of leakage
     - None. Leakage at TT is 0.18 mW for all cells together
     - under 0.1

The first two fixes are taken. They leave the function, the registers and the
constraints as they are and are expected to bring the figure to about 53 mW,
well under the recovery target of 72.1 mW. Gating the ungated flops would
change the clocking of several units for at most 3 mW more, so it is left as
a later step. The RAKE and correlator gates already follow their data, and
the hold buffers and SLVT cells hold too little power to be worth a change to
the margins.

How each figure is made
-----------------------

The power groups are the figures of the sign-off report (report.json).
scripts/power_breakdown.py checks that the columns internal_w, switching_w and
leakage_w of the sign-off's power table (power/instances.tsv, 155,101
instances) add up to the report's internal, switching and leakage power. The
sign-off wrote that table with the timer's instance power at TT, with the SPEF
of the routed database and with the workload activity of activity/activity.tcl
on all 222,502 pins (power/power.tcl). The clock, sequential and combinational
groups are rebuilt from the sign-off's group list (power/clocks.log) and match
the report. An instance with an output that carries a clock in mode ``func``
counts as clock, any other register as sequential, and the rest as
combinational. The macro group is the ten SRAMs' Liberty power plus the
allowance.

The SRAMs' Liberty power is split by pin. The clock pin part is the clk pin
energy in the SRAM Liberty (1.345 pJ for each rising and each falling edge,
taken in pF times V squared as the timer takes it) times the toggle density of
the pin in activity.tcl, which is 2.125e9 per second, two toggles per core
cycle. The other pins' internal power is the rest of the instance's internal
power, and the switching power is that of the rd_out loads.

The units are those of the units picture (flow/picture.py, its UNITS list and
assign_units). A cell is assigned by its name prefix, by its clock nets, or by
a vote of its neighbours over the nets. The script takes the cells and nets
in the order of the DEF written from the database, so its units are the
picture's for the same database. The SRAMs are assigned by name, the banks to
the chip buffer and the estimate SRAMs to the channel estimator.

For the classes, scripts/power_classes.tcl dumps the master of every instance
and the pins of every signal net from the routed database. The script follows
each functional clock from its pin into its clock mux (an AO21 cell) and then
through every buffer, inverter and clock gate. Each of these is one level
below the cell that drives it, and the cells on the mux output are level 1, so
core_clk_trunk_buffer is level 1 of core_clk. A leaf is a tree buffer that
drives a flop clock pin. A dummy load is a tree inverter without an output net
(the tree builder's clkload cells). A flop is behind a gate when its clock
path, followed back through buffers, meets an ICG before the clock mux. Names
decide first. The ``spare_*`` cells are spares, the ``*_clock_driver`` and
``*_clock_buffer`` cells are the SRAM clock cells (at levels 8 and 9 of
core_clk), and the scan_clk buffers and gates up to the muxes count with the
muxes. The 62 spare clock gates and 62 spare flops are therefore in the spare
class. Hold buffers are the cells named ``hold*``, and everything else, the
scan-enable tree included, is other logic.

The Vt flavour is the suffix of the cell name (_R, _L or _SL). Fill, decap and
tap cells carry no power in the sign-off's table and are left out of that
count.

A clock gate passes a pulse in a cycle when its GCLK toggles twice, so its
share of the cycles is the GCLK toggle density over twice the clock frequency.
For core_clk the frequency is that of the run's period, 0.9411 ns. The lane
FIFO gates run on lclk_i and lclk_q (864 MHz) and the register gates on hclk
(250 MHz), so their shares are of their own clock's cycles, with the frequency
from the clock pin's density in activity.tcl. ENA duty is the share of the run
with the enable high. The register group is the gate's hierarchy above its
``clock_gate`` wrapper without the generate scopes, and the flops of a gate
are those whose clock path meets it first. For each SRAM, the ce_in duty is
the share of the run with ce_in high, and its toggles are given per second and
per core cycle.

The causes divide the 52.1 mW so that each instance falls in exactly one. They
are the classes, with the SRAMs split into clock pins and the rest, the
core_clk tree into leaf buffers and the rest, and the flops and other logic by
unit. The allowance is listed above them.

Commands
--------

The tables below were written by::

   S=/var/cache/r19-build/signoff/cmsrx
   python3 scripts/power_breakdown.py --odb $S/layout/final.odb \
     --instances $S/power/instances.tsv --activity $S/activity/activity.tcl \
     --report $S/report.json --run-log $S/activity/run.log \
     --macro-liberty $S/power/macro0.lib $S/power/macro1.lib \
     --groups $S/power/clocks.log --work /var/cache/pb-work/breakdown \
     --out /var/cache/pb-work/power_tables.rst

It runs ``openroad -no_init -no_splash -threads 1 -exit
scripts/power_classes.tcl`` on the database and takes about 10 s. The run log
gives 31,469 core cycles at 0.9411 ns (29,615.5 ns, the whole run), and the
script checks the sums against the report before it writes anything::

   power_breakdown: check internal: 44.430346 mW, report 44.430346 mW
   power_breakdown: check switching: 6.214578 mW, report 6.214578 mW
   power_breakdown: check leakage: 1.468054 mW, report 1.468054 mW
   power_breakdown: check cells + SRAM Liberty + allowance: 80.112978 mW, report 80.112978 mW
   power_breakdown: check SRAM Liberty + allowance: 57.948283 mW, report 57.948283 mW
   power_breakdown: check clock + sequential + combinational + macro: 80.112978 mW, report 80.112978 mW
   power_breakdown: check group clock rebuilt: 7.927822 mW
   power_breakdown: check group sequential rebuilt: 9.451306 mW
   power_breakdown: check group combinational rebuilt: 4.785566 mW
   power_breakdown: clock trees: 4 muxes, 795 buffers, 50 gates, 11594 sinks, 496 leaf buffers, 31 cells on the scan_clk feed
   picture: 13557 cells by name, 647 on clock nets, 48048 by connectivity (7 waves, 10 sweeps), 0 unassigned
   power_breakdown: PASS, 52.113 mW of cells and SRAM Liberty + 28.0 mW allowance = 80.113 mW as in /var/cache/r19-build/signoff/cmsrx/report.json

So the cells (22.165 mW) and the SRAMs' Liberty power (29.948 mW) make the
52.113 mW, and with the 28.0 mW allowance they give the report's 80.113 mW.
The same command with the flow's database
(/var/cache/r19-build/flow/results/asap7/cmsrx/base/6_final.odb) writes the
same tables.

The script stops with a non-zero exit and writes no tables when an input is
missing or cannot be read. A power table cut at 6,000,000 bytes
(``head -c 6000000 $S/power/instances.tsv``), given as ``--instances``, gives::

   power_breakdown: FAIL: /var/cache/pb-work/instances_truncated.tsv line 52737: 1 fields, expected 6: 'u_rake.u_correlator_q.u_stage6.g_line.line_eve'

with exit code 1. A table cut after a whole line (``head -n 50000``) stops at
the cross-check with the database (``105102 database instances have no
power``), and an activity file cut after a whole line stops because the loop
that applies it is missing.

Tables
------

The tables are pasted as the command above wrote them. Every share is of the
52.1 mW of Liberty power, and the pulses passed by a gate are a share of its
clock's cycles.

.. generated by scripts/power_breakdown.py from the sign-off outputs of run 19

.. list-table:: Power groups, run 19 (TT, func, workload; estimates)
   :header-rows: 1
   :widths: 50 20 30

   * - Group
     - Power (mW)
     - Share of 52.1 mW
   * - Internal
     - 44.430
     - 85.3%
   * - Switching
     - 6.215
     - 11.9%
   * - Leakage
     - 1.468
     - 2.8%
   * - **Liberty total**
     - **52.113**
     - **100.0%**
   * - Clock
     - 7.928
     - 15.2%
   * - Sequential
     - 9.451
     - 18.1%
   * - Combinational
     - 4.786
     - 9.2%
   * - Macro, Liberty part (the next four rows)
     - 29.948
     - 57.5%
   * - SRAM clock pins, internal
     - 28.584
     - 54.8%
   * - SRAM other pins, internal
     - 0.020
     - 0.0%
   * - SRAM outputs, switching
     - 0.055
     - 0.1%
   * - SRAM leakage
     - 1.289
     - 2.5%
   * - Macro, fixed allowance (8 x 3.0 mW, 2 x 2.0 mW)
     - 28.000
     - not in the share
   * - Macro group (report)
     - 57.948
     - not in the share
   * - **Total (report)**
     - **80.113**
     -

.. list-table:: Power by unit, run 19 (estimates)
   :header-rows: 1

   * - Unit
     - Cells
     - Cells (mW)
     - SRAMs, Liberty (mW)
     - Total (mW)
     - Share of 52.1 mW
     - SRAM allowance (mW)
   * - Lane I capture
     - 775
     - 0.264
     -
     - 0.264
     - 0.5%
     -
   * - Lane Q capture
     - 665
     - 0.243
     -
     - 0.243
     - 0.5%
     -
   * - Lane pairing
     - 145
     - 0.080
     -
     - 0.080
     - 0.2%
     -
   * - NCO, derotator
     - 4,331
     - 2.078
     -
     - 2.078
     - 4.0%
     -
   * - Golay correlator
     - 10,180
     - 1.620
     -
     - 1.620
     - 3.1%
     -
   * - Sync, freq. loop
     - 6,991
     - 0.764
     -
     - 0.764
     - 1.5%
     -
   * - Channel estimator
     - 5,165
     - 0.335
     - 5.976
     - 6.311
     - 12.1%
     - 4.000
   * - Chip buffer
     - 4,417
     - 1.893
     - 23.972
     - 25.865
     - 49.6%
     - 24.000
   * - RAKE
     - 16,263
     - 5.034
     -
     - 5.034
     - 9.7%
     -
   * - RS decoder
     - 6,267
     - 1.010
     -
     - 1.010
     - 1.9%
     -
   * - Frame control
     - 1,567
     - 0.482
     -
     - 0.482
     - 0.9%
     -
   * - Output ports
     - 1,140
     - 0.423
     -
     - 0.423
     - 0.8%
     -
   * - AHB, registers
     - 1,686
     - 0.298
     -
     - 0.298
     - 0.6%
     -
   * - Clocks, resets
     - 1,424
     - 7.635
     -
     - 7.635
     - 14.7%
     -
   * - Test
     - 1,236
     - 0.006
     -
     - 0.006
     - 0.0%
     -
   * - Fill, decap, tap
     - 92,839
     - 0.000
     -
     - 0.000
     - 0.0%
     -
   * - **Total**
     - 155,091
     - 22.165
     - 29.948
     - 52.113
     - 100.0%
     - 28.000

.. list-table:: Power by cell class, run 19 (estimates)
   :header-rows: 1

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
   * - core_clk tree buffers
     - 715
     - 4.581
     - 2.545
     - 0.061
     - 7.187
     - 13.8%
   * - lclk_i tree buffers
     - 4
     - 0.014
     - 0.018
     - <0.001
     - 0.032
     - 0.1%
   * - lclk_q tree buffers
     - 4
     - 0.014
     - 0.018
     - <0.001
     - 0.032
     - 0.1%
   * - hclk tree buffers
     - 52
     - 0.126
     - 0.029
     - 0.004
     - 0.159
     - 0.3%
   * - SRAM clock drivers (MACRO_clock_driver)
     - 10
     - 0.169
     - 0.049
     - 0.001
     - 0.219
     - 0.4%
   * - SRAM clock buffers (MACRO_clock_buffer)
     - 10
     - 0.075
     - 0.132
     - <0.001
     - 0.207
     - 0.4%
   * - Clock gates (ICG)
     - 50
     - 0.050
     - 0.030
     - 0.002
     - 0.082
     - 0.2%
   * - Clock muxes and scan_clk feed
     - 35
     - 0.005
     - 0.006
     - <0.001
     - 0.011
     - 0.0%
   * - Flops behind a clock gate
     - 8,074
     - 3.891
     - 0.422
     - 0.023
     - 4.336
     - 8.3%
   * - Flops on an ungated branch
     - 3,510
     - 4.727
     - 0.379
     - 0.009
     - 5.116
     - 9.8%
   * - Hold buffers (hold*)
     - 2,405
     - 0.125
     - 0.068
     - <0.001
     - 0.193
     - 0.4%
   * - Spare cells (spare_*)
     - 620
     - 0.000
     - 0.000
     - <0.001
     - <0.001
     - 0.0%
   * - SRAM macros (Liberty)
     - 10
     - 28.604
     - 0.055
     - 1.289
     - 29.948
     - 57.5%
   * - Other logic
     - 46,763
     - 2.050
     - 2.463
     - 0.078
     - 4.591
     - 8.8%
   * - Fill, decap and tap cells
     - 92,839
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - **Total**
     - 155,101
     - 44.430
     - 6.215
     - 1.468
     - 52.113
     - 100.0%

.. list-table:: core_clk tree buffers by level, run 19 (estimates)
   :header-rows: 1

   * - Level
     - Cells
     - Leaves
     - Dummy loads
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
   * - 1
     - 1
     - 0
     - 0
     - 0.017
     - 0.008
     - <0.001
     - 0.025
     - 0.0%
   * - 2
     - 2
     - 0
     - 0
     - 0.040
     - 0.008
     - <0.001
     - 0.048
     - 0.1%
   * - 3
     - 3
     - 0
     - 0
     - 0.051
     - 0.012
     - <0.001
     - 0.063
     - 0.1%
   * - 4
     - 4
     - 0
     - 0
     - 0.067
     - 0.021
     - <0.001
     - 0.089
     - 0.2%
   * - 5
     - 8
     - 0
     - 0
     - 0.137
     - 0.038
     - 0.001
     - 0.176
     - 0.3%
   * - 6
     - 11
     - 0
     - 1
     - 0.154
     - 0.034
     - 0.001
     - 0.189
     - 0.4%
   * - 7
     - 28
     - 0
     - 0
     - 0.252
     - 0.100
     - 0.003
     - 0.354
     - 0.7%
   * - 8
     - 147
     - 110
     - 7
     - 0.502
     - 0.454
     - 0.017
     - 0.973
     - 1.9%
   * - 9
     - 286
     - 240
     - 29
     - 2.991
     - 1.749
     - 0.024
     - 4.764
     - 9.1%
   * - 10
     - 135
     - 112
     - 22
     - 0.320
     - 0.111
     - 0.014
     - 0.446
     - 0.9%
   * - 11
     - 87
     - 4
     - 83
     - 0.050
     - 0.009
     - 0.001
     - 0.060
     - 0.1%
   * - 12
     - 3
     - 0
     - 3
     - 0.001
     - 0.000
     - <0.001
     - 0.001
     - 0.0%
   * - **All**
     - 715
     - 466
     - 145
     - 4.581
     - 2.545
     - 0.061
     - 7.187
     - 13.8%

.. list-table:: core_clk tree buffers by cell, run 19 (estimates)
   :header-rows: 1

   * - Cell
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
   * - BUFx24
     - 574
     - 4.530
     - 2.545
     - 0.060
     - 7.134
     - 13.7%
   * - CKINVDCx20
     - 9
     - 0.024
     - 0.000
     - 0.001
     - 0.024
     - 0.0%
   * - CKINVDCx9p33
     - 5
     - 0.006
     - 0.000
     - <0.001
     - 0.006
     - 0.0%
   * - INVx3
     - 21
     - 0.005
     - 0.000
     - <0.001
     - 0.005
     - 0.0%
   * - CKINVDCx5p33
     - 14
     - 0.003
     - 0.000
     - <0.001
     - 0.003
     - 0.0%
   * - CKINVDCx14
     - 3
     - 0.003
     - 0.000
     - <0.001
     - 0.003
     - 0.0%
   * - INVx8
     - 6
     - 0.003
     - 0.000
     - <0.001
     - 0.003
     - 0.0%
   * - INVx5
     - 14
     - 0.002
     - 0.000
     - <0.001
     - 0.002
     - 0.0%
   * - INVx4
     - 11
     - 0.002
     - 0.000
     - <0.001
     - 0.002
     - 0.0%
   * - CKINVDCx6p67
     - 1
     - 0.001
     - 0.000
     - <0.001
     - 0.001
     - 0.0%
   * - INVx6
     - 7
     - 0.001
     - 0.000
     - <0.001
     - 0.001
     - 0.0%
   * - INVx1
     - 33
     - 0.001
     - 0.000
     - <0.001
     - 0.001
     - 0.0%
   * - CKINVDCx8
     - 1
     - 0.001
     - 0.000
     - <0.001
     - 0.001
     - 0.0%
   * - INVx2
     - 16
     - 0.001
     - 0.000
     - <0.001
     - 0.001
     - 0.0%

.. list-table:: Flops by clock, run 19 (estimates)
   :header-rows: 1

   * - Flops
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
   * - core_clk, behind a gate
     - 7,812
     - 3.818
     - 0.416
     - 0.022
     - 4.256
     - 8.2%
   * - core_clk, ungated
     - 3,268
     - 4.583
     - 0.363
     - 0.008
     - 4.954
     - 9.5%
   * - lclk_i, behind a gate
     - 104
     - 0.036
     - 0.003
     - <0.001
     - 0.039
     - 0.1%
   * - lclk_i, ungated
     - 32
     - 0.044
     - 0.008
     - <0.001
     - 0.052
     - 0.1%
   * - lclk_q, behind a gate
     - 104
     - 0.036
     - 0.003
     - <0.001
     - 0.040
     - 0.1%
   * - lclk_q, ungated
     - 32
     - 0.044
     - 0.009
     - <0.001
     - 0.053
     - 0.1%
   * - hclk, behind a gate
     - 54
     - <0.001
     - <0.001
     - <0.001
     - <0.001
     - 0.0%
   * - hclk, ungated
     - 178
     - 0.055
     - <0.001
     - <0.001
     - 0.056
     - 0.1%

.. list-table:: Power by Vt flavour, run 19 (fill, decap and tap cells left out; estimates)
   :header-rows: 1

   * - Flavour
     - Cells
     - Of the cells
     - Total (mW)
     - Leakage (mW)
     - Share of 52.1 mW
   * - RVT (_R)
     - 39,850
     - 64.0%
     - 2.811
     - 0.004
     - 5.4%
   * - LVT (_L)
     - 15,725
     - 25.3%
     - 10.423
     - 0.040
     - 20.0%
   * - SLVT (_SL)
     - 6,677
     - 10.7%
     - 8.930
     - 0.135
     - 17.1%
   * - SRAM macros
     - 10
     -
     - 29.948
     - 1.289
     - 57.5%

.. list-table:: Clock gates of run 19, with the pulses passed as a share of the gate's clock cycles (GCLK toggle density / 2f), the ENA duty and the flops below each gate
   :header-rows: 1

   * - Register group
     - Gate
     - Clock
     - Pulses passed
     - ENA duty
     - Flops
     - Flops (mW)
     - Gate (mW)
   * - u_cbuf.u_port_reader
     - g_slot[0].u_slot_gate
     - core_clk
     - 7.73%
     - 7.73%
     - 64
     - 0.024
     - 0.001
   * - u_cbuf.u_port_reader
     - g_slot[1].u_slot_gate
     - core_clk
     - 7.73%
     - 7.73%
     - 64
     - 0.024
     - 0.001
   * - u_cbuf.u_port_reader
     - g_slot[2].u_slot_gate
     - core_clk
     - 7.73%
     - 7.73%
     - 64
     - 0.024
     - 0.001
   * - u_cbuf.u_port_reader
     - g_slot[3].u_slot_gate
     - core_clk
     - 7.73%
     - 7.73%
     - 64
     - 0.024
     - 0.001
   * - u_cbuf.u_port_reader
     - u_clock_gate
     - core_clk
     - 61.83%
     - 61.83%
     - 32
     - 0.048
     - 0.003
   * - u_cbuf.u_rake_reader
     - g_slot[0].u_slot_gate
     - core_clk
     - 6.75%
     - 6.75%
     - 64
     - 0.020
     - 0.001
   * - u_cbuf.u_rake_reader
     - g_slot[1].u_slot_gate
     - core_clk
     - 6.75%
     - 6.75%
     - 64
     - 0.019
     - 0.001
   * - u_cbuf.u_rake_reader
     - g_slot[2].u_slot_gate
     - core_clk
     - 6.75%
     - 6.75%
     - 64
     - 0.020
     - 0.001
   * - u_cbuf.u_rake_reader
     - g_slot[3].u_slot_gate
     - core_clk
     - 6.75%
     - 6.75%
     - 64
     - 0.019
     - 0.001
   * - u_cbuf.u_rake_reader
     - u_clock_gate
     - core_clk
     - 53.97%
     - 53.97%
     - 32
     - 0.040
     - 0.004
   * - u_chest.u_accumulate
     - u_clock_gate
     - core_clk
     - 7.82%
     - 7.82%
     - 439
     - 0.077
     - 0.001
   * - u_chest.u_finger_select
     - g_entry[0].u_entry_gate
     - core_clk
     - 0.03%
     - 0.03%
     - 48
     - <0.001
     - 0.001
   * - u_chest.u_finger_select
     - g_entry[1].u_entry_gate
     - core_clk
     - 0.06%
     - 0.06%
     - 48
     - <0.001
     - 0.001
   * - u_chest.u_finger_select
     - g_entry[2].u_entry_gate
     - core_clk
     - 0.07%
     - 0.07%
     - 48
     - <0.001
     - 0.001
   * - u_chest.u_finger_select
     - g_entry[3].u_entry_gate
     - core_clk
     - 0.08%
     - 0.08%
     - 48
     - <0.001
     - 0.001
   * - u_chest.u_finger_select
     - u_clock_gate
     - core_clk
     - 0.41%
     - 0.41%
     - 90
     - 0.002
     - 0.001
   * - u_chest.u_finger_select
     - u_insert_gate
     - core_clk
     - 0.41%
     - 0.41%
     - 88
     - 0.001
     - 0.001
   * - u_chest.u_port
     - u_clock_gate
     - core_clk
     - 0.42%
     - 0.42%
     - 147
     - 0.002
     - 0.001
   * - u_lane_i.u_fifo
     - g_word[0].u_gate
     - lclk_i
     - 12.50%
     - 12.50%
     - 13
     - 0.005
     - 0.002
   * - u_lane_i.u_fifo
     - g_word[1].u_gate
     - lclk_i
     - 12.50%
     - 12.50%
     - 13
     - 0.005
     - 0.002
   * - u_lane_i.u_fifo
     - g_word[2].u_gate
     - lclk_i
     - 12.50%
     - 12.50%
     - 13
     - 0.005
     - 0.002
   * - u_lane_i.u_fifo
     - g_word[3].u_gate
     - lclk_i
     - 12.50%
     - 12.50%
     - 13
     - 0.005
     - 0.002
   * - u_lane_i.u_fifo
     - g_word[4].u_gate
     - lclk_i
     - 12.49%
     - 12.50%
     - 13
     - 0.005
     - 0.002
   * - u_lane_i.u_fifo
     - g_word[5].u_gate
     - lclk_i
     - 12.49%
     - 12.49%
     - 13
     - 0.005
     - 0.002
   * - u_lane_i.u_fifo
     - g_word[6].u_gate
     - lclk_i
     - 12.49%
     - 12.49%
     - 13
     - 0.005
     - 0.002
   * - u_lane_i.u_fifo
     - g_word[7].u_gate
     - lclk_i
     - 12.49%
     - 12.49%
     - 13
     - 0.005
     - 0.002
   * - u_lane_q.u_fifo
     - g_word[0].u_gate
     - lclk_q
     - 12.50%
     - 12.50%
     - 13
     - 0.005
     - 0.002
   * - u_lane_q.u_fifo
     - g_word[1].u_gate
     - lclk_q
     - 12.50%
     - 12.50%
     - 13
     - 0.005
     - 0.002
   * - u_lane_q.u_fifo
     - g_word[2].u_gate
     - lclk_q
     - 12.50%
     - 12.50%
     - 13
     - 0.005
     - 0.002
   * - u_lane_q.u_fifo
     - g_word[3].u_gate
     - lclk_q
     - 12.49%
     - 12.50%
     - 13
     - 0.005
     - 0.002
   * - u_lane_q.u_fifo
     - g_word[4].u_gate
     - lclk_q
     - 12.49%
     - 12.49%
     - 13
     - 0.005
     - 0.002
   * - u_lane_q.u_fifo
     - g_word[5].u_gate
     - lclk_q
     - 12.49%
     - 12.49%
     - 13
     - 0.005
     - 0.002
   * - u_lane_q.u_fifo
     - g_word[6].u_gate
     - lclk_q
     - 12.49%
     - 12.49%
     - 13
     - 0.005
     - 0.002
   * - u_lane_q.u_fifo
     - g_word[7].u_gate
     - lclk_q
     - 12.49%
     - 12.49%
     - 13
     - 0.005
     - 0.002
   * - u_rake.g_finger[*].u_finger
     - g_finger[0].u_finger.u_gate
     - core_clk
     - 66.61%
     - 66.61%
     - 206
     - 0.181
     - 0.004
   * - u_rake.g_finger[*].u_finger
     - g_finger[1].u_finger.u_gate
     - core_clk
     - 66.61%
     - 66.61%
     - 206
     - 0.183
     - 0.004
   * - u_rake.g_finger[*].u_finger
     - g_finger[2].u_finger.u_gate
     - core_clk
     - 66.61%
     - 66.61%
     - 206
     - 0.181
     - 0.004
   * - u_rake.g_finger[*].u_finger
     - g_finger[3].u_finger.u_gate
     - core_clk
     - 66.61%
     - 66.61%
     - 206
     - 0.180
     - 0.004
   * - u_rake.u_correlator_i
     - u_input_gate
     - core_clk
     - 53.96%
     - 53.96%
     - 100
     - 0.134
     - 0.003
   * - u_rake.u_correlator_i
     - u_middle_gate
     - core_clk
     - 53.96%
     - 53.96%
     - 652
     - 0.818
     - 0.003
   * - u_rake.u_correlator_q
     - u_input_gate
     - core_clk
     - 53.96%
     - 53.96%
     - 100
     - 0.138
     - 0.003
   * - u_rake.u_correlator_q
     - u_middle_gate
     - core_clk
     - 53.96%
     - 53.96%
     - 652
     - 0.820
     - 0.004
   * - u_regs
     - u_ctrl_gate
     - hclk
     - 0.58%
     - 0.58%
     - 1
     - <0.001
     - <0.001
   * - u_regs
     - u_loop_cfg_gate
     - hclk
     - 0.61%
     - 0.60%
     - 5
     - <0.001
     - <0.001
   * - u_regs
     - u_scratch_gate
     - hclk
     - 0.63%
     - 0.63%
     - 32
     - <0.001
     - <0.001
   * - u_regs
     - u_sync_thresh_gate
     - hclk
     - 0.61%
     - 0.60%
     - 16
     - <0.001
     - <0.001
   * - u_sync_frontend
     - u_loop_gate
     - core_clk
     - 24.15%
     - 24.15%
     - 240
     - 0.089
     - 0.002
   * - u_sync_frontend.u_correlator
     - u_first_gate
     - core_clk
     - 13.02%
     - 13.02%
     - 304
     - 0.129
     - 0.001
   * - u_sync_frontend.u_correlator
     - u_second_gate
     - core_clk
     - 13.01%
     - 13.01%
     - 592
     - 0.186
     - 0.001
   * - u_sync_frontend.u_correlator
     - u_third_gate
     - core_clk
     - 13.01%
     - 13.01%
     - 2,816
     - 0.871
     - 0.002
   * - **All gates**
     - 50
     -
     -
     -
     - 8,074
     - 4.336
     - 0.082

.. list-table:: Clock gates by register group, run 19 (estimates)
   :header-rows: 1

   * - Register group
     - Gates
     - Clock
     - Pulses passed
     - Flops
     - Flops (mW)
     - Gates (mW)
   * - u_cbuf.u_port_reader
     - 5
     - core_clk
     - 7.73% to 61.83%
     - 288
     - 0.146
     - 0.007
   * - u_cbuf.u_rake_reader
     - 5
     - core_clk
     - 6.75% to 53.97%
     - 288
     - 0.118
     - 0.009
   * - u_chest.u_accumulate
     - 1
     - core_clk
     - 7.82%
     - 439
     - 0.077
     - 0.001
   * - u_chest.u_finger_select
     - 6
     - core_clk
     - 0.03% to 0.41%
     - 370
     - 0.004
     - 0.004
   * - u_chest.u_port
     - 1
     - core_clk
     - 0.42%
     - 147
     - 0.002
     - 0.001
   * - u_lane_i.u_fifo
     - 8
     - lclk_i
     - 12.49% to 12.50%
     - 104
     - 0.039
     - 0.012
   * - u_lane_q.u_fifo
     - 8
     - lclk_q
     - 12.49% to 12.50%
     - 104
     - 0.040
     - 0.012
   * - u_rake.g_finger[*].u_finger
     - 4
     - core_clk
     - 66.61%
     - 824
     - 0.725
     - 0.015
   * - u_rake.u_correlator_i
     - 2
     - core_clk
     - 53.96%
     - 752
     - 0.952
     - 0.006
   * - u_rake.u_correlator_q
     - 2
     - core_clk
     - 53.96%
     - 752
     - 0.957
     - 0.007
   * - u_regs
     - 4
     - hclk
     - 0.58% to 0.63%
     - 54
     - <0.001
     - 0.001
   * - u_sync_frontend
     - 1
     - core_clk
     - 24.15%
     - 240
     - 0.089
     - 0.002
   * - u_sync_frontend.u_correlator
     - 3
     - core_clk
     - 13.01% to 13.02%
     - 3,712
     - 1.186
     - 0.004
   * - **All**
     - 50
     -
     -
     - 8,074
     - 4.336
     - 0.082

.. list-table:: SRAM enables and clocks of run 19 (estimates)
   :header-rows: 1

   * - SRAM
     - Cell
     - ce_in duty
     - ce_in toggles (M/s)
     - ce_in toggles/cycle
     - clk toggles/cycle
     - Clock pin (mW)
     - Other Liberty (mW)
     - Allowance (mW)
   * - u_cbuf.g_bank[0].u_bank.u_macro
     - fakeram_256x64
     - 11.51%
     - 100.3
     - 0.0944
     - 2.000
     - 2.858
     - 0.138
     - 3.000
   * - u_cbuf.g_bank[1].u_bank.u_macro
     - fakeram_256x64
     - 11.51%
     - 100.3
     - 0.0944
     - 2.000
     - 2.858
     - 0.133
     - 3.000
   * - u_cbuf.g_bank[2].u_bank.u_macro
     - fakeram_256x64
     - 11.51%
     - 100.2
     - 0.0943
     - 2.000
     - 2.858
     - 0.136
     - 3.000
   * - u_cbuf.g_bank[3].u_bank.u_macro
     - fakeram_256x64
     - 11.51%
     - 100.2
     - 0.0943
     - 2.000
     - 2.858
     - 0.141
     - 3.000
   * - u_cbuf.g_bank[4].u_bank.u_macro
     - fakeram_256x64
     - 11.51%
     - 100.2
     - 0.0943
     - 2.000
     - 2.858
     - 0.140
     - 3.000
   * - u_cbuf.g_bank[5].u_bank.u_macro
     - fakeram_256x64
     - 11.51%
     - 100.0
     - 0.0941
     - 2.000
     - 2.858
     - 0.136
     - 3.000
   * - u_cbuf.g_bank[6].u_bank.u_macro
     - fakeram_256x64
     - 11.51%
     - 100.3
     - 0.0944
     - 2.000
     - 2.858
     - 0.138
     - 3.000
   * - u_cbuf.g_bank[7].u_bank.u_macro
     - fakeram_256x64
     - 11.51%
     - 100.2
     - 0.0943
     - 2.000
     - 2.858
     - 0.142
     - 3.000
   * - u_chest.u_estimate0.u_macro
     - fakeram7_128x64
     - 3.25%
     - 16.7
     - 0.0158
     - 2.000
     - 2.858
     - 0.129
     - 2.000
   * - u_chest.u_estimate1.u_macro
     - fakeram7_128x64
     - 3.25%
     - 14.8
     - 0.0139
     - 2.000
     - 2.858
     - 0.130
     - 2.000

.. list-table:: Ten largest causes of run 19, with flops and other logic split by unit (estimates)
   :header-rows: 1

   * - Rank
     - Cause
     - Power (mW)
     - Share of 52.1 mW
   * -
     - SRAM fixed allowance (sign-off limits)
     - 28.000
     - not in the share
   * - 1
     - SRAM clock pins
     - 28.584
     - 54.8%
   * - 2
     - core_clk tree, leaf buffers
     - 5.459
     - 10.5%
   * - 3
     - Flops behind a gate, RAKE
     - 2.635
     - 5.1%
   * - 4
     - core_clk tree, upper levels and dummy loads
     - 1.728
     - 3.3%
   * - 5
     - SRAM other pins and leakage
     - 1.365
     - 2.6%
   * - 6
     - Other logic, RAKE
     - 1.356
     - 2.6%
   * - 7
     - Other logic, NCO, derotator
     - 1.282
     - 2.5%
   * - 8
     - Flops behind a gate, Golay correlator
     - 1.186
     - 2.3%
   * - 9
     - Ungated flops, RS decoder
     - 0.997
     - 1.9%
   * - 10
     - Other logic, Chip buffer
     - 0.990
     - 1.9%

Receiver phases
---------------

The phase of the receiver is the state register of frame control (``state``
in ``cmsrx_control``, *Nidd-CMSRX specification*, Frame control). Its six
states map onto the four phases as follows. SEARCH and LOCKED are the search,
CES is the estimation, HEADER is the header, and PAYLOAD is the stream. The
chip port already streams the CES and header chips during HEADER, so the
stream phase here is the payload after the header has been decoded. IDLE
belongs to no phase. It holds the first 11 cycles of the run, 10 of them in
reset, and the 484 cycles in which the testbench clears CTRL[0] during its
register test at the end.

scripts/phase_monitor.sv counts the core cycles by the value of ``state`` at
each rising edge of the control unit's clock. It is bound to
``cmsrx_control`` and compiled with the locked testbench and the RTL of run 19,
taken from commit 7f0f7f2 into a folder of its own. The compile command is that
of the Makefile's bench rule with the monitor added::

   mkdir -p /var/cache/pb-work/r19src /var/cache/pb-work/sim_r19
   git archive 7f0f7f2 rtl tb tests | tar -x -C /var/cache/pb-work/r19src
   W=/var/cache/pb-work/r19src
   verilator --binary --timing -j 4 -Wno-fatal --top-module cmsrx_tb \
     -Mdir /var/cache/pb-work/sim_r19/obj -o ../Vcmsrx_tb $W/rtl/*.sv \
     $W/tb/cmsrx_tb.sv $W/tb/models/*.sv $W/tb/cells/ICGx1_ASAP7_75t_R.sv \
     scripts/phase_monitor.sv
   cd $W && ../sim_r19/Vcmsrx_tb +test=workload +period_ns=0.9411 +verilator+seed+1

The run passes (``BENCH PASS``, ``FIGURE cycles 31469``), and every line of
the testbench's output equals the sign-off's activity run of the netlist
(activity/run.log), so the window is the one that the power was computed
over. The monitor gives:

.. list-table:: Core cycles by receiver state, workload run of run 19 (RTL of commit 7f0f7f2)
   :header-rows: 1

   * - State
     - Phase
     - Core cycles
     - Share
   * - IDLE
     - none (reset and register test)
     - 495
     - 1.57%
   * - SEARCH
     - search
     - 5,532
     - 17.58%
   * - LOCKED
     - search
     - 1,596
     - 5.07%
   * - CES
     - estimation
     - 2,453
     - 7.79%
   * - HEADER
     - header
     - 21,176
     - 67.29%
   * - PAYLOAD
     - stream
     - 217
     - 0.69%
   * - **Total**
     -
     - **31,469**
     - **100.00%**

The search takes 7,128 cycles (22.65%), the estimation 2,453 (7.79%), the
header 21,176 (67.29%) and the stream 217 (0.69%). The header dominates
because the receiver follows the air time of each frame. The header's 16,896
chips last 9.78 us, or 10,389 core cycles, and HEADER lasted 10,572 and 10,604
cycles in the two frames. The payloads of the workload are short (L = 8 and
L = 4), and PAYLOAD only lasts from the decoded header to the last payload
chip written. Frame 1's payload was mostly written before its header was
decoded 166 cycles after its last chip, so PAYLOAD lasted 14 cycles there and
203 cycles in frame 0. The RTL on main (commit f63d8ea), which adds the SRAM
clock gates, gives the same counts.

What was not measured
---------------------

- Power by phase. The sign-off's activity covers the whole run as one window,
  so the tables give the mean over all phases, two thirds of it header. A
  split needs activity per phase and a power run for each.
- Glitch power. The activity comes from a run without cell delays, and the
  sign-off leaves glitches out.
- The SRAMs' own power beyond their models. Their Liberty views are
  typical-only and the allowance is a fixed figure, so every figure here that
  contains them is an estimate.
- Other corners and modes. The sign-off computes power at TT in ``func``
  alone.
- About 48,000 cells reach their unit by a vote over their nets, as in the
  units picture, so a unit's figure can hold a few cells of its neighbour.
