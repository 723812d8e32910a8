========================
Nidd-CMSRX design review
========================

The plan of the block was reviewed before design work by reviewers who had no
part in it and who were given only the requirements and the plan. They worked
concrete cases through it and reported only faults that they could show. Rows 1
to 9 come from that review and rows 10 to 14 from a second review of the
revised plan. Row 15 was found after release 1.1, when the reference model was
swept over two-path channels. Its fix was worked through the model before the
RTL changed and has had no independent review. Rows 1 to 15 were fixed in the plan, and no fix relaxes a
target. Row 16 was found after release 1.2, when the frequency loop ran on the RTL over the worst channels of
the model's sweep, and is fixed in release 1.5. Rows 17 to 22 come from the power breakdown of release 1.2.1 (run 19) and
the work on release 1.3. Their power figures are estimates. Rows 23 to 33 are
faults found at the ports of release 1.3, each with a case that fails, and
were fixed in release 1.4.
The last column names the testbench run or flow check that covers the fix. The
results are kept with the runs.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The demodulator holds dm_chip_ready low until it has the header. It then
       needs about 19,000 chips in the buffer, which holds 8,192, so the
       buffer laps 3.4 us into the 9.8 us header and every frame is lost.
     - High
     - The chip port itself holds the stream before the payload until the
       header is decoded. The demodulator takes CES and header beats as they
       come and may fall about 5,900 chips behind. Beyond that the stream is
       aborted and counted.
     - ``backpressure``, ``overflow``
   * - 2
     - Fingers on taps 0 and 70. The first latches symbol 1 at chip 127 before
       the second latches symbol 0 at chip 133, so two symbols are combined.
       With one path and F = 4, 88% of frames fail.
     - High
     - Three symbol sums, chosen by symbol number mod 3. A sum is decided once
       its latest finger has added.
     - ``spread``
   * - 3
     - The correlator was clock-gated at the SFD, but the estimator takes its
       correlations during the CES. The estimate was therefore zero.
     - High
     - The correlator runs until est_done. Only the frequency loop stops at the
       SFD.
     - ``workload``
   * - 4
     - lclk_q 600 ps behind lclk_i and rst_n released 300 ps after an lclk_i
       edge. Lane Q starts a word early and sees valid rise, lane I finds valid
       already high and never starts. With valid high through reset neither
       lane starts.
     - High
     - Each lane writes every word with its valid bit from reset. The core
       drops each lane's words until valid rises, then pairs them. The ADC
       holds valid low for 16 lane cycles after rst_n and after a lane error.
     - ``lanes``, ``core_reset``, ``throughput``
   * - 5
     - The SFD is declared about 5 cycles after its last chip, by when about 10
       CES chips have passed the buffer unrecorded, so the chip stream starts
       late.
     - Medium
     - The buffer is written continuously, and the stream origin is set back
       from the SFD by a fixed count.
     - ``workload``
   * - 6
     - 8-bit chips, a 128-chip correlation and eight windows need 18 bits. One
       path at amplitude 32 sums to 32,768 and wraps negative.
     - Medium
     - Each window is shifted right by two bits before it is added. Full scale
       is 32,512.
     - ``full_scale``
   * - 7
     - hresetn alone after an odd number of writes flips the toggle and loads
       reset values into the core. rst_n alone leaves the core on reset values
       while AHB reads back programmed ones. A transfer in the first hclk cycle
       after hresetn is lost behind a synchronizer.
     - Medium
     - hresetn is used directly as the synchronous reset of the hclk domain.
       The bundle has a valid bit that hresetn clears. After rst_n the core
       asks for the bundle.
     - ``core_reset``, ``bus_reset``
   * - 8
     - The estimate macros turned 90 degrees. Their horizontal M4 supply
       stripes then run parallel to the vertical M5 straps and are never
       connected.
     - Medium
     - E0 (MY) and E1 (R0) side by side on the south edge, pins facing a shared
       channel. No macro is turned by 90 degrees.
     - Floorplan checker, signoff grid check
   * - 9
     - The loop count of 16 cycles left out the phase accumulator register.
       Three CORDIC iterations a cycle do not fit 941 ps at SS without SLVT.
     - Medium
     - The count includes the accumulator, the arctangent does two iterations
       a cycle and the peak decision runs beside it. The loop takes 16 of 18
       cycles.
     - Latency assertion in every run, signoff timing at SS
   * - 10
     - The final header beat (stream chips 18,942 and 18,943) leaves as soon as
       it is written. The decoder knows up to 400 cycles later that the header
       is uncorrectable or L = 0, and the stream then has no end.
     - Medium
     - The port holds beat 9,471 until the header is decoded and then sends it
       with or without dm_chip_last.
     - ``bad_header``
   * - 11
     - A chip stream aborted by an overflow, or an estimate dropped at the next
       CES, just stops, so the next frame's beats join it. The abort also
       clears the skid buffer and withdraws a beat on offer.
     - High
     - The offered beat stays until it is taken, and an abort beat with
       dm_chip_abort or dm_est_abort follows.
     - ``overflow``, ``slow_estimate``, ``backpressure``
   * - 12
     - reset_sync clears its flops asynchronously, so the reset reaches
       synchronous-reset flops at any point of the cycle on an untimed path.
       Its flops need an asynchronous reset, which no ASAP7 scan flop has, so
       it cannot be scanned.
     - Medium
     - reset_sync is two plain scan flops that assert and release on the
       domain clock. rst_n must stay low for 4 cycles of each clock.
     - ``core_reset``, ``lanes``
   * - 13
     - The estimate starts at the strongest path. A path 10 chips earlier
       falls outside the taps and wraps round to tap 118 as a false late path.
     - Medium
     - The window starts 32 chips before the strongest path. The chip stream,
       the RAKE and the fingers use the same origin.
     - ``spread``
   * - 14
     - The loop freezes at the SFD and nothing follows the carrier phase. A
       residual offset of 25 kHz turns the phase by about 0.24 turn over the
       header, and the late symbols fail.
     - Medium
     - A decision-directed phase tracker in the RAKE, which follows up to
       52.7 kHz.
     - ``phase_drift``
   * - 15
     - A path 27 chips before the strongest, at 0.9 of its amplitude, puts its
       SFD into the window of the last SYNC repetition. The last loop update
       is then wrong and nothing follows it, so FREQ_WORD ends 96 LSB off at
       1.5 MHz and the header fails. Earlier paths on odd taps give up to
       102 LSB in the model.
     - High
     - The loop takes its angle from the first half of each window, which no
       earlier path's SFD reaches, at a gain of 1/4. The model's worst error
       over the channel set falls to 14 LSB without noise.
     - ``spread``
   * - 16
     - The search ranks peaks by \|I\| + \|Q\|, which reads a correlation at
       1 to 1.41 times its magnitude by its phase. With a path of 0.9 at 28
       chips after the strongest, at 2 MHz with noise of rms 1.5, 7 of 55
       frames lock on the later path, so T0, the stream and the estimate are
       28 chips later than for the strongest path. FREQ_WORD stays within
       14 LSB and the model decodes the header.
     - Low
     - Fixed in release 1.5 (RTL). The search window ranks its chips by a magnitude
       that reads a correlation at 0.970 to 1.008 times its size, and the
       threshold still reads \|I\| + \|Q\|. In the model's sweep, 3 of
       2,728 frames with a path of 0.9 lock on it (release 1.4: 608).
     - bench run strongest_path, ``make loop-rtl``, ``make loop-rtl-probe``
   * - 17
     - The SRAM macros' clock pins draw 1.345 pJ an edge whatever ce_in does,
       and every macro was clocked in every cycle: 28.58 mW of the 52.11 mW
       beside the SRAM allowance in run 19, while ce_in is high in 11.5% of a
       chip buffer bank's cycles and 3.3% of an estimate memory's.
     - Medium
     - Fixed in release 1.3. Each SRAM wrapper has a clock gate on the
       macro's ce_in, placed at the macro's pin in place of its leaf buffer.
       The clock pins draw 2.82 mW in run 22.
     - signoff power, bench and gatesim (run 22); ``make loop-rtl``
   * - 18
     - core_clk's 466 leaf buffers were all BUFx24 for clusters of up to 30
       sinks and about 30 fF, and drew 5.46 mW in run 19.
     - Low
     - Fixed in release 1.3. The leaves are BUFx12f (the tree builder's sink
       clustering buffer), which also shortened the latest arrival by 24 ps
       after the tree. They draw 3.78 mW in run 22.
     - signoff power (run 22), checks/clock_tree.tcl
   * - 19
     - 3,268 core_clk flops on no gated branch draw 4.95 mW, 1.5 uW each
       against 0.54 uW behind a gate. The RS decoder's 1.0 mW is the largest
       group.
     - Low
     - Open. Gates on the idle groups would change the clocking of several
       units for at most about 3 mW, and release 1.3 met its target without
       them.
     - runs/r19_power.rst
   * - 20
     - The RAKE's finger and correlator gates pass the clock in 54% to 67% of
       the workload's cycles, so its gated flops draw 2.6 mW.
     - Low
     - No change. The gates follow the despreading, which runs through the
       header, two thirds of the workload.
     - runs/r19_power.rst
   * - 21
     - The branch of core_clk that feeds the clock gates and the branch that
       feeds the free registers are balanced differently at SS and FF. A
       delay-line flop behind the correlator's middle_clk gate is clocked
       54 ps before the despread register that it feeds at FF and 25 ps after
       it at SS, so hold repair puts a buffer at the register's input that
       also delays its setup-critical path (hold6366 and hold6367 in run 19,
       hold4657 after the tree in run 21).
     - Low
     - Open. The ECO stage restores setup by faster flavours on the routed
       database (+31.8 ps at SS in run 22). Balancing the two branches at both
       corners would change the tree's structure.
     - runs/r20_power_fixes.rst; signoff slack
   * - 22
     - The stage power estimate propagates run 19's register activity through
       the logic without correlation, and reads run 19's routed database
       9.7 mW above the sign-off, nearly all in combinational logic.
     - Low
     - Open. The estimate served only to compare stages, where the clock and
       macro groups that the fixes change agree with the sign-off to 0.03 mW.
       Run 22's sign-off confirmed the predicted saving (27.8 against 27.9 mW).
     - runs/r20_power_fixes.rst
   * - 23
     - The chip port drains a backlog at the lane rate while the RAKE reads at
       the write front: it is refused each bank that the writer or the RAKE
       reader holds and stays pinned to their rotation, 1.63 to 1.66 chips a
       cycle at the rated lane clock.
     - High
     - The chip-port reader ranks above the RAKE reader, except when both want
       the same word. 2.000 chips a cycle.
     - bench run throughput (lanes at the rated clock)
   * - 24
     - The first pair of a four-chip buffer word waits for the next valid pair,
       so a pause of the valids holds the header and the stream's end without
       bound (2,626 cycles in a 2,000-word pause).
     - High
     - Both readers take the first pair of the word being written from the
       holding register.
     - bench run adc_pause
   * - 25
     - With an odd stream origin and an odd latest tap, the RAKE's final pair
       also waits for the chip after the last despread chip.
     - Medium
     - The RAKE marks its final pair as needing its first chip alone, and the
       reader hands it out then.
     - bench run adc_pause
   * - 26
     - At Nsync 8 the loop at gain 1/4, which measures each step before the last
       update has landed, leaves about 4% of the offset: FREQ_WORD 50 LSB short
       at 2 MHz and the header lost.
     - High
     - The step is measured against the angle that the loop predicted from its
       own updates; the first update takes the whole offset, the second half,
       later ones 2^-(LOOP_SHIFT+1).
     - bench run short_sync; model/frequency_sweep.py at Nsync 8 and 12
   * - 27
     - Two paths 1 to 4 chips apart both fall in the 9-chip repetition window,
       whose maximum moves between them as the loop turns their phases; the
       angle jumps and frames are found away from their SFD.
     - High
     - Each repetition's peak is the single chip 128 chips after the last.
     - bench run close_paths; the sweep at random phases
   * - 28
     - STATUS reads LOCKED between a frame state and SEARCH, from the detector's
       stale lock in the first SEARCH cycle, and a second search start follows.
     - Low
     - The first SEARCH cycle after a search start ignores the lock.
     - bench run status_trace
   * - 29
     - The loop-latency assertion counts cycles without a pair, so a pause of
       the lanes after a peak fires it on legal input.
     - Medium
     - The latency stamps count pairs.
     - bench run loop_pause
   * - 30
     - The status bundle's send toggle copies the acknowledge in reset, a
       transition without a snapshot write, and neither toggle has a defined
       start; a load can meet a write.
     - Medium
     - The toggle is held in reset and the first snapshot after a wait sets it
       to 0. The configuration crossing is mended the same way.
     - make check-status-sync
   * - 31
     - An unlock before repetition 2 only returns the detector to search, so fw
       and acc are kept and the next acquisition starts from the stale word.
     - Medium
     - Every unlock starts a search, which clears acc and fw and ignores its
       first 128 chips.
     - bench run early_unlock
   * - 32
     - A queued estimate that is dropped loses its abort beat when the next
       estimate overwrites its entry.
     - Medium
     - The estimate port keeps a count of owed abort beats.
     - bench run queued_estimates
   * - 33
     - The chip port keeps one queued stream, which the next start overwrites,
       and misses a queued stream 8,192 or more words behind the writes.
     - Medium
     - The chip port keeps a count of owed abort beats and measures a waiting
       stream from its chip 0.
     - a unit bench of the chip buffer and port (not committed); see the README
