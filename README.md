# Nidd-CMSRX

Nidd-CMSRX is the common-mode signaling receiver of a 60 GHz wireless-video
baseband. It takes the I and Q lanes of the ADC, finds the common-mode
preamble, locks out the carrier frequency offset, estimates a 128-tap channel,
decodes the RS(33,17) header and hands the corrected chip stream, the estimate
and the header to the payload demodulator. It is one flat level, `cmsrx`, in
ASAP7 at 1.0625 GHz (941.1 ps) at the SS corner, with ten SRAM macros.

**Status: signed off, release 1.5 (commit 7f7f135).** `make signoff
THREADS=8` from a clean checkout of commit 7f7f135 with the locked limits
beside it (run 33, 1 h 38 min) gives `SIGNOFF PASS cmsrx: 30 passed; not
applicable: antenna, levels, faults, record`, every own check passes, and
`signoff run signoff/cmsrx.toml --release` on the same build gives
`SIGNOFF PASS cmsrx: 31 passed; not applicable: antenna, levels, faults`. signoff/pending is empty and there is no tb/pending. Every
figure below comes from run 33 unless it names another run
([runs/r33_release.rst](runs/r33_release.rst)). Release 1.5 ranks the search
window by a magnitude that hardly depends on the phase, so a second path of
0.9 at another phase no longer wins the window from the strongest path
(design review, row 16; 3 of 2,728 such frames of the model's sweep still
lock on it through sidelobes and noise), and it draws 53.2 mW at TT on the
workload run (an estimate). The commits
after 7f7f135 change no RTL, flow, constraint or sign-off file: they add the
records, the documents and two checks of the frequency CORDIC that CI runs
(`make check-cordic`, the CORDIC's angle over every input of 256 or more, and
`make loop-rtl`, the loop on the RTL against the model). The specification now
gives the CORDIC's error by the size of its input (Sync detection and
frequency loop).

<img src="runs/r33_units.png" width="260" alt="cmsrx, final database of run 33, cells coloured by unit">

The picture shows run 33's routed cells coloured by unit beside the SRAM
macros, the lane fences and the pins (flow/picture.py --units).

## Release 1.5

Release 1.5 of cmsrx is commit 7f7f135. It mends row 16 of the review table
([doc/design_review.rst](doc/design_review.rst)) with a bench run,
strongest_path, that fails on release 1.4 and passes now, and it was
implemented again from synthesis.

What changed from release 1.4 (commit ee0fea1, run 26) for the chip team:

- Function. The search window ranks its chips by r = max(u, u - u/8 + v/2),
  with u and v the larger and the smaller part of the correlation, which
  reads a correlation at 0.970 to 1.008 of its magnitude (*Nidd-CMSRX
  specification*, Sync detection and frequency loop). Release 1.4 ranked by
  \|I\| + \|Q\|, and a second path of 0.9 at another phase could win the
  window, so T0, the chip stream and the estimate followed that path. The
  threshold still reads \|I\| + \|Q\|. In the model's sweep the frames
  locked on a second path of 0.9 fell from 608 of 2,728 to 3
  ([runs/frequency_sweep.rst](runs/frequency_sweep.rst)), and `make loop-rtl`
  and `make loop-rtl-probe` pass on the RTL.
- Clock tree. The clock nets are routed on M4 to M7. The tree hook holds
  every clock leaf within reach of its driver: no clock pin of a register or
  SRAM lies more than 45 um from the buffer or gate that drives its leaf
  (flow/clock_leaves.tcl). In run 33 the hook moved the buffers of 22 leaves
  to the centre of their sinks and cut four leaves into two to four, which
  added eight leaf buffers, such as `clkbuf_leaf_39_core_clock_regs_part1`
  on the net `clknet_leaf_39_core_clock_regs_part1`.
  The worst clock slew at TT is 53.4 ps (release 1.4: 49.7 ps). core_clk's
  mean insertion is 267.9 ps at SS and 189.7 ps at FF (release 1.4: 262.1
  and 185.0 ps), so deliver core_clk about 5 ps later against the
  demodulator's registers than for release 1.4
  ([doc/integration.rst](doc/integration.rst), Clocks).
- Timing views: take every view again from this release (`make views`): GDS,
  netlists, SPEF, Liberty and the mode SDCs. The LEF abstract is unchanged
  (views/cmsrx.lef, held equal to the built one by the sign-off).
- Scan: 16 chains with 11,696 stages (release 1.4: 11,668), stitched anew,
  and the lane chains have traded ports (lclk_q on chain 0, lclk_i on chain
  1), so scan patterns of release 1.4 do not apply. Generate them again from
  this release's scan report.
- Cells: 63,515 logic cells with the 620 spares (release 1.4: 62,165), of
  them 2,061 hold buffers (2,049), 9.6% SLVT (10.3%).
- Unchanged: registers, ports, port timing and budgets, pins, pin order,
  outline, macro places (signoff frozen: 0 changes), the constraints, the
  loop latency and the 620 spare cells.

