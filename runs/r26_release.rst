Run 26: release 1.4 from a clean checkout
=========================================

Run 24 missed one of the project's own targets: core_clk's latest arrival at
SS was 364.2 ps against the specification's 350 ps. Run 25 rebuilt run 24's
design (commit 2a34a7b, which adds only tests to 7e3a38e) from a clean clone to
recover its tree-stage database, and was stopped in detailed routing once the
tree had been read.

Cause
-----

At the tree stage every core_clk register was clocked late, not only the chip
buffer's RAKE reader that the check names. With placement parasitics at SS
(checks/clock_tree.tcl's wire model), all 11,162 register clock pins lay above
320 ps and 3,613 above 350 ps. Tracing each branch showed that the tree builder
had balanced every branch to one depth by delay buffers (``delaybuf_*``): the
path to ``u_cbuf.u_rake_reader.out_data[11]`` passed four of them, worth about
100 ps. Only the branch behind the Golay correlator's third clock gate
(``u_sync_frontend.u_correlator.u_third_gate.u_icg``) had none. That gate
clocks 2,817 registers, and its tree had four levels below the gate:

::

   u_sync_frontend.u_correlator.u_third_gate.u_icg/GCLK   ICGx4   arr 203.3  slew 42.7
   clkbuf_0_u_sync_frontend.u_correlator.g_part[0]...     BUFx24  arr 248.1  fanout 4
   clkbuf_2_3_0_...                                        BUFx24  arr 278.3  fanout 2
   clkbuf_3_6__f_...                                       BUFx24  arr 309.2  fanout 11
   clkbuf_leaf_43_...                                      BUFx12f arr 346.1  fanout 30

With the delay buffers taken out of each path, the next deepest branches (the
RAKE correlators' middle gates of 654 registers and the Golay correlator's
second gate of 594) reached about 310 ps. The third gate alone therefore set the
tree's target about 40 ps above what the rest of the tree needed. The gate and
its registers are those of release 1.3, whose tree (run 22) gave 334.6 ps. What
deepened the gate's subtree in run 24 was not traced, because run 22's database
is no longer at hand.

Fix
---

flow/pre_cts.tcl now splits a clock gate of more than 720 registers into
clones, by recursive halving of its registers along the longer side of their
box, and places each clone at the centre of its group. The clones share the
gate's clock, enable and test-enable nets, so the function and the scan
behaviour are unchanged, and the sign-off's equivalence checks prove clock gates
as enables. Only the third gate qualifies; it became four gates of 704
registers (``u_sync_frontend.u_correlator.u_third_gate.u_icg`` and
``..._clone1`` to ``..._clone3``).

The fix was tried on run 25's placed database, through the tree stage only
(``make flow-cts``), and judged with ``make flow-report FLOW_STAGE=cts``:

.. list-table:: Tree stage of run 25's placement, placement parasitics
   :header-rows: 1

   * - Figure
     - Run 25 (one gate)
     - With clones
   * - core_clk latest arrival, SS / FF
     - 374.1 / 263.4 ps
     - 339.7 / 243.3 ps
   * - core_clk mean arrival, SS / FF
     - 346.9 / 240.2 ps
     - 313.1 / 218.8 ps
   * - core_clk skew, SS / FF
     - 48.6 / 38.7 ps
     - 47.3 / 40.5 ps
   * - func setup / hold at SS after the tree's repair
     - +6.9 / +22.9 ps
     - +6.9 / +33.3 ps
   * - Hold buffers after the tree
     - 1,992
     - 1,893
   * - Cells
     - 66,318
     - 66,209

Run 24's latest arrival fell by 9.9 ps from the tree stage to the extracted
sign-off, so the fix was expected to leave about 330 ps at sign-off, and it
went into run 26 unchanged.

Run 26
------

A fresh clone of commit ee0fea1 (the fix above, commit 686e60a, and the new
testbench runs of commit ee0fea1) ran with an empty build folder under
/var/cache::

   make signoff THREADS=8

It took 1 h 17 min. The third gate was split as on the trial (``pre_cts: 3
clock gate clones added``). The own checks passed: scan shift through all 16
chains (11,668 stages), the four-state reset check, utilization (54.28% at the
floorplan), clocks, the SLVT share (10.3% of 62,165 logic cells), and the views
with their readback at SS and FF (483 port paths of 276 ports within 0.5 ps).
The clock check now passes at both corners:

::

   core_clk at SS
     ok   insertion 311.9 ps at u_rake.u_correlator_q.despread_even[9]$_DFF_P_/CLK (350 ps)
     ok   skew 44.5 ps, earliest 267.5 ps at u_sync_frontend.u_correlator.g_part[1].u_stage2...
   clock_tree: PASS, core_clk and both lane clocks within their limits at SS
   core_clk at FF
     ok   insertion 227.8 ps at u_rake.u_combiner.symbol_q[0][10]$_SDFFCE_PN0P_/CLK (350 ps)
     ok   skew 43.4 ps, earliest 184.4 ps at u_chest.u_accumulate.stage1_odd_q[3]$_DFF_P_/CLK (80 ps)

The sign-off, and then the release bars on the same build (15 min), gave::

   SIGNOFF PASS cmsrx: 30 passed; not applicable: antenna, levels, faults, record
   signoff run signoff/cmsrx.toml --release -j 8 --out build/signoff/release
   SIGNOFF PASS cmsrx: 31 passed; not applicable: antenna, levels, faults

runs/signoff.csv and runs/lane_clocks.rst are as this run wrote them, and the
pictures r26_routed.png and r26_units.png (flow/picture.py --routing and
--units) come from its final database.

.. list-table:: Sign-off figures of run 24 and run 26
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 26
   * - func setup WNS at SS
     - +30.1 ps
     - +31.2 ps
   * - hold WNS at SS / TT / FF, func
     - +23.6 / +15.5 / +8.1 ps
     - +31.1 / +16.1 / +6.5 ps
   * - hold WNS at FF, shift
     - +8.1 ps
     - +8.0 ps
   * - shift setup at SS
     - +266.6 ps
     - +264.3 ps
   * - core_clk latest arrival at SS / FF (own check)
     - 364.2 / 258.9 ps (SS misses 350 ps)
     - 311.9 / 227.8 ps
   * - core_clk skew at SS / FF (own check)
     - 53.5 / 44.0 ps
     - 44.5 / 43.4 ps
   * - Hold buffers
     - about 2,166
     - 2,049
   * - Power at TT, workload (estimate)
     - 52.95 mW
     - 52.78 mW
   * - IR drop (estimate)
     - 1.29%
     - 1.28%
   * - Logic cells (own check), synthesized cells (sign-off)
     - 62,292
     - 62,165, 59,335
   * - Wire length
     - 307,815 um
     - 307,522 um
   * - Mutants, all / control
     - 27 of 30, 14 of 20
     - 27 of 30, 17 of 20
   * - Throughput (bench at the rated lane clock)
     - 2.0000
     - 2.0000

The worst func setup path at SS runs from the loop's frequency word into the
derotator's first sine table (``u_sync_frontend.u_loop.freq_word[2]`` to
``u_sync_frontend.u_derotator.u_table1.entry[0]``, +31.2 ps). The worst hold
path at FF is the port path from dm_chip_ready into the chip port's skid
buffer (``u_chip_port.skid_full[3]``, +6.5 ps); the ECO stage, which times
with the flow's own view of the port budgets, read 8.0 ps there and made 17
flavour swaps in func (three for setup, from +22.0 ps, and 14 for hold) and
none in shift. The hold buffers came in four rounds: 1,340 after the tree,
553 in shift after the tree, 145 at global routing and 11 in shift at global
routing.

