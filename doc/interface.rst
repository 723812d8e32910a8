====================
Nidd-CMSRX interface
====================

The ADC lanes enter ``cmsrx`` each on its forwarded clock, and the three
demodulator streams leave it on core_clk, each with valid and ready. The
registers are reached through an AHB-Lite slave on hclk. The frame format, the
chip index and the stream origin are defined in *Nidd-CMSRX specification*.


Ports
=====

Input delays are given from the clock edge at its pin to the data at the input
pin. Output delays are the time that the receiver outside needs before the next
edge. The minimum delays are 0 ps unless the table says otherwise.

.. list-table:: Ports of cmsrx
   :header-rows: 1
   :widths: 22 6 7 10 22 33

   * - Port
     - Dir
     - Width
     - Clock
     - Timing
     - Function
   * - lclk_i
     - in
     - 1
     -
     - 864 MHz
     - Clock forwarded with lane I
   * - lane_i_data
     - in
     - 12
     - lclk_i
     - Valid from 250 ps before to 250 ps after each rising edge, at the
       pins (input delay 250 ps minimum, 907.4 ps maximum)
     - I samples, [5:0] the earlier chip, [11:6] the later chip, 6-bit
       two's complement
   * - lane_i_valid
     - in
     - 1
     - lclk_i
     - As lane_i_data
     - Both samples of the word are valid
   * - lclk_q, lane_q_data, lane_q_valid
     - in
     - 1, 12, 1
     - lclk_q
     - As lane I
     - Q samples, as lane I
   * - core_clk
     - in
     - 1
     -
     - 1.0625 GHz
     - Core clock
   * - rst_n
     - in
     - 1
     - none
     - Asynchronous
     - Reset of the core and both lanes, active low
   * - dm_chip_data
     - out
     - 32
     - core_clk
     - Output delay 380 ps
     - Two chips of the chip stream
   * - dm_chip_valid, dm_chip_last, dm_chip_abort
     - out
     - 1 each
     - core_clk
     - Output delay 380 ps
     - Handshake and end markers of the chip stream
   * - dm_chip_ready
     - in
     - 1
     - core_clk
     - Input delay 420 ps
     - The demodulator takes the chip beat
   * - dm_est_data
     - out
     - 48
     - core_clk
     - Output delay 380 ps
     - Two taps of the channel estimate
   * - dm_est_valid, dm_est_last, dm_est_abort
     - out
     - 1 each
     - core_clk
     - Output delay 380 ps
     - Handshake and end markers of the estimate stream
   * - dm_est_ready
     - in
     - 1
     - core_clk
     - Input delay 420 ps
     - The demodulator takes the estimate beat
   * - dm_hdr_data
     - out
     - 32
     - core_clk
     - Output delay 380 ps
     - Header bytes and decoder result
   * - dm_hdr_valid, dm_hdr_last
     - out
     - 1 each
     - core_clk
     - Output delay 380 ps
     - Handshake and end marker of the header stream
   * - dm_hdr_ready
     - in
     - 1
     - core_clk
     - Input delay 420 ps
     - The demodulator takes the header beat
   * - hclk
     - in
     - 1
     -
     - 250 MHz
     - AHB-Lite clock
   * - hresetn
     - in
     - 1
     - hclk
     - Input delay 1.8 ns
     - Synchronous reset of the hclk domain, active low
   * - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite,
       ahb_hsize[2:0], ahb_hready, ahb_hwdata[31:0]
     - in
     -
     - hclk
     - Input delay 1.8 ns
     - AHB-Lite slave inputs
   * - ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp
     - out
     -
     - hclk
     - Output delay 1.8 ns
     - AHB-Lite slave outputs
   * - scan_clk
     - in
     - 1
     -
     - 100 MHz, ``shift`` only
     - Scan shift clock
   * - test_mode, scan_en
     - in
     - 1 each
     -
     - Constant in each mode
     - Low in ``func``, high in ``shift``
   * - scan_in
     - in
     - 16
     - scan_clk
     - Input delay 3 ns in ``shift``
     - Scan chain inputs
   * - scan_out
     - out
     - 16
     - scan_clk
     - Output delay 3 ns in ``shift``
     - Scan chain outputs

Each demodulator output is driven straight from a register of the port's
two-entry skid buffer, with no logic after it.


ADC lanes
=========

Each lane word carries two consecutive chips of one rail. Bits [5:0] hold the
earlier chip and bits [11:6] the later one. The I word and the Q word of the
same pair of chips must be sent on the same sample of the two lanes, and both
valids must rise and fall on the same sample. Words with valid low are dropped.
The valids may go low at any time, on both lanes together, and the dropped
words are not counted as chips.