What the chip team takes is unchanged in kind: the views that `make views`
writes from the final database, the committed abstract views/cmsrx.lef,
constraints/func.sdc and constraints/shift.sdc, flow/pin_order.txt, the
integration notes [doc/integration.rst](doc/integration.rst) and the per-lane
report [runs/lane_clocks.rst](runs/lane_clocks.rst).

Power at TT on the workload run is 53.19 mW against release 1.4's 52.78 mW
(estimates: they rest on the SRAMs' power views and the specification's
allowance of 28.0 mW for them). Of the 0.41 mW more, 0.28 mW is in core_clk's
tree, whose leaf buffers number 480 against 471. The breakdown by group,
unit, cell class and SRAM clock gate is in
[runs/r33_power.rst](runs/r33_power.rst), and its comparison with run 26 in
[runs/r33_power_compare.md](runs/r33_power_compare.md)
(scripts/power_breakdown.py, scripts/power_compare.py).

Not applicable in the release run: antenna (the kit has no antenna rules),
levels (no hardened block inside), faults (no planted fault is listed).

## Release 1.4

Release 1.4 of cmsrx is commit ee0fea1. It mends the faults of release 1.3
that are rows 23 to 33 of the review table
([doc/design_review.rst](doc/design_review.rst)), each with a testbench run
that fails on release 1.3 and passes now, and it was implemented again from
synthesis. The scripts and the testbench runs are in the tree; `make
bench-repairs` and `make check-status-sync` run the tests of the repairs that
are not among the sign-off's twelve bench runs.

What changed from release 1.3 (commit 71fd3fc, run 22) for the chip team:

- Function. The chip port drains written chips at two chips a cycle while the
  RAKE despreads the header, also at the rated lane clock. A pause of the ADC
  valids no longer holds the last chips before it, so a header and the end of
  a chip stream are delivered within their bounds while the valids are low.
  The frequency loop meets its accuracy at the shortest SYNC (Nsync 8) and
  with a second path 1 to 4 chips away at any phase: each repetition's peak is
  the chip 128 chips after the last, and the loop measures each step against
  the angle that it predicted from its own updates (*Nidd-CMSRX
  specification*, Sync detection and frequency loop). STATUS no longer reads
  LOCKED between a frame end and SEARCH, every unlock starts a search that
  clears the frequency word, the loop-latency assertion counts only cycles
  with a pair, and dropped estimates and chip streams that wait behind another
  each give their abort beat. The status and configuration crossings start
  from a defined state after either reset.
- Unchanged: registers, ports, port timing and budgets, pins, pin order,
  outline, macro places (signoff frozen: 0 changes), the constraints, the
  loop latency (16 of 18 cycles with a pair in every cycle) and the 620 spare
  cells. The RAKE's latency bound is now 43 to 61 core cycles from the last
  chip to the 33rd byte (50.4 to 53.7 in the bench).
- Clock tree. The Golay correlator's third clock gate, which clocks 2,817
  registers, is split into four gates of 704 registers:
  `u_sync_frontend.u_correlator.u_third_gate.u_icg` and
  `u_sync_frontend.u_correlator.u_third_gate.u_icg_clone1` to `_clone3`
  (ICGx4_ASAP7_75t_SL), on the gate's clock, enable and test-enable nets.
  Its four-level tree had set the depth of the whole tree. core_clk's mean
  insertion is 262.1 ps at SS and 185.0 ps at FF (release 1.3: 281.6 and
  197.4 ps), so deliver core_clk to the pin about 20 ps later against the
  demodulator's registers than for release 1.3
  ([doc/integration.rst](doc/integration.rst), Clocks).
- Timing views: take every view again from this release (`make views`): GDS,
  netlists, SPEF, Liberty and the mode SDCs. The LEF abstract is unchanged
  (views/cmsrx.lef, held equal to the built one by the sign-off).
- Scan: 16 chains with 11,668 stages (release 1.3: 11,584), stitched anew, so
  scan patterns of release 1.3 do not apply. Generate them again from this
  release's scan report.
- Cells: 62,165 logic cells with the 620 spares (release 1.3: 61,504), of
  them 2,049 hold buffers (2,143), 10.3% SLVT (9.9%).

What the chip team takes is unchanged in kind: the views that `make views`
writes from the final database, the committed abstract views/cmsrx.lef,
constraints/func.sdc and constraints/shift.sdc, flow/pin_order.txt, the
integration notes [doc/integration.rst](doc/integration.rst) and the per-lane
report [runs/lane_clocks.rst](runs/lane_clocks.rst).

Not applicable in the release run: antenna (the kit has no antenna rules),
levels (no hardened block inside), faults (no planted fault is listed).

## Release 1.3

Release 1.3 of cmsrx is commit 71fd3fc. It recovers power from release 1.2.1
(commit 7f0f7f2, run 19) at the same function, clocks, pins and outline. Run
19's breakdown ([runs/r19_power.rst](runs/r19_power.rst)) showed that the ten
SRAM macros' clock pins drew 28.6 mW of the 52.1 mW beside the
specification's allowance for the SRAMs, because their model charges every
clock edge while ce_in is high in only 11.5% of a chip buffer bank's cycles,
and that core_clk's 466 leaf buffers, all BUFx24, drew 5.5 mW. Both fixes
were judged on stage databases with an activity-based estimate
([runs/r20_power_fixes.rst](runs/r20_power_fixes.rst)) and built together
in run 22. The commits after 71fd3fc up to d54659c change no design, flow,
constraint or sign-off file: they add the records, the documents and the
power scripts. The figures of this section and of the tables below are run
22's. The other causes and why they were left are in the breakdown
record and in the review table ([doc/design_review.rst](doc/design_review.rst),
rows 17 to 22).