The mean clock arrival at the registers, which the port budgets count from, is
262.1 ps at SS and 185.0 ps at FF for core_clk (release 1.3: 281.6 and
197.4 ps), so the top must deliver core_clk about 20 ps later than for
release 1.3.

Not done on this build: the power breakdown by unit and class (the sign-off's
groups are in runs/signoff.csv), and path excerpts.

DRC beyond the default draw
---------------------------

The sign-off's drc check runs the flow's KLayout deck on 63 of the die's 315
windows of about 10 um, drawn by a race weighted by each window's signal
shapes. On this build's routed DEF, scripts/drc_seeds.py chose 14 seeds from
seeds 1 to 100,000 that add the most windows to the sign-off's own draw
(``--covered`` with its drc folder, ``--candidates 100000 --pick 14``). Each
seed then ran the check on run 26's GDS, four at a time::

   signoff run signoff/cmsrx.toml --only drc --seed N -j 2 --out DIR

in 14 to 17 minutes each, and scripts/drc_windows.py counted the windows from
the clips that each run wrote. Every predicted count came true.

.. list-table:: DRC draws on run 26's GDS
   :header-rows: 1

   * - Draw
     - drc check
     - Markers judged
     - Markers in stock rules
     - New windows
     - Windows covered
   * - default
     - pass, 3 of 3 items
     - 0
     - 34,406
     - 63
     - 63 (20.0%)
   * - seed 49775
     - pass, 3 of 3 items
     - 0
     - 37,320
     - 55
     - 118 (37.5%)
   * - seed 96682
     - pass, 3 of 3 items
     - 0
     - 34,186
     - 40
     - 158 (50.2%)
   * - seed 99123
     - pass, 3 of 3 items
     - 0
     - 35,715
     - 26
     - 184 (58.4%)
   * - seed 2737
     - pass, 3 of 3 items
     - 0
     - 33,948
     - 17
     - 201 (63.8%)
   * - seed 62549
     - pass, 3 of 3 items
     - 0
     - 33,859
     - 13
     - 214 (67.9%)
   * - seed 3360
     - pass, 3 of 3 items
     - 0
     - 33,559
     - 8
     - 222 (70.5%)
   * - seed 3837
     - pass, 3 of 3 items
     - 0
     - 33,260
     - 8
     - 230 (73.0%)
   * - seed 40523
     - pass, 3 of 3 items
     - 0
     - 32,900
     - 7
     - 237 (75.2%)
   * - seed 75957
     - pass, 3 of 3 items
     - 0
     - 33,421
     - 7
     - 244 (77.5%)
   * - seed 44731
     - pass, 3 of 3 items
     - 0
     - 33,509
     - 6
     - 250 (79.4%)
   * - seed 1539
     - pass, 3 of 3 items
     - 0
     - 31,736
     - 5
     - 255 (81.0%)
   * - seed 11135
     - pass, 3 of 3 items
     - 0
     - 34,841
     - 5
     - 260 (82.5%)
   * - seed 13177
     - pass, 3 of 3 items
     - 0
     - 34,221
     - 5
     - 265 (84.1%)
   * - seed 39345
     - pass, 3 of 3 items
     - 0
     - 35,203
     - 5
     - 270 (85.7%)

The 15 draws covered 270 of the 315 windows (85.7%) with no marker in a
judged rule. The 45 windows left, 30 of them centred over an SRAM macro, were
not checked.

.. image:: r26_routed.png
   :width: 300