Each lane is paired only after it shows valid rising, that is a word with valid
low followed by one with valid high. For this the ADC must do the following:

* Keep both lane clocks running while rst_n is low.
* Hold both valids low for at least 16 lane cycles after rst_n rises.
* Hold both valids low for at least 16 lane cycles after a lane overflow or a
  pairing error. The block reports these only by an increment of EVENTS[7:0].

If valid is high through these times, the lanes are never paired and no chip
reaches the core. Neither event occurs while the lane clocks are within their
limits.


Demodulator streams
===================

Handshake
---------

The three streams follow the same rules.

* A beat transfers on a rising edge of core_clk at which valid and ready are
  both high.
* Once valid is high, valid stays high and data, last and abort stay unchanged
  until the beat transfers. This also holds when a stream is aborted. Only
  rst_n removes an offered beat (see `Resets`_).
* valid does not wait for ready, so you may wait for valid before you raise
  ready. You may change ready in any cycle.
* A stream ends either with a beat that has last high or with an abort beat,
  which has data 0, last high and abort high. abort is low on every other beat.
  The header stream is never aborted and has no abort output.
* The streams are independent. No port waits for a transfer on another port.
* The beats of a stream are not interleaved with those of the next stream on
  the same port.

Chip stream
-----------

Each frame gives one chip stream, which starts at est_done of that frame, or
after the previous chip stream has ended if that is later. Beat b carries
stream chips 2b and 2b + 1.

.. list-table:: Chip beat
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - [7:0]
     - I of stream chip 2b, 8-bit signed
   * - [15:8]
     - Q of stream chip 2b
   * - [23:16]
     - I of stream chip 2b + 1
   * - [31:24]
     - Q of stream chip 2b + 1

Stream chip s is the chip with the index STREAM_ORIGIN + s (mod 2\ :sup:`16`).
The derotator has rotated it by minus the phase
STREAM_PHASE + s (FREQ_WORD + 2\ :sup:`18`) (mod 2\ :sup:`20`), in units of
2\ :sup:`-20` turn. The three registers describe the frame of the last
SFD.

.. list-table:: Beats of a chip stream
   :header-rows: 1
   :widths: 22 26 52

   * - Beats
     - Stream chips
     - Offered
   * - 0 to 1,023
     - 0 to 2,047
     - As soon as written. CES as received through tap 0.
   * - 1,024 to 9,470
     - 2,048 to 18,941
     - As soon as written. Header.
   * - 9,471
     - 18,942 and 18,943
     - Once the header is decoded. last is high if the header is
       uncorrectable or L = 0, and the stream ends.
   * - 9,472 to 9,535 + 32 L
     - 18,944 to 19,071 + 64 L
     - As soon as written. Payload through tap 0 and 128 chips after it,
       with last on the final beat.

If you fall behind so far that the write index runs more than 8,128 chips
ahead of the next chip that the port has not read, the stream is aborted. The
beats already in the port's output stage (the beat on offer and at most two
behind it) are still delivered, each with its correct data, and the abort beat
follows them. Chips that were read from the buffer but had not reached the
output stage are discarded. The overflow is counted in
EVENTS[15:8] and the receiver returns to search.

The chip streams keep the order of the frames, one for each frame that
reaches its header. A stream that cannot be read while it waits behind another
gives an abort beat alone (see `Where requests meet`_). The port holds up to
255 such abort beats. A frame beyond that gives no chip stream, which can
happen only after EVENTS[15:8] has stopped at 255.

Estimate stream
---------------

Each frame gives 64 estimate beats after est_done. Beat k carries taps 2k and
2k + 1, each as E >>> 4 in 12-bit two's complement, where E is the 16-bit
estimate of *Nidd-CMSRX specification*, Channel estimator. last is high on
beat 63.

.. list-table:: Estimate beat
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - [11:0]
     - I of tap 2k
   * - [23:12]
     - Q of tap 2k
   * - [35:24]
     - I of tap 2k + 1
   * - [47:36]
     - Q of tap 2k + 1

The port reads the estimate from a macro that the next frame overwrites from
its second CES window on. If the port has not read the whole estimate from the
macro when that window starts, the stream is aborted as above, and the drop is
counted in EVENTS[23:16]. The streams keep the order of the frames, one for
each frame. The port holds up to 255 abort beats that wait behind other
streams. A drop beyond that is counted but gives no beat, which can happen only
after EVENTS[23:16] has stopped at 255.