Power at TT on the workload run, by the sign-off (estimates, because the
SRAMs have typical-only models and a fixed allowance). The tables were
written by scripts/power_compare.py from the breakdowns of both runs
(scripts/power_breakdown.py, [runs/r22_power.rst](runs/r22_power.rst)):

| Group | Run 19 (mW) | Run 22 (mW) | Change (mW) |
|---|--:|--:|--:|
| **Total (report)** | 80.113 | 52.313 | -27.800 |
| Internal | 44.430 | 16.833 | -27.597 |
| Switching | 6.215 | 6.032 | -0.183 |
| Leakage | 1.468 | 1.448 | -0.020 |
| Liberty total (cells and SRAMs) | 52.113 | 24.313 | -27.800 |
| Clock | 7.928 | 5.981 | -1.947 |
| Sequential | 9.451 | 9.428 | -0.023 |
| Combinational | 4.786 | 4.720 | -0.066 |
| Macro group (report) | 57.948 | 32.184 | -25.764 |
| Macro, Liberty part | 29.948 | 4.184 | -25.764 |
| SRAM clock pins, internal | 28.584 | 2.818 | -25.766 |
| SRAM other pins, internal | 0.020 | 0.020 | 0.000 |
| SRAM outputs, switching | 0.055 | 0.057 | +0.002 |
| SRAM leakage | 1.289 | 1.289 | 0.000 |
| Macro, fixed allowance | 28.000 | 28.000 | 0.000 |

By unit, with the SRAMs' Liberty power in their unit and the allowance left
out:

| Unit | Cells, run 19 | Cells, run 22 | Run 19 (mW) | Run 22 (mW) | Change (mW) |
|---|--:|--:|--:|--:|--:|
| Lane I capture | 775 | 846 | 0.264 | 0.280 | +0.016 |
| Lane Q capture | 665 | 701 | 0.243 | 0.245 | +0.001 |
| Lane pairing | 145 | 102 | 0.080 | 0.065 | -0.015 |
| NCO, derotator | 4,331 | 4,541 | 2.078 | 2.095 | +0.017 |
| Golay correlator | 10,180 | 9,821 | 1.620 | 1.621 | +0.001 |
| Sync, freq. loop | 6,991 | 6,866 | 0.764 | 0.717 | -0.047 |
| Channel estimator | 5,165 | 5,072 | 6.311 | 0.784 | -5.527 |
| Chip buffer | 4,417 | 4,484 | 25.865 | 5.680 | -20.185 |
| RAKE | 16,263 | 15,634 | 5.034 | 4.944 | -0.091 |
| RS decoder | 6,267 | 6,341 | 1.010 | 1.009 | 0.000 |
| Frame control | 1,567 | 1,580 | 0.482 | 0.484 | +0.002 |
| Output ports | 1,140 | 1,123 | 0.423 | 0.422 | 0.000 |
| AHB, registers | 1,686 | 1,733 | 0.298 | 0.299 | +0.001 |
| Clocks, resets | 1,424 | 1,411 | 7.635 | 5.664 | -1.972 |
| Test | 1,236 | 1,249 | 0.006 | 0.005 | -0.001 |
| Fill, decap, tap | 92,839 | 92,984 | 0.000 | 0.000 | 0.000 |
| **Total** | 155,091 | 154,488 | 52.113 | 24.313 | -27.800 |

By cell class:

| Class | Cells, run 19 | Cells, run 22 | Run 19 (mW) | Run 22 (mW) | Change (mW) |
|---|--:|--:|--:|--:|--:|
| core_clk tree, leaf buffers | 466 | 466 | 5.459 | 3.777 | -1.682 |
| core_clk tree, upper levels and dummy loads | 249 | 245 | 1.728 | 1.645 | -0.083 |
| Lane clock trees (lclk_i, lclk_q) | 8 | 8 | 0.064 | 0.064 | +0.001 |
| hclk tree | 52 | 53 | 0.159 | 0.159 | 0.000 |
| SRAM clock drivers | 10 | 10 | 0.219 | 0.221 | +0.001 |
| SRAM clock buffers | 10 | 0 | 0.207 | 0.000 | -0.207 |
| SRAM clock gates | 0 | 10 | 0.000 | 0.023 | +0.023 |
| Register clock gates | 50 | 50 | 0.082 | 0.082 | 0.000 |
| Clock muxes and scan_clk feed | 35 | 35 | 0.011 | 0.011 | 0.000 |
| Flops behind a clock gate | 8,074 | 8,074 | 4.336 | 4.331 | -0.005 |
| Ungated flops | 3,510 | 3,510 | 5.116 | 5.097 | -0.019 |
| Hold buffers | 2,405 | 2,143 | 0.193 | 0.242 | +0.049 |
| Spare cells | 620 | 620 | 0.000 | 0.000 | 0.000 |
| SRAM macros (Liberty) | 10 | 10 | 29.948 | 4.184 | -25.764 |
| Other logic | 46,763 | 46,280 | 4.591 | 4.476 | -0.115 |
| **Liberty total** |  |  | 52.113 | 24.313 | -27.800 |

