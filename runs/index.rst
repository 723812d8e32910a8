Runs
====

Each row is one run of the flow. Slack is setup at the SS corner, with
placement parasitics and ideal clocks up to detailed placement, and with
extracted parasitics and the built trees for a routed run. Area is the
design area (cells and macros) that detailed placement reports. The records
beside this file give the cause and the fix of each run that decided
something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 0
     - working tree before the RTL commit, F = 8
     - detailed placement
     - -101.2
     - -19,460
     - not timed
     - not routed
     - not routed
     - about 16,350 (cells 10,011 with scan flops, macros 6,340)
     - r00_trial_placement.rst
   * - 1
     - 00b43f5, F = 4
     - detailed placement
     - -18.9
     - -35.1
     - not timed
     - not routed
     - not routed
     - 15,257
     - r01_four_fingers.rst
   * - 2
     - f383ec3, F = 4
     - detailed placement
     - +22.9 (met)
     - 0
     - not timed
     - not routed
     - not routed
     - 15,200
     - r02_selection_pipelined.rst
   * - 3
     - placement of run 2 (f383ec3); tree, routing and GDS with the scripts of d5da9a3
     - GDS and the whole sign-off
     - +26.8 (func, SS)
     - 0
     - func +4.9 (FF); shift -123
     - 0
     - 0
     - cells 9,905 (signoff), die 30,160
     - r03_first_signoff.rst
   * - 4
     - 941c7b3, from a clean checkout (make signoff)
     - GDS, own checks and the whole sign-off
     - +23.4 (func, SS)
     - 0
     - func met; shift -122
     - 0
     - 0
     - cells 9,908 (signoff), die 30,160
     - r04_make_signoff.rst
   * - 5
     - flow of 4dc2b76 from global placement (RTL fb87f43)
     - GDS; sign-off's slack, clocks and electrical only
     - +14.3 (func, SS)
     - 0
     - func -1.3 (FF); shift -33.3 (SS)
     - 0
     - 0
     - not measured (60,419 logic cells), die 30,160
     - r05_closure_structures.rst
   * - 6
     - flow of 8822b92 to the tree, 4b4f25e after it (RTL fb87f43)
     - GDS, own checks, views and the whole sign-off (SIGNOFF PASS)
     - +16.9 (func, SS)
     - 0
     - func +4.1 (FF); shift +4.1 (FF)
     - 0
     - 0
     - cells 9,380 (signoff), die 30,160
     - r06_closure.rst
   * - 7
     - 281a3df, from a clean checkout (make signoff THREADS=8)
     - GDS, own checks, views, the whole sign-off (SIGNOFF PASS) and the release bars (SIGNOFF PASS)
     - +13.5 (func, SS)
     - 0
     - func +4.1 (FF); shift +4.1 (FF)
     - 0
     - 0
     - cells 9,380 (signoff), die 30,160
     - r07_release.rst
   * - 8
     - placement of run 7; tree onward with 281a3df and flow/size_scan_starts.tcl on (CMSRX_SIZE_SCAN_STARTS=20)
     - GDS; sign-off's slack, clocks and electrical only
     - +19.3 (func, SS)
     - 0
     - func +3.8 (FF); shift +3.8 (FF)
     - 0
     - 0
     - not measured
     - r08_scan_flop_sizing.rst
   * - 9
     - routed database of run 7; flow-final onward with 1dfe06d (ECO stage)
     - GDS, own checks, views and the whole sign-off (SIGNOFF PASS)
     - +33.6 (func, SS)
     - 0
     - func +8.1 (FF); shift +8.1 (FF)
     - 0
     - 0
     - cells 9,380 (signoff), die 30,160
     - r09_eco.rst
   * - 10
     - 1dfe06d, from a clean checkout (make signoff THREADS=8)
     - GDS, own checks, views, the whole sign-off (SIGNOFF PASS) and the release bars (SIGNOFF PASS)
     - +33.6 (func, SS)
     - 0
     - func +8.1 (FF); shift +8.1 (FF)
     - 0
     - 0
     - cells 9,380 (signoff), die 30,160
     - r10_release.rst
   * - 11
     - 2397ff4 (release 1.1 RTL, spare cells, frozen start), from an empty build folder (flow targets one by one, FLOW_CORES=8)
     - GDS and 25 sign-off checks, SIGNOFF FAIL on goals (bench not run) and record (excepted_endpoints)
     - +33.8 (func, SS)
     - 0
     - func +8.0 (FF); shift +8.0 (FF)
     - 0
     - 0
     - design area 15,281 after detailed placement, die 30,160
     - r11_spares.rst
   * - 12
     - 9721ced (release 1.2 loop) with the flow of release 1.1, from an empty build folder (FLOW_CORES=6)
     - global routing
     - +7.0 (func, SS, global-route parasitics)
     - 0
     - func +10.1 (FF); shift +10.1 (FF)
     - 0
     - not routed
     - cells 65,816 at global routing
     - r12_loop_preview.rst
   * - 13
     - 6e09180, from a clean checkout (make signoff THREADS=8)
     - GDS, own checks, views, the whole sign-off (SIGNOFF PASS, frozen included) and the release bars
     - +32.0 (func, SS)
     - 0
     - func +8.0 (FF); shift +8.0 (FF)
     - 0
     - 0
     - cells 9,581 (signoff), die 30,160
     - r13_release.rst
   * - 14
     - 2d6268c (the design of 6e09180), from a clean checkout on a new machine (make signoff THREADS=8)
     - GDS, own checks, views, the whole sign-off (SIGNOFF PASS), the release bars and 12 more DRC draws
     - +32.0 (func, SS)
     - 0
     - func +8.0 (FF); shift +8.0 (FF)
     - 0
     - 0
     - cells 9,581 (signoff), die 30,160
     - r14_release.rst
   * - 15
     - placement of run 14; SRAM clocks one buffer earlier (flow/post_cts.tcl changed, not committed), FLOW_CORES=4
     - global routing
     - +6.3 (func, SS, global-route parasitics)
     - 0
     - func +10.0 (FF); shift +10.0 (FF)
     - 0
     - not routed
     - cells 66,382 at global routing
     - r15_sram_clock.rst
   * - 16
     - placement of run 14; as run 15 with the SRAM clock buffer beside its driver, FLOW_CORES=4
     - clock tree and shift hold; stopped in global routing
     - +24.0 (func, SS, after the tree)
     - 0
     - not timed after global routing
     - not routed
     - not routed
     - not measured
     - r15_sram_clock.rst
   * - 17
     - placement of run 14; SRAM clocks fed from the branch above through a BUFx24 beside its driver (the change of 6f2faa4), FLOW_CORES=4
     - global routing
     - +3.3 (func, SS, global-route parasitics)
     - 0
     - func +10.0 (FF); shift +10.0 (FF)
     - 0
     - not routed
     - cells 66,465 at global routing
     - r15_sram_clock.rst
   * - 18
     - 6f2faa4 (release 1.2 with the SRAM clock feed of run 17), from a clean checkout (make signoff THREADS=8)
     - GDS, own checks, views, the whole sign-off (SIGNOFF PASS); no release bars or extra DRC draws
     - +31.6 (func, SS)
     - 0
     - func +8.0 (FF); shift +8.0 (FF)
     - 0
     - 0
     - cells 9,569 (signoff), die 30,160
     - r18_sram_clock.rst
   * - 19
     - 7f0f7f2 (release 1.2.1: release 1.2 with the SRAM clock feed), from a clean checkout (make signoff THREADS=8)
     - GDS, own checks, views, the whole sign-off (SIGNOFF PASS), the release bars and 14 more DRC draws (270 of 315 windows)
     - +31.6 (func, SS)
     - 0
     - func +8.0 (FF); shift +8.0 (FF)
     - 0
     - 0
     - cells 9,569 (signoff), die 30,160
     - r19_release.rst
   * - 20
     - f63d8ea (release 1.2.1 with a clock gate on each SRAM), from a clean checkout (make signoff THREADS=8)
     - clock tree and shift hold; stopped in detailed routing
     - +15.7 (func, SS, after the tree)
     - 0
     - func +10.0 (FF, after the tree)
     - not measured
     - not routed
     - not measured
     - r20_power_fixes.rst
   * - 21
     - placement of run 20; BUFx12f leaves in core_clk's tree (the change of 67751c8), FLOW_CORES=4
     - global routing
     - +0.7 (func, SS, global-route parasitics)
     - 0
     - func +10.0 (FF)
     - 0
     - not routed
     - cells 65,717 at global routing
     - r20_power_fixes.rst
   * - 22
     - 71fd3fc (release 1.3: SRAM clock gates and BUFx12f leaves), from a clean checkout (make signoff THREADS=8)
     - GDS, own checks, views, the whole sign-off (SIGNOFF PASS), the release bars and 14 more DRC draws (269 of 315 windows)
     - +31.8 (func, SS)
     - 0
     - func +8.1 (FF); shift +8.1 (FF)
     - 0
     - 0
     - cells 9,438 (signoff), die 30,160
     - r22_release.rst
   * - 23
     - 391a1d9 (sync detector and loop of release 1.4), clean clone, FLOW_CORES=6
     - global routing (trial)
     - +1.2 (func, SS, global-route parasitics)
     - 0
     - func +10.0 (FF)
     - 0
     - not routed
     - cells 66,050 at global routing
     - r23_trial.rst
   * - 24
     - 7e3a38e (release 1.4 candidate: all functional repairs), from a clean checkout (make signoff THREADS=8)
     - GDS, own checks (clock insertion missed), views, the whole sign-off (SIGNOFF PASS) and the release bars (SIGNOFF PASS)
     - +30.1 (func, SS)
     - 0
     - func +8.1 (FF); shift +8.1 (FF)
     - 0
     - 0
     - cells 9,548 (signoff), die 30,160
     - r24_release.rst
   * - 25
     - 2a34a7b (run 24's design), clean clone, THREADS=8, stopped in detailed routing; a trial of 686e60a's clock gate clones from its placement through the tree
     - clock tree (trial); detailed routing (stopped)
     - +6.9 (func, SS, after the tree, both)
     - 0
     - func +22.9 (SS), clones +33.3 (SS)
     - not judged
     - not routed
     - cells 66,318, clones 66,209 at the tree
     - r26_release.rst
   * - 26
     - ee0fea1 (release 1.4: clock gate clones and the repairs of release 1.4), from a clean checkout (make signoff THREADS=8)
     - GDS, own checks, views, the whole sign-off (SIGNOFF PASS), the release bars (SIGNOFF PASS) and 14 more DRC draws
     - +31.2 (func, SS)
     - 0
     - func +6.5 (FF); shift +8.0 (FF)
     - 0
     - 0
     - cells 9,537 (signoff), die 30,160
     - r26_release.rst
   * - 27
     - 990e668 (window rank, first form), clean clone, THREADS=8, stopped after the tree
     - clock tree
     - -85.7 before repair, -0.001 after (a_rank)
     - -6,600.5 before repair
     - not judged
     - not routed
     - not routed
     - not judged
     - r30_release.rst
   * - 28
     - 8867140 (window rank, both blends), make signoff THREADS=8
     - GDS, own checks, sign-off (SIGNOFF FAIL: rtl, clocks)
     - +30.7 (func, SS)
     - 0
     - +8.0
     - 0
     - 0
     - cells 9,721 (signoff), die 30,160
     - r30_release.rst
   * - 29
     - dadbb8f (complemented rank, clock nets on M4 to M7), make signoff THREADS=8
     - GDS, own checks, sign-off (SIGNOFF FAIL: rtl)
     - +30.4 (func, SS)
     - 0
     - +8.1
     - 0
     - 0
     - cells 9,645 (signoff), die 30,160
     - r30_release.rst
   * - 30
     - fde7a23 (rank in 15 bits), make signoff THREADS=8
     - GDS, own checks, views, sign-off (SIGNOFF FAIL: clocks, slew at TT on one leaf, listed in signoff/pending)
     - +30.9 (func, SS)
     - 0
     - +8.2
     - 0
     - 0
     - cells 9,688 (signoff), die 30,160
     - r30_release.rst
   * - 31
     - f01a3f5 (clock leaves cut to 40 um), make signoff THREADS=8; then the tree stage again from its placement with the hook of 7ff6822 (six threads), routed, and the clocks check alone
     - clock tree, stopped by the leaf check (49.4 um against 45); the rebuilt tree routed to GDS, clocks passing but for run 30's pending rows
     - +3.1 after the tree's repair; +3.9 with the rebuilt tree
     - 0
     - +10.1 (flow estimate)
     - 0 (rebuilt tree)
     - 0 router violations (rebuilt tree)
     - not judged
     - r33_release.rst
   * - 32
     - 7ff6822 (clock leaves cut to 30 um), make signoff THREADS=8
     - GDS, own checks, views, sign-off (SIGNOFF FAIL: clocks, on run 30's two pending rows alone)
     - +30.2 (func, SS)
     - 0
     - +8.0
     - 0
     - 0
     - cells 9,696 (signoff), die 30,160
     - r33_release.rst
   * - 33
     - 7f7f135 (release 1.5: signoff/pending emptied), make signoff THREADS=8
     - GDS, own checks, views, sign-off (SIGNOFF PASS, 30 passed), release bars, DRC draws, power breakdown
     - +30.2 (func, SS)
     - 0
     - +8.0
     - 0
     - 0
     - cells 9,696 (signoff), die 30,160
     - r33_release.rst, r33_power.rst