Header stream
-------------

Each decoded header, correctable or not, gives five beats, and last is high on
beat 4. B[i] is information byte i as decoded, or as received if the header is
uncorrectable.

.. list-table:: Header beats
   :header-rows: 1
   :widths: 12 88

   * - Beat
     - Content
   * - 0 to 3
     - Beat k carries B[4k] in [7:0], B[4k+1] in [15:8], B[4k+2] in [23:16]
       and B[4k+3] in [31:24]
   * - 4
     - B[16] in [7:0], the number of corrected bytes (0 to 8) in [19:16],
       the uncorrectable flag in [31], other bits 0

The corrected count covers all 33 bytes of the codeword, parity bytes
included, and is 0 for an uncorrectable header.

The payload length is L = B[0] + 256 B[1], in units of 64 chips.

The first beat of a header is offered within a bounded time after the lanes
deliver the last chip that its latest finger despreads. The time is the RAKE's
latency plus the decoder's, which depends on the outcome, so a header flagged
for the degree of its locator comes out before a clean one. Both are given in
*Nidd-CMSRX specification*, RAKE and phase tracker and RS decoder.


Registers
=========

Access
------

A transfer starts in an address phase in which ahb_hsel, ahb_htrans[1] and
ahb_hready are high. The write data is taken in the next cycle, and read data
is driven in the next cycle. ahb_hreadyout is always high and ahb_hresp is
always OKAY, and transfers complete with zero wait states. A write honours
ahb_hsize (byte, halfword or word) and writes only the byte lanes that
ahb_haddr[1:0] selects. Unmapped addresses read 0 and ignore writes. Writes to
read-only registers are ignored, and bits not listed below read 0.

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 17 7 13 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x434D5352
     - [31:0] block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x1
     - [0] receiver enable
   * - 0x008
     - SYNC_THRESH
     - RW
     - 0x1000
     - [15:0] sync threshold for \|Ca_I\| + \|Ca_Q\|
   * - 0x00C
     - LOOP_CFG
     - RW
     - 0x101
     - [3:0] LOOP_SHIFT, the loop gain 2\ :sup:`-(LOOP_SHIFT+1)` of the
       measured offset from the third update on (1/4 after reset; the first
       update takes all of it and the second half), [8] frequency loop
       enable
   * - 0x010
     - STATUS
     - RO
     - 0
     - [2:0] state (0 idle, 1 search, 2 locked, 3 CES, 4 header, 5 payload),
       [8] the core runs on a programmed configuration
   * - 0x014
     - FREQ_WORD
     - RO
     - 0
     - [31:0] fw at the last SFD, sign-extended, in units of
       2\ :sup:`-20` turn per chip
   * - 0x018
     - STREAM_PHASE
     - RO
     - 0
     - [19:0] phase of stream chip 0 of the last frame
   * - 0x01C
     - STREAM_ORIGIN
     - RO
     - 0
     - [15:0] chip index of stream chip 0 of the last frame
   * - 0x020
     - FRAME_COUNT
     - RO
     - 0
     - [15:0] SFDs found
   * - 0x024
     - HDR_STATUS
     - RO
     - 0
     - [3:0] corrected count and [8] uncorrectable flag of the last decoded
       header, as on its beat 4, [31:16] headers decoded
   * - 0x028
     - EVENTS
     - RO
     - 0
     - [7:0] lane overflows and pairing errors, [15:8] chip buffer overflows,
       [23:16] estimate drops, [31:24] header drops
   * - 0x02C
     - SCRATCH
     - RW
     - 0
     - [31:0] no function

STATUS to EVENTS are core values that reach the register file in the status
bundle. They lag the core by at most 60 ns, and the core clears them on rst_n.
Each 8-bit count in EVENTS stops at 255. FRAME_COUNT and the header count in
HDR_STATUS[31:16] wrap modulo 2\ :sup:`16`. STATUS[8] is set once the core has
loaded a configuration bundle with the valid bit since its last reset.

Configuration
-------------

Each write to CTRL, SYNC_THRESH or LOOP_CFG sends all three registers to the
core, with the valid bit set, and the core takes them up within 60 ns. A write
to SCRATCH stays in the register file. A read after a write returns the value
written, even before the core has taken it up.

Clear CTRL[0] only while no frame is being received and no stream is in
flight. What a clear does to a frame or a stream in progress is not specified.