What changed from release 1.2.1 for the chip team:

- SRAM clocks. Each SRAM wrapper has a clock gate enabled by the macro's
  ce_in, with its test enable on scan_en (*Nidd-CMSRX specification*, Clock
  gating). The ten gates are `u_cbuf.g_bank[0].u_bank.u_clock_gate.u_icg` to
  `u_cbuf.g_bank[7].u_bank.u_clock_gate.u_icg`,
  `u_chest.u_estimate0.u_clock_gate.u_icg` and
  `u_chest.u_estimate1.u_clock_gate.u_icg` (ICGx4_ASAP7_75t_SL). Each sits at
  its macro's clock pin, in place of the leaf buffer `MACRO_clock_buffer`,
  which is gone, and is fed by the same `MACRO_clock_driver`
  (BUFx24_ASAP7_75t_SL). A macro is now clocked only in the cycles in which it
  is read or written.
- Clock tree. core_clk's leaf buffers are BUFx12f_ASAP7_75t_SL instead of
  BUFx24_ASAP7_75t_SL. The tree and every repair after it were built again.
  core_clk's mean insertion is 281.6 ps at SS and 197.4 ps at FF (release
  1.2.1: 282.6 and 199.6 ps), and scan_clk's 509.1 and 323.0 ps (494.8 and
  315.7 ps) ([doc/integration.rst](doc/integration.rst), Clocks).
- Cells: 61,504 logic cells with the 620 spares (release 1.2.1: 62,252), of
  them 2,143 hold buffers (2,405), 9.9% SLVT (10.7%).
- Timing views: take every view again from this release (`make views`):
  GDS, netlists, SPEF, Liberty and the mode SDCs. The LEF abstract is
  unchanged (views/cmsrx.lef, held equal to the built one by the sign-off).
- Scan: 16 chains with the same 11,584 flops and the same lengths, but in
  another order (11,523 stages moved), so scan patterns of release 1.2.1 do
  not apply. Generate them again from this release's scan report.
- Unchanged: function (the locked testbench and its cases pass on the RTL and
  the netlist), registers, ports, pins, pin order, outline, macro places,
  constraints (constraints/func.sdc, constraints/shift.sdc), port budgets, the
  loop's latency and the 620 spare cells.

What the chip team takes:

- the views that `make views` writes from the final database (GDS, LEF
  abstract, Liberty at SS and FF with minimum views, netlists with and without
  supplies, SPEF at SS and FF, the SDC of each mode), and the committed
  abstract views/cmsrx.lef, which the sign-off holds equal to the built one;
- constraints/func.sdc and constraints/shift.sdc, the signed-off constraints;
- the pin-order file flow/pin_order.txt;
- the integration notes [doc/integration.rst](doc/integration.rst) and the
  per-lane report [runs/lane_clocks.rst](runs/lane_clocks.rst).

Not applicable in the release run: antenna (the kit has no antenna rules),
levels (no hardened block inside), faults (no planted fault is listed). The
items that stand are listed under "What is open"; none of them fails a
sign-off check.

## Release history

| Release | Commit | Run | Sign-off | Change |
|---|---|---|---|---|
| 1.0 | fa85009 | 7 | SIGNOFF PASS, release bars passed | first release |
| 1.1 | 097b9fb | 10 | SIGNOFF PASS, release bars passed | ECO stage on the routed database |
| 1.2 | 2d6268c | 14 | SIGNOFF PASS, release bars passed; one listed miss: 2,622 hold buffers against release 1.1's 2,506 | frequency loop from the first half of the window (RTL), spare cells |
| 1.2.1 | 7f0f7f2 | 19 | SIGNOFF PASS, release bars passed, pending list empty | SRAM clock feed (flow only) |
| 1.3 | 71fd3fc | 22 | SIGNOFF PASS, release bars passed, pending list empty | power recovery: SRAM clock gates (RTL and flow), BUFx12f leaves (flow); 80.1 to 52.3 mW |
| 1.4 | ee0fea1 | 26 | SIGNOFF PASS, release bars passed, pending list empty | nine functional repairs (RTL, specification, model, testbench), third correlator clock gate split in four (flow) |
| 1.5 | 7f7f135 | 33 | SIGNOFF PASS, release bars passed, pending list empty | window ranked by a phase-independent magnitude (RTL, model, specification, testbench), clock nets on M4 to M7 and clock leaves held within 45 um of their drivers (flow) |

## Release 1.2.1

Release 1.2.1 of cmsrx is commit 7f0f7f2. It differs from release 1.2
(commit 2d6268c) by one flow change, the SRAM clock feed of commit 6f2faa4,
and by its empty pending list. It was built from a clean checkout and signed
off in run 19, and that run's record landed after it (runs/signoff.csv and
runs/lane_clocks.rst as the run wrote them,
[runs/r19_release.rst](runs/r19_release.rst) and
[runs/r19_paths.rst](runs/r19_paths.rst)). The commits after it up to
2654df6 change no design, flow, constraint or sign-off file: they add the
records, the documents, and the loop runs on the RTL with their two Makefile
targets (`make loop-rtl`, `make loop-rtl-probe`). The release bars
passed on run 19's build:

    signoff run signoff/cmsrx.toml --release -j 8 --out build/signoff/release
    SIGNOFF PASS cmsrx: 31 passed; not applicable: antenna, levels, faults

What changed from release 1.2 for the chip team:

- Clock tree. Each of the ten SRAMs is clocked one branch above the branch
  that feeds the registers nearest it, so its pins get their 50 ps of hold
  with fewer buffers. Each macro gained a cell `MACRO_clock_driver`
  (BUFx24_ASAP7_75t_SL) beside that branch's driver, which drives the net
  `MACRO_clock_feed` to the macro's existing leaf buffer `MACRO_clock_buffer`
  (BUFx12f_ASAP7_75t_SL), for MACRO = `u_cbuf.g_bank[0].u_bank.u_macro` to
  `u_cbuf.g_bank[7].u_bank.u_macro`, `u_chest.u_estimate0.u_macro` and
  `u_chest.u_estimate1.u_macro`. Hold buffers fell from 2,622 to 2,405 and
  logic cells from 62,460 to 62,252, ten drivers included.
- Timing views: the tree, the repairs after it and the routing are new, so
  take every view again from this release (`make views`): GDS, netlists,
  SPEF, Liberty and the mode SDCs. The LEF abstract is unchanged
  (views/cmsrx.lef, held equal to the built one by the sign-off). core_clk's
  mean insertion is 282.6 ps at SS and 199.6 ps at FF
  ([doc/integration.rst](doc/integration.rst), Clocks).
- Unchanged: function and RTL, registers, ports, pins, pin order, outline,
  macro places, constraints (constraints/func.sdc, constraints/shift.sdc),
  port budgets, the scan chains stage for stage (scan patterns of release 1.2
  apply) and the 620 spare cells.

## Release 1.2

Release 1.2 is commit 2d6268c, whose design, bench, constraints, flow and
sign-off configuration equal those of commit 6e09180. It was built from a
clean checkout and signed off in run 14 (SIGNOFF PASS, 29 passed; release
bars SIGNOFF PASS, 31 passed;
[runs/r14_release.rst](runs/r14_release.rst), run 13's figures in
[runs/r13_release.rst](runs/r13_release.rst)). It missed one bar of its own
job, which stood in signoff/pending: 2,622 hold buffers against release
1.1's 2,506. Release 1.2.1 mends it.

What changed from release 1.1 (commit 097b9fb, run 10) for the chip team:

- Function. The frequency loop takes its angle from the first half of each
  SYNC correlation window and applies a quarter of the measured offset per
  repetition (LOOP_SHIFT = 1 now means a gain of 1/4). Release 1.1 lost the
  frequency when a reflection arrived before the strongest path on an odd tap
  (FREQ_WORD up to 102 LSB off in the model, 96 LSB and a lost header in the
  bench); with release 1.2 the model keeps FREQ_WORD within 14 LSB of the
  offset over the specified channel set without noise and 21 LSB with noise
  of rms 1.5
  (*Nidd-CMSRX specification*, Angle from the first half and Frequency
  accuracy; runs/frequency_sweep.rst). Registers, ports, port timing, the loop
  latency (16 of 18 cycles) and two chips per cycle are unchanged.
- Outline, pins, pin order and the ten macros' places are release 1.1's. The
  sign-off's frozen check holds the final layout to a start cut from release
  1.1's final database (signoff/release_1_1_start.def, written by
  flow/release_start.tcl); everything else was implemented again.
- Timing views: the block was implemented again, so take every view from
  this release (`make views`); the constraints and port budgets are
  unchanged, and the figures are in the table below.
- Spare cells: 620 cells in 62 clusters of ten (inverters, NAND2, NOR2, AOI21,
  OAI21, an AO22 as mux, a scan flop and a clock gate), inputs tied low,
  named `spare_NN_kind` ([doc/integration.rst](doc/integration.rst), Spare
  cells). A later functional fix can be made in metal alone.
- The three unloaded repeaters on scan inputs of release 1.1 are gone; the
  scan restitch removes such cells.
- Scan: 16 chains with 11,584 stages (101 more). The lane and hclk chains
  sit on other ports than in release 1.1 (lclk_i on chain 0, lclk_q on
  chain 1, hclk on chain 7), so scan patterns of release 1.1 do not apply
  ([doc/integration.rst](doc/integration.rst), Test).

## Release 1.1

Release 1.1 is commit 097b9fb: the RTL of fb87f43 with the constraints, flow,
bench and sign-off configuration of commit 1dfe06d, built from a clean
checkout and signed off in run 10 ([runs/r10_release.rst](runs/r10_release.rst)),
with SIGNOFF PASS in the sign-off (29 passed) and in the release bars (30
passed). It differs from release 1.0 (commit fa85009, run 7) by the ECO stage
on the routed database (flow/eco.tcl, [runs/r09_eco.rst](runs/r09_eco.rst)).