Where requests meet
===================

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A write to a configuration register while a bundle is in flight
     - The register reads back the new value at once. The new bundle is sent
       after the acknowledge of the one in flight and carries the values of all
       three registers at that time. The core ends with the last values written
       and may skip values in between.
   * - A read of a status register while the core updates it
     - The read returns the value of one whole bundle, either the old or the
       new one.
   * - The buffer write and both read streams on one chip-buffer bank in one
       cycle
     - The write goes first and never waits. A read that meets a busy bank waits
       one cycle. The order between the two reads is free. It shows at the chip
       port only as cycles with dm_chip_valid low, and the content of each
       beat is fixed.
   * - A read of a chip that has not been written
     - The read waits. Neither reader overtakes the write.
   * - Read and write of the estimate macros
     - In each CES window the read and the write go to different macros. A
       window writes each word 128 cycles before the next window reads it, so
       the order is fixed.
   * - A new frame's CES while the last estimate is still unread
     - The estimate port goes on during the first CES window. If the port has
       not read the whole estimate from the macro when the second window
       starts, the beats already in the port's output stage (at most three)
       are delivered and an abort beat follows. An estimate whose stream has
       not started by then gives an abort beat alone, after the streams before
       it. EVENTS[23:16] counts each drop. An estimate read whole ends with its
       last beat as usual. The new estimate follows after its own est_done.
   * - A header decoded while the previous header is not fully taken
     - The new header is dropped, and EVENTS[31:24] counts it. The beats of the
       previous header continue unchanged. HDR_STATUS describes the new
       header, and the chip stream of its frame follows it as usual.
   * - A new frame's chip stream while the previous one is draining
     - The new stream waits, and its beat 0 follows the last beat of the
       previous stream.
   * - An overflow while a stream waits behind the previous one
     - The write index is measured against the stream that is draining. That
       stream is aborted, EVENTS[15:8] counts the overflow and the receiver
       returns to search, which drops the waiting frame. Its chip stream gives
       only an abort beat, after that of the draining stream. Its estimate and
       header streams, if already offered, complete as usual. If the port has
       already read the draining stream to its final beat, that stream is
       delivered whole, and the write index is measured against chip 0 of the
       waiting stream instead. When it runs more than 8,128 chips ahead,
       EVENTS[15:8] counts one overflow, the receiver returns to search and the
       waiting stream gives only its abort beat.
   * - A write to a configuration register while rst_n holds the core in
       reset
     - The register takes the value. The core loads it when it asks for the
       bundle after reset.
   * - hresetn while a configuration bundle is in flight
     - The core either loads the bundle as it was sent or keeps its previous
       configuration.


Resets
======

rst_n and hresetn may be asserted alone, at any time. rst_n must stay low for
at least 4 cycles of core_clk and of each lane clock (4.63 ns), with the clocks
running. hresetn is sampled on the rising edge of hclk.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While asserted
     - After release
   * - rst_n
     - Within 4 core cycles after rst_n falls, all ``dm_*_valid`` outputs go
       low and no beat transfers until the core leaves reset. A beat that
       transfers before valid falls is a normal beat. A stream cut this way
       ends without a last or abort beat, so you must discard it. The lanes
       capture nothing. AHB
       transfers are answered as usual, and the registers keep their values.
       The status registers show either their values from before the reset or
       the cleared values.
     - The core starts to search, with the chip index from 0 and cleared
       status, on the reset values of the registers. It asks for the
       configuration bundle and, if it has the valid bit, loads it within
       60 ns and sets STATUS[8]. If CTRL[0] was written 0, the core searches
       until then. The status registers show the cleared values within 60 ns.
       The first beat on any dm port comes from a new frame. The ADC must hold
       valid low as given under `ADC lanes`_.
   * - hresetn
     - The slave takes no transfer. The register file returns to its reset
       values. The core, the lanes and the demodulator streams go on
       undisturbed, and the core keeps its configuration.
     - A transfer in the first cycle after hresetn rises is taken. CTRL,
       SYNC_THRESH, LOOP_CFG and SCRATCH read their reset values. If STATUS[8]
       is high, the core may run on programmed values that differ. The status
       registers read their reset values until the next status bundle, at most
       60 ns later. The first write to a configuration register sends all three
       registers, so write all three before you rely on the values read back.


Scan
====

In ``func`` hold test_mode and scan_en low. In ``shift`` hold both high and
clock scan_clk at up to 100 MHz. scan_clk is then the only clock. The flow
inserts 16 chains, 13 on core_clk and one each on lclk_i, lclk_q and hclk, and
reports which scan_in and scan_out pins each chain uses and its length. Until
the chains are stitched, scan_out is low.