## RTL freeze

The RTL was frozen at commit fb87f43 for releases 1.0 and 1.1. Release 1.2
(and 1.2.1, which leaves the RTL alone) changes it once, in commit 9721ced, for a failing bench run: the spread run's
two-path frames (commit b34ef1f) ended 96 and 40 LSB off on the frozen RTL.
The change touches the correlator (it hands on the first half of its window),
the detector (which feeds that half to the CORDIC) and the loop filter (gain).
Release 1.3 changes it again, in commit f63d8ea, for power: each SRAM
wrapper gains a clock gate on the macro's ce_in, which run 19's breakdown
named as the cause of 28.6 mW. No register, port or function changes.
Release 1.4 changes it for the nine failing cases of rows 23 to 33 of the
review table, in commits 391a1d9 (sync detector, loop and frame control) and
7e3a38e (chip buffer, chip and estimate ports, status and configuration
crossings), at the same registers and ports.
The outline follows from 53% utilization of the netlist of fb87f43 (58,292
cells, run 2) and stays fixed:

| | Width (um) | Height (um) |
|---|---|---|
| Core | 143.046 | 200.340 |
| Die | 147.366 | 204.660 |

The core starts 2.16 um inside the die on every side (flow/outline.mk,
generated by flow/floorplan.py). Later RTL changes need a reason from a
report, a review or a failing test, written in the commit.

## Targets

Figures name their run (runs/) and commit. Figures that rest on the SRAMs'
typical-only timing and power views are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk period at SS (0.63 V, 100 C), func | 941.1 ps | setup +30.2 ps (SS), hold +30.4 / +17.0 / +8.0 ps (SS / TT / FF), extracted (estimate) | run 33, signoff |
| Scan shift mode, 10 ns | setup and hold met | setup +323.3 ps (SS), hold +14.4 / +17.0 / +8.0 ps (SS / TT / FF) | run 33, signoff |
| Throughput | 2 chips per core cycle, sustained | `FIGURE chips_per_cycle 2.0000`, with the lanes at the rated 864 MHz | bench run throughput, run 33 |
| Frequency accuracy | 32 LSB of fw (the RAKE tracker's slew), bench 24 LSB | model over the channel set at Nsync 8 and 12, paths at random phases: 15 LSB without noise, 27 LSB at noise rms 1.5 (Nsync 8; 22 LSB at Nsync 12); RTL over the model's worst channels: 21 LSB, within 2 LSB of the model (600 frames); bench runs within 24 LSB | runs/frequency_sweep.rst (model, window rank; `make loop-rtl`, `make loop-rtl-probe` on the RTL of release 1.5), bench |
| Cells | about 50,000, fingers 4 to 12 | 60,606 synthesized at four fingers; 63,515 logic cells routed, 620 of them spares | run 33 |
| core_clk insertion and skew, SS / FF | 350 ps, 80 ps | latest 321.0 / 235.7 ps, skew 50.4 / 49.9 ps | run 33, checks/clock_tree.tcl |
| Clock slew at TT | 60 ps | 53.4 ps | run 33, signoff clocks |
| Lane clock insertion, spread, per-bit mismatch, SS | 120, 20, 40 ps | 83.8, 0.8, 18.1 ps | run 33, [runs/lane_clocks.rst](runs/lane_clocks.rst) |
| Same at FF | 120, 20, 40 ps | 51.0, 0.9, 17.5 ps | run 33, [runs/lane_clocks.rst](runs/lane_clocks.rst) |
| Lane registers within 57.9 ps of their clock's mean, SS, TT, FF | 57.9 ps | pass | run 33, signoff clocks |
| SLVT share | at most 35% of instances | 9.6% of 63,515 logic cells | run 33, checks/slvt_share.tcl |
| Hold buffers | about 2,000 (aim); at most 2,506 (release 1.1) | 2,061 (release 1.4: 2,049) | run 33, final netlist |
| Spare cells | about 1% of the cells | 620 cells in 62 clusters | run 33, flow/spare_cells.tcl |
| Outline, pins, pin order, macros | as release 1.1 | 0 changes | run 33, signoff frozen |
| Power, TT, workload | none in the specification (release 1.3 had a bar of 72.1 mW) | 53.2 mW (release 1.4: 52.8 mW); estimate: it rests on the SRAMs' power views and the specification's allowance for them | run 33, signoff |
| Static IR drop per rail | 3% | 1.17% VDD, 1.06% VSS, at TT (estimate) | run 33, signoff |
| Utilization at start | 53% | 54.36% of the core in cells and macros (54.79% with taps) | run 33, checks/utilization.tcl |
| Die area (goal) | at most 30,160 um2 | 30,159.9 um2 | outline, signoff goals |
| Signal layers | M1 to M7 | M2 to M7, clock nets on M4 to M7; supply mesh to M9 | run 33, signoff routing |
| DRC, LVS | clean | pass (LVS traces metal to the cells' pins; the kit has no device deck); DRC on all 315 windows in 28 draws, no marker judged | run 33, signoff; seed draws on run 32's equal GDS ([runs/r33_release.rst](runs/r33_release.rst)) |
| Mutants | 85% of all, 70% of control | 27 of 30, 17 of 20 | run 33, signoff mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed (lock among them), then with `--release` SIGNOFF PASS, 31 passed (record among them) | run 33, signoff |

## What is open

Release 1.5 fails no sign-off check. These items stand:

- The window ranks chips by r, which reads a correlation at 0.970
  to 1.008 times its magnitude. With sidelobes and noise, 3 of the same 2,728
  frames, with the second path 27 to 31 chips away, are still found at that
  path's SFD. The strongest_path run does not probe r's own limit
  (runs/frequency_sweep.rst, Release 1.5 window rank; tb/plan.rst, Known
  weaknesses).
- Functional margins of the loop (tb/plan.rst, Known weaknesses). The model's
  worst noisy error at Nsync 8 is 27 LSB, with a path of 0.9 earlier, beyond
  the bench's 24 LSB though within the required 32. On the RTL the worst error
  over the model's worst channels is 21 LSB, at most 2 LSB from the model,
  from five noise draws on most channels and 50 on the two worst. `make
  loop-rtl` runs in CI and `make loop-rtl-probe` does not; neither is part of
  the sign-off.
- Hold buffers: 2,061 meet release 1.1's 2,506 but sit just above the aim of
  about 2,000. Part of them comes from the balance between core_clk's branch
  to the clock gates and its branch to the free registers, which turns round
  between SS and FF, so hold buffers land on paths that are critical for
  setup (runs/r20_power_fixes.rst, Setup; doc/design_review.rst, row 21).
- Margins: hold at FF is 8.0 ps in both modes, at
  u_rake.u_correlator_q.despread_even[13], the ECO stage's target of 8 ps.
  func setup at SS is 0.2 ps above the ECO stage's target of 30 ps.
  core_clk's latest arrival leaves 29.0 ps of its 350 ps at SS. The worst
  clock slew at TT, 53.4 ps, is on a leaf whose buffer the tree hook moved to
  the centre of its sinks: its reach fell from 48.9 to 34.7 um, yet its slew
  rose from 31.1 ps in run 30, with the net's extracted resistance and
  capacitance within 1% of run 30's. The cause was not traced
  ([runs/r33_release.rst](runs/r33_release.rst)).
- Power beyond release 1.3: 3,268 ungated core_clk flops drew 4.95 mW in run
  19's breakdown, at 1.5 uW each against 0.54 uW behind a gate, and the RAKE's
  gated flops 2.6 mW. Gating the idle groups (the RS decoder's 1.0 mW first)
  was not taken, because it changes the clocking of several units for at most
  about 3 mW. In release 1.5 the class of ungated flops (3,575 cells) draws
  5.23 mW. The figures are estimates ([runs/r19_power.rst](runs/r19_power.rst),
  [runs/r33_power.rst](runs/r33_power.rst); doc/design_review.rst, row 19).
- Limits of the repairs that the interface states: the chip port and the
  estimate port each hold up to 255 owed abort beats, and a frame beyond that
  gives no stream; the crossings' settle waits after a reset assume running
  clocks with hclk at 250 MHz (*Nidd-CMSRX specification*, Clock-domain
  crossings). The status_trace run reads STATUS in bursts, so a wrong state
  shorter than the gap between two reads can pass it unseen.
- The ECO stage only swaps flavours, which need no placement or routing. An
  ECO that adds or resizes cells (hold buffers, larger flops) would need
  incremental routing; one such attempt was dropped when the detailed router
  routed every net again on top of the existing wires
  (runs/r05_closure_structures.rst). The stage guards the mode that is not
  loaded with a table of per-cell slacks less the change in the loaded mode,
  an estimate, and it does not load TT; the sign-off times both modes at
  every corner.
- The shift-mode script of the flow (flow/shift_mode.tcl) sets SE on every
  scan flop, the 62 spare flops among them, whose SE is tied low; STA warns
  (STA-1521) once for each in every shift session. The sign-off's shift
  constraints set scan_en at the port and are not affected.
- The spare grid (8 by 12 points, 62 clusters) was chosen once and judged
  only by the router's zero violations.
- The stage power estimate (scripts/power_estimate.tcl) borrows run 19's
  activity and propagates it through the logic, which reads run 19's routed
  database 9.7 mW above the sign-off, nearly all in combinational logic. It
  served only to compare stages.
- The synthesized count (60,606) is 21% over the planned 50,000 cells even at
  four fingers, the lowest setting.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `cmsrx` |
| tb/ | Self-checking top-level testbench `cmsrx_tb` (twelve runs and the runs beyond them), the unit benches of the status crossing (`regs_status_sync_tb`) and of the CORDIC (`freq_cordic_tb`), the plan with the surviving mutants; behavioural models of the two SRAM macros and of the clock-gate cell |
| model/ | Python reference model; `make_cases.py` writes tests/cases, `frequency_sweep.py` sweeps the frequency loop over two-path channels |
| tests/cases/ | Test inputs of the twelve bench runs, generated by model/make_cases.py |
| constraints/ | func.sdc and shift.sdc (ps, fF), the signed-off constraints of each mode |
| flow/ | OpenROAD-flow-scripts configuration, floorplan, pins (pin_order.txt), power grid, scan, clock trees, shift balance, routing, the ECO stage on the routed database and the hand-off views |
| checks/ | The project's own checks: scan shift, four-state reset, utilization, clocks, SLVT share, and the readback of the views |
| views/ | The block's LEF abstract, generated by flow/views_abstract.tcl and held equal to the built one by the sign-off |
| doc/ | Specification, interface, integration notes and review table (reStructuredText) |
| signoff/ | Sign-off configuration, locked limits, the pending list and the frozen start of release 1.1 (release_1_1_start.def, generated by flow/release_start.tcl) |
| runs/ | Table of runs, a record of each run that decided something, signoff.csv, the per-lane report (lane_clocks.rst) and path excerpts |
| scripts/ | Table generator, path excerpts, the setup what-if on a routed database, the choice of DRC draws and the count of the windows they covered, the frequency loop on the RTL over chosen channels (loop_rtl.py), the power breakdown of a signed-off build and the comparison of two (power_breakdown.py, power_classes.tcl, power_compare.py), the power estimate of a stage database (power_estimate.tcl), the receiver-phase monitor for the bench (phase_monitor.sv), and the CI checks |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in slang
reader), Verilator 5, Icarus Verilog, KLayout with its Python module, and
Python 3 with NumPy. The SRAMs are the ASAP7 platform's fakeram_256x64 and
fakeram7_128x64.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command, which CI runs: the model self-test, the cases against their generator, the bench runs beyond the sign-off, `make loop-rtl`, the status crossing's and the CORDIC's unit benches, the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan targets, and signoff's lock, design, bench, coverage and mutant checks. It ends with a line `N passed, M failed`. |
| `make signoff THREADS=8` | Rebuilds from the committed files to GDS, runs the own checks on the final database, writes and reads back the views, and runs the whole sign-off with `--record` (1 h 38 min in run 33, beside other runs; 1 h 17 min in run 26) |
| `make views`, `make check-views`, `make check-views-self-test` | The hand-off views from the final database into build/views, their readback against the flat netlist, and the readback shown failing on damaged views |
| `make bench` | The twelve bench runs in Verilator, locally |
| `make bench-repairs`, `make check-status-sync` | The bench runs of the repairs of release 1.4 that are not among the twelve, and the status crossing's unit bench under Icarus Verilog (both also in `make ci`) |
| `make check-cordic`, `make check-cordic-self-test` | The CORDIC's unit bench under Verilator: every first half of 256 or more against an exact arctangent, within the specification's bound for its size (about 3 minutes, also in `make ci`; tb/plan.rst); and both CORDIC checks, this bench and `make loop-rtl`, shown failing on a damaged copy of the CORDIC in the build folder |
| `make check-model`, `make check-cases` | Model self-test; regenerate the cases and compare |
| `make loop-rtl`, `make loop-rtl-probe` | The frequency loop on the RTL: frames for chosen two-path channels made by the cases' generator, run through the model and the Verilator bench, FREQ_WORD of each tabulated beside the model's, each frame held within 24 LSB of its offset and 8 LSB of the model's (runs/frequency_sweep.rst, runs/loop_rtl.csv); both pass on the RTL of release 1.5, and `make loop-rtl` also runs in `make ci` |
| `python3 scripts/power_breakdown.py --odb ... --instances ... --json ... --out ...` | The power of a signed-off build by group, unit, cell class, Vt flavour and clock gate, from the sign-off's outputs (runs/r22_power.rst gives the full command); `scripts/power_compare.py --before A.json --after B.json --out F.md` sets two side by side |
| `openroad -exit scripts/power_estimate.tcl` with ESTIMATE_ODB, ESTIMATE_SDC, ESTIMATE_ACTIVITY, ESTIMATE_PARASITICS, ESTIMATE_LIMITS and PLATFORM_DIR set | An activity-based power estimate of a stage database from a sign-off run's activity (runs/r20_power_fixes.rst) |
| `python3 model/frequency_sweep.py` | The frequency loop's worst error over the two-path channel set (runs/frequency_sweep.rst), under a minute on 8 processes |
| `make flow-place`, `flow-dp`, `flow-cts`, `flow-grt`, `flow-route`, `flow-final` | The flow stage by stage, each from the previous saved database, in build/flow; `flow-final` includes the ECO stage |
| `make flow-eco` | The ECO stage alone (flavour swaps against extracted parasitics, flow/eco.tcl), on 5_route.odb as it stands; `flow-final` runs it on the routed and named database |
| `make flow-release-start RELEASE_ODB=...` | Cuts a released final database down to its outline, rows, pins and macros, the sign-off's frozen start (signoff/release_1_1_start.def) |
| `make flow-report FLOW_STAGE=cts\|grt\|final` | Slack in func and shift, clock and lane figures and cell counts of a stage at SS and FF |
| `make checks`, `make checks-self-test` | The own checks, and each one shown failing on a bad input |

build/ should be a link to a folder outside the checkout, for example under
/var/cache.
