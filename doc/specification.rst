========================
Nidd-CMSRX specification
========================

Nidd-CMSRX is the common-mode signaling receiver of the 60 GHz wireless-video
baseband. Every frame starts with the common-mode preamble and header of IEEE
802.15.3c (common-mode signaling), whatever its payload mode. The block finds
the frame in the two ADC lanes, removes the carrier frequency offset, estimates
a 128-tap channel and decodes the RS(33,17) header. It then hands the
frequency-corrected chip stream, the channel estimate and the header to the
payload demodulator, each on a valid/ready port of its own.

The block is one flat level, ``cmsrx``, in ASAP7. It runs at 1.0625 GHz
(941.1 ps) at the SS corner (0.63 V, 100 C) with about 50,000 standard cells
and ten SRAM macros. What you see at each port and register, beat by beat, is
given in *Nidd-CMSRX interface*. This document describes the design behind it.


Data flow
=========

The ADC sends pi/2-BPSK chips at 1.728 Gchip/s on two lanes, I and Q. Each lane
carries two 6-bit samples on each rising edge of its 864 MHz forwarded clock.
All units of the core handle two chips per core_clk cycle.

::

   lane_i_* -> capture, FIFO -+
                              +-> pairing -> NCO, derotator -+-> chip buffer -+-> chip port ---> dm_chip_*
   lane_q_* -> capture, FIFO -+                    ^         |                |
                                                   |         |                +-> RAKE, RS ----> dm_hdr_*
                                                   |         v                      ^
                                       frequency loop <- Golay correlator           | fingers
                                                             |                      |
                                                             +-> channel estimator -+----------> dm_est_*

The paired chips are derotated by the NCO and written into the chip buffer
continuously, also while the receiver searches. The same chips feed the Golay
pair correlator. The sync detector finds the repetitions of the SYNC sequence,
and the frequency loop sets the NCO from the phase between successive
repetitions until the SFD. After the SFD the channel estimator sums the
correlations of the CES into the estimate. When the estimate is complete, the
chip port starts to read the buffer from 32 chips before the CES as received on
the strongest path, the estimate port sends the estimate, and the RAKE
despreads the header on the strongest taps. The RS decoder corrects the header,
and its length field tells the chip port how many payload chips follow.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 26 40 12

   * - Unit
     - Modules
     - Function
     - Planned cells
   * - Lane capture
     - ``lane_capture``, ``lane_fifo``, ``lane_pair``
     - Capture flops at the pins, dual-clock FIFO, I/Q pairing
     - 1,500
   * - NCO and derotator
     - ``nco_*``, ``derot_*``
     - Phase accumulator, sine and cosine table, complex multiply
     - 3,500
   * - Golay pair correlator
     - ``golay_*``
     - Efficient correlator for a128 and b128, two polyphase branches
     - 9,000
   * - Sync and frequency loop
     - ``sync_*``, ``freq_*``
     - Peak detection, SFD, delay-conjugate product, arctangent, loop filter
     - 7,500
   * - Channel estimator
     - ``chest_*``
     - Accumulation in the estimate macros, finger selection
     - 4,000
   * - Chip buffer
     - ``cbuf_*``
     - Eight banks as one circular buffer, one write and two read streams
     - 3,000
   * - RAKE
     - ``rake_*``
     - Golay-64 despreader, F fingers, combiner, phase tracker
     - 3,000 + 1,200 F
   * - RS decoder
     - ``rsdec_*``
     - Syndromes, Berlekamp-Massey, Chien search, Forney
     - 5,000
   * - AHB-Lite slave
     - ``ahb_slave``, ``regs_*``
     - Register file and the configuration and status crossings
     - 2,500
   * - Output ports
     - ``dmport_skid``
     - Two-entry skid buffer on each demodulator stream
     - 1,500

The NCO, derotator, correlator, detector and loop sit under ``sync_frontend``,
and frame control is ``cmsrx_control``. The total is about 50,000 cells with
F = 8 fingers. F is a parameter of the RAKE from 4 to 12, which is set after
the first synthesis to bring the cell count nearest 50,000. Chip throughput
does not depend on F, but multipath capture does.


Frame format
============

Sequences
---------

The frame uses the Golay complementary pair a128 and b128 and the 64-chip
sequence a64, all of +1 and -1 chips. They come from the recursion below, with
a\ :sub:`0`\ [n] = b\ :sub:`0`\ [n] = 1 for n = 0 and 0 otherwise, and
b\ :sub:`k-1`\ [m] = 0 for m < 0.

::

   a_k[n] = W_k * a_(k-1)[n] + b_(k-1)[n - D_k]
   b_k[n] = W_k * a_(k-1)[n] - b_(k-1)[n - D_k]

   D = (1, 8, 2, 4, 16, 32, 64)
   W = (-1, -1, -1, -1, +1, -1, -1)

a128 and b128 are a\ :sub:`7` and b\ :sub:`7` (n = 0 to 127). a64 is
a\ :sub:`6` of the first six stages (n = 0 to 63). The table gives them in hex,
chip 0 first in the most significant bit, with a 1 for a chip of -1.

.. list-table:: Sequences in hex
   :header-rows: 1
   :widths: 15 85

   * - Sequence
     - Chips 0 to 127 (or 63)
   * - a128
     - ``6AF3 65FC 950C 65FC 950C 9A03 950C 65FC``
   * - b128
     - ``6AF3 65FC 950C 65FC 6AF3 65FC 6AF3 9A03``
   * - a64
     - ``950C 9A03 6AF3 9A03``

Fields
------

.. list-table:: Frame fields in transmit order
   :header-rows: 1
   :widths: 14 22 64

   * - Field
     - Chips
     - Content
   * - SYNC
     - 128 Nsync (Nsync of 8 or more)
     - +a128, repeated
   * - SFD
     - 128
     - -a128
   * - CES
     - 2,048
     - Eight fields of 256 chips
   * - Header
     - 16,896
     - 264 bits, each spread by +a64 or -a64
   * - Payload
     - 64 L
     - Any chips, with L from the header

The transmitted complex chip k is c\ :sub:`k` j\ :sup:`k` with c\ :sub:`k` = +1
or -1. The NCO removes the factor j\ :sup:`k`. Because the receiver does not
know the origin of k, the derotated chips carry a constant phase, which the
channel estimate absorbs.

Channel estimation field
------------------------

CES field w (w = 0 to 7) is the sequence s\ :sub:`w` q\ :sub:`w` sent twice back
to back. The first copy is the cyclic prefix of the second. q\ :sub:`w` is
b128 for even w and a128 for odd w, and

::

   s = (+1, -1, -1, -1, -1, -1, +1, -1)

This pattern gives a clean estimate for each path from 32 chips before to 95
chips after the strongest one, that is, for any path that falls on one of the
128 taps (see `Channel estimator`_). Consider a path at tap d and the
correlation window of tap t in CES field w. If the path is at or before the tap
(d <= t), the 128 chips of the window lie inside field w and form a cyclic shift
of q\ :sub:`w`. The four a-windows and the four b-windows then add the periodic
autocorrelations of a complementary pair, which vanish except at t = d. If the
path is after the tap (d > t), the window reaches d - t chips back into the end
of the field before, which is the SFD for w = 0. Its part in field w adds the
aperiodic autocorrelation of q\ :sub:`w`, and these again cancel between the
a-windows and the b-windows. Its part in the field before adds a partial
cross-correlation with the weight s\ :sub:`w` s\ :sub:`w-1`, where the SFD
counts as s\ :sub:`-1` = -1. This term is the same for each field that starts
with b after a, and its weights at w = 0, 2, 4 and 6 are -1, +1, +1 and -1. The
term for a after b has the weights -1, +1, +1 and -1 at w = 1, 3, 5 and 7. Both
sums are zero. Each path therefore appears at its tap with the gain of all eight
windows and nowhere else. A path outside the taps is not estimated cleanly. An
earlier path wraps round to the late taps, and a later one leaves small
sidelobes over all taps.

Header
------

The header is 33 bytes of a shortened RS(255,239) code over GF(256), with the
primitive polynomial x\ :sup:`8` + x\ :sup:`4` + x\ :sup:`3` + x\ :sup:`2` + 1
(0x11D), alpha = 0x02 and the generator
g(x) = (x - alpha)(x - alpha\ :sup:`2`) ... (x - alpha\ :sup:`16`). The
codeword is c(x) = c\ :sub:`0` x\ :sup:`32` + ... + c\ :sub:`32`, with
c\ :sub:`0` sent first. c\ :sub:`0` to c\ :sub:`16` are the information bytes
B[0] to B[16], and c\ :sub:`17` to c\ :sub:`32` are the remainder of
B[0] x\ :sup:`32` + ... + B[16] x\ :sup:`16` modulo g(x). The code corrects up
to 8 byte errors.

As an example, the information bytes ``10 00 02 03 04 05 06 07 08 09 0A 0B 0C
0D 0E 0F 10`` (L = 16) give the parity bytes ``B8 C2 FA 08 F1 97 20 E4 F0 88 6E
EC D6 95 C2 89``, which follow from the definition above.

The 264 bits are sent byte 0 first and each byte LSB first. Header bit 8i + j
is therefore bit j of codeword byte i. Bit k is sent as (1 - 2 bit) a64, and a 0
is sent as +a64.
B[0] and B[1] carry the payload length L = B[0] + 256 B[1] in units of 64
chips. B[2] to B[16] are carried to the demodulator and not interpreted. At
1.728 Gchip/s the header lasts 9.78 us.

Payload
-------

The payload has 64 L chips. The block does not interpret them and passes them
on in the chip stream.


Units
=====

Lane capture and pairing
------------------------

Each lane captures its 13 bits (12 data bits and valid) in flops on the rising
edge of its lane clock. They go into a dual-clock FIFO of 8 words with Gray
pointers and two-flop synchronizers into core_clk. The lane writes a word on
each lane clock cycle from its first cycle out of reset, whatever the valid
bit.

``lane_pair`` pops each lane alone and drops its words until that lane shows
valid rising, which is a word with valid low followed by a word with valid high.
It keeps that first valid word at the head of the lane. Once both lanes hold
their first valid word, they are popped together, one pair per cycle whenever
both are non-empty. A pair with both valids high is passed on as two chips.
Chip 0 is bits [5:0] of the I and Q words and chip 1 is bits [11:6]. A pair with
both valids low is dropped. The ADC raises both valids on the same sample, so I
and Q pair correctly whatever the phase between the lane clocks and whichever
lane leaves reset first.

A 16-bit chip counter, which wraps, numbers the chips passed on. Chip 0 of the
first pair after core reset is chip 0, and pairs always start on an even index.
Later units refer to chips by this index.

A pair whose valids differ is a pairing error, and both lanes go back to
waiting for valid rising. If a lane finds its FIFO full at a write, it flags an
overflow, the core flushes both FIFOs and both lanes wait for valid rising.
Both events are counted. Neither occurs while the clocks are within their
limits, because the core pops at 1.0625 GHz and the lanes write at 864 MHz.

NCO and derotator
-----------------

The NCO keeps a 20-bit unsigned phase accumulator acc, in which 2\ :sup:`20` is
one turn, and a 20-bit two's complement frequency word fw in units of
2\ :sup:`-20` turn per chip. The phase step per chip is
f' = fw + 2\ :sup:`18` (mod 2\ :sup:`20`), and the added quarter turn removes
the rotation of pi/2-BPSK. Chip 0 of a pair is rotated by acc and chip 1 by
acc + f'. acc advances by 2f' on each valid pair, in one cycle. acc and fw are
cleared at each search start.

The derotator removes the phase p from a chip (I, Q), both 6-bit signed. Here
``>>>`` is an arithmetic shift (floor) and sat() clamps to -127 to +127.

::

   idx = p[19:10]
   C   = floor(127 cos(2 pi idx / 1024) + 0.5)
   S   = floor(127 sin(2 pi idx / 1024) + 0.5)
   I'  = sat((I C + Q S + 16) >>> 5)
   Q'  = sat((Q C - I S + 16) >>> 5)

The derotated chips are 8-bit signed and carry the index of chip 0 of their
pair. They go to the chip buffer and to the correlator in all states, also
while the correlator is held.

Golay pair correlator
---------------------

For each derotated chip n the correlator gives, for I and Q separately,

::

   Ca[n] = sum over i = 0..127 of a128[i] x[n - 127 + i]
   Cb[n] = sum over i = 0..127 of b128[i] x[n - 127 + i]

Each value is 15-bit signed, because the chips stay within +-127. The
correlator is an efficient Golay correlator with the seven delays D of the
generator, split into two polyphase branches for the two chips of a cycle. It
gives the values of chip 0 and chip 1 of one pair in each cycle. Its output is
defined from 128 chips after it resumes, after reset or after corr_hold falls,
and its consumers ignore the first 128 chips.

Frame control raises corr_hold at est_done and lowers it when the frame ends.
corr_hold gates the clock of the delay lines and the adder pipeline.

Sync detection and frequency loop
---------------------------------

The detector works on m[n] = \|Ca_I[n]\| + \|Ca_Q[n]\| and compares it with the
threshold in SYNC_THRESH (4096 after reset).

In search, after the first 128 chips, the first chip n with m[n] at or above
the threshold opens a peak window of 128 chips (n to n + 127), one whole
repetition, so that it holds the strongest path whichever path crossed the
threshold first. The window ranks its chips by

::

   r[n] = max(u, u - floor(u / 8) + floor(v / 2))
   u = max(s(Ca_I[n]), s(Ca_Q[n])),  v = min(s(Ca_I[n]), s(Ca_Q[n]))

with s(x) = x for x >= 0 and -x - 1 for x < 0, the bitwise complement, which
spares the carry of a negation. r reads a correlation at 0.970 to 1.008 times
its magnitude, whatever its phase. The chip of the largest r, the earliest on ties, is the first peak
p\ :sub:`0`. Each next repetition's peak is the single chip
p\ :sub:`k` = p\ :sub:`k-1` + 128, the same path one repetition later, and
C\ :sub:`k` = Ca[p\ :sub:`k`]. If m[p\ :sub:`k`] is below the threshold, the
detector unlocks and frame control starts a new search. Because the peak
never moves from one path to another, two paths a few chips apart, whose m
change places as the loop turns their phases, cannot make the angle jump.

m reads a correlation at 1 to 1.41 times its magnitude, depending on its
phase, which serves the threshold but would let a weaker path at another phase
win the window whenever it is more than 0.71 of the stronger. r narrows that
to 0.962: a weaker path wins only if its correlation, with the sidelobes of
the other path and the noise added, comes within 4% of the strongest. In the
reference model's sweep of two-path channels at random phases (run records,
Frequency loop over two-path channels), 3 of 2,728 frames with a second path
of 0.9 and none with 0.8 or less were found at the second path's SFD, all with
noise and the second path 27 to 31 chips away. The search then locks on that
path, and the estimate shows the strongest path d taps before or after tap 32.

Note that the first half of a128 is -a64, the header's spreading sequence, so a
search that starts inside a header (after an overflow, for example) sees
correlations of half the SYNC peak there. Set SYNC_THRESH above half of the
peak that the SYNC gives at your signal level, and below about 80% of it to
leave room for noise and frequency offset.

The angle that the loop uses is not that of the peak C\ :sub:`k` but that of
the first half of its window,

::

   H_k = sum over i = 0..63 of a128[i] x[p_k - 127 + i]

which the correlator forms as the delayed term of its last stage (the
correlation of the older 64 chips of the window, before the newer half is
subtracted). The peak position still comes from the whole correlation.
`Angle from the first half`_ gives the reason.

A CORDIC in vectoring mode gives the angle of each repetition's H\ :sub:`k`.
Repetition 1 records its angle. The first window is left out because, when
p\ :sub:`0` lies in the first SYNC repetition, a path later than the strongest
has not yet filled its first half. From repetition 2 on, the step theta\ :sub:`k`
is the angle of H\ :sub:`k` less the angle that the loop predicted for it,
wrapped to 12 bits in units of 2\ :sup:`-12` turn. It is therefore the offset
that the loop has not yet corrected. If \|theta\ :sub:`k`\| exceeds a quarter
turn (1024) and k >= 3, the sequence has been inverted and the SFD is found at
T0 = p\ :sub:`k`. Otherwise the loop updates the frequency word.

The CORDIC starts from x = \|I\| + \|Q\| and y = \|I\| - \|Q\| (a quarter
turn chosen by the sign of Q and iteration 0 in one step), then runs
iterations 1 to 9 two a cycle on x and the magnitude and sign of y, with the
angle constants round(atan(2\ :sup:`-i`) 2\ :sup:`16` / 2 pi) in units of
2\ :sup:`-16` turn. The angle is kept to 12 bits. Its error against an exact
arctangent grows as H gets smaller, because the truncated shifts of x and y
weigh more. Over every H of the 14-bit input range it is at most:

.. list-table:: CORDIC error against an exact arctangent
   :header-rows: 1
   :widths: 50 50

   * - First half \|H\|
     - Worst error, units of 2\ :sup:`-12` turn
   * - 256 to below 512
     - 9.0
   * - 512 to below 1,024
     - 5.3
   * - 1,024 to below 2,048
     - 3.5
   * - 2,048 and more
     - 2.8

One path without noise whose peak meets the reset threshold of 4,096 has a
first half of about 1,450 or more.

theta is measured over 128 chips, so 2 theta is the whole correction in units
of 2\ :sup:`-20` turn per chip, the unit of fw. Each update adds a share of it:

.. list-table:: Loop updates
   :header-rows: 1
   :widths: 30 35 35

   * - Repetition
     - Increment d\ :sub:`k` of fw
     - Share of the measured offset
   * - 2
     - 2 theta
     - All of it
   * - 3
     - theta
     - 1/2
   * - 4 and later
     - theta >>> LOOP_SHIFT
     - 2\ :sup:`-(LOOP_SHIFT+1)`, 1/4 after reset

With LOOP_CFG[8] low, every increment is 0 and fw stays 0. The receiver is
locked (sync_locked) from repetition 2. From the SFD repetition on, the loop is
frozen until the next search start.

An update lands 25 chips after its peak (see the latency below), inside the
first half of the next repetition, so the next step sees only part of it and
the step after sees the rest. The loop therefore predicts the angle of the next
first half as that of this one advanced over one repetition by

::

   a_k = (d_k - (d_k >>> 4) - (d_k >>> 5) + (d_(k-1) >>> 5) + (d_(k-1) >>> 7) + 1) >>> 1

units of 2\ :sup:`-12` turn, which is 0.906 of the new increment and 0.039 of the
one before, the shares that an update 25 chips into a 64-chip half gives. With
the step measured against that prediction, the first update removes the whole
offset and the later ones only filter the noise, so eight SYNC repetitions are
enough. Because the step is the uncorrected offset, the SFD rule does not see
the offset itself, and frames are acquired at offsets up to the aliasing limit:
in the reference model with one path and no noise, from -6.7 MHz to 6.7 MHz at
Nsync 8 and 48, each with FREQ_WORD within 8 LSB of the offset. At 6.8 MHz and
beyond, the first step aliases. The step measures up to half a turn per
repetition, which is +-6.75 MHz at 1.728 Gchip/s.

Angle from the first half
~~~~~~~~~~~~~~~~~~~~~~~~~

A path that arrives d chips before the strongest one (1 <= d <= 31) starts its
SFD d chips before the strongest path does. The window of the last SYNC
repetition, which ends on the strongest path's last SYNC chip, therefore holds
the first d inverted chips of the earlier path, and the peak of that repetition
carries a term that the repetitions before it lack. Because pi/2-BPSK turns a
path by a quarter turn for each chip of delay, the term lies across the peak
for an odd d and along it for an even d. The step into the last SYNC
repetition is then wrong by an angle that only the SFD would reveal, and it is
the last update that the loop makes, so nothing corrects it. A path that
arrives later disturbs the first window instead, and the updates after it
remove the error.

The first half of the window ends 64 chips before the peak, so the SFD of any
path up to 64 chips earlier never reaches it, and it repeats exactly from one
SYNC repetition to the next. It has half the signal of the whole window, so its
angle is noisier. The SFD repetition is found from the same half: its first
half holds the first 64 SFD chips of the strongest path and of every path up to
64 chips earlier.

Frequency accuracy
~~~~~~~~~~~~~~~~~~

The whole stream is derotated with the frozen fw. The RAKE's phase tracker
steps psi by 8 units of 2\ :sup:`-12` turn per 64-chip symbol, so it follows a
residual frequency of at most 2\ :sup:`-9` turn per symbol, which is 32 LSB of
fw. Beyond that, the phase lags by (e - 32) / 4 units per symbol, and in the
reference model a one-block header (264 symbols) at noise rms 1.5 and 3.0
decodes without a bit error up to 40 LSB and fails at 48 LSB. The receiver
therefore requires \|fw - f\| <= 32 LSB at the SFD, where f is the offset in
units of 2\ :sup:`-20` turn per chip.

The loop's quantization takes part of that. theta has a unit of 2 LSB of
measured offset and the later updates truncate theta >>> 1, so the loop leaves
a residual under 4 LSB alone. The CORDIC's error, up to 3.5 units for a first
half of 1,024 or more, is 7 LSB of measured offset, which the first update
applies whole and the updates after it reduce. Together this is up to 8 LSB
that the reference model, with an exact arctangent, does not show, and the
loop runs on the RTL hold every frame's FREQ_WORD within 8 LSB of the model's.
The testbench therefore allows 24 LSB (32 less 8) between FREQ_WORD and the
offset of each frame.

The accuracy is given over this channel set: one path and a second of up to 0.9
of its amplitude, 1 to 31 chips before or after it, each path at a random
carrier phase, offsets from -1 MHz to 2 MHz, at a peak component of 20 LSB with
no noise or with noise of rms 1.5 LSB per rail, and Nsync of 8 and 12. The
reference model was swept over the set, 10,912 frames
(``model/frequency_sweep.py``, tables in the run records). Every frame was
found at its SFD. The worst error is:

.. list-table:: Worst \|FREQ_WORD - offset\| of the reference model over the channel set, LSB
   :header-rows: 1

   * - Nsync
     - No noise
     - Noise rms 1.5
   * - 8
     - 14 (0.8 at 24 chips earlier)
     - 27 (0.9 at 15 chips earlier)
   * - 12
     - 15 (0.8 at 23 chips earlier)
     - 22 (0.9 at 27 chips earlier)

Without noise the loop meets the bench's 24 LSB everywhere. With noise it
follows the last updates' noise, and at Nsync 8 the worst frames of the sweep
lie beyond 24 LSB. A frame at the required 32 LSB is not yet at risk, because
the header decodes without a bit error up to 40 LSB, but the margin for noisy
frames with a short SYNC is small.

A frame is found with this accuracy when at least eight of its SYNC
repetitions end after the first 128 chips of the search. With three to seven
such repetitions it is still found at its SFD, with the larger error that fewer
updates leave (10 LSB at 2 MHz with three, on one clean path in the reference
model). With two or fewer it is missed, or, with the loop on, a later
repetition of the CES may be taken for its SFD: the frame is then counted
there, with FREQ_WORD far from the offset, and its header fails. This matters
for a frame that follows another closely: after a frame with L = 0 the search
starts when the header is decoded, and a SYNC that follows at once then loses
its repetitions up to that point and the 128 chips after it.

At the SFD the detector gives sfd_found (one cycle), sfd_index = T0 and
stream_phase, the value of acc for chip T0 + 1 - 32, which is the phase of chip
0 of the stream. fw is frozen from chip T0 - 64 or earlier, and the whole
stream is derotated with one frequency word.

The loop is stable only if the path from the derotator input through the
correlator and the detector back to the NCO takes at most 18 core cycles beyond
the span of the sequence. The count runs from the cycle in which the peak chip
p\ :sub:`k` enters the derotator to the cycle in which fw holds the new value,
and counts only the cycles in which a pair enters the derotator. A cycle
without a pair does not move the update by a chip, and the place of the update
in chips is what the loop's stability and the prediction above depend on. An
immediate assertion in the RTL checks the bound on every update. With a pair in
every cycle the count is 16. At the rated lane clock, where about one core cycle
in five has no pair, it is 13 or 14, and the update lands about 25 chips after
the peak.

.. list-table:: Frequency loop latency
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Core cycles
   * - Phase accumulator register
     - 1
   * - Sine and cosine table, complex multiply, rounding
     - 3
   * - Correlator adder stages
     - 3
   * - Magnitude with the first CORDIC step, peak check, CORDIC load
     - 3
   * - CORDIC iterations 1 to 9 (two a cycle) and the angle step
     - 5
   * - Loop filter and frequency word update
     - 1
   * - Total (limit 18)
     - 16

The CORDIC runs on every candidate of the search window, and a tag keeps the
angle of the one that became the peak. From repetition 1 on, the peak's chip is
the only candidate. The arctangent does two CORDIC
iterations a cycle, because three do not fit one cycle at SS without SLVT
cells.

Channel estimator
-----------------

The estimate has 128 complex taps. Tap t is the path that delays a transmitted
CES chip u so that it arrives as stream chip u + t. Stream chip s is the
derotated chip with the index T0 + 1 - 32 + s, which puts the path of the
first peak, normally the strongest, on tap 32. The chip port, the RAKE and the finger selection use the same origin.

For window w = 0 to 7 and tap t = 0 to 127, the estimator takes the correlator
output at the chip index n = T0 + 128 + 256w - 32 + t, for I and Q separately,
with Cq the correlation with q\ :sub:`w`.

::

   r_w[t] = (s_w * Cq_w[n]) >>> 2
   E[t]   = r_0[t] + r_1[t] + ... + r_7[t]

One window reaches 15 bits and eight windows add three more, so each window is
shifted right by two bits before it is added. Eight full-scale windows then sum
to 8 x 128 x 127 / 4 = 32,512, and E fits 16 bits signed without overflow.

Two taps are handled per cycle, and the running sum lives in the two macros E0
and E1 (``sram_128x64``). Word k holds taps 2k and 2k + 1 as [15:0] I(2k),
[31:16] Q(2k), [47:32] I(2k+1) and [63:48] Q(2k+1), and words 0 to 63 are used.
Window 0 only writes, into E0. Each later window reads the running sum from the
macro that the window before it wrote and writes the new sum into the other.
Window 7 therefore writes E1, which then holds the final estimate, and est_done
is raised.

After est_done the estimate port reads E1 and sends the estimate, two taps to a
beat. It may go on reading E1 while window 0 of the next frame writes E0, but
it must be done when window 1 starts, because window 1 writes E1.

Finger selection
----------------

While window 7 is written, the selector keeps the F taps with the largest
\|E_I\| + \|E_Q\| of the 16-bit estimate, and among equal magnitudes the lower
tap ranks first. The block is built with F = 4, the value set after the first
synthesis. Each finger holds its tap t\ :sub:`f` (7 bits) and
h\ :sub:`f` = E[t\ :sub:`f`] >>> 4 (12 bits for I and for Q). Finger 0 is the
strongest. The selector takes the two taps of a cycle in three stages: it
registers their magnitudes, compares them with the list as it will stand after
the previous pair's insert, and inserts them a cycle later. fingers_valid
pulses two cycles after est_done.

Chip buffer
-----------

The chip buffer is eight ``sram_256x64`` macros, B0 to B7, used as one circular
buffer of 8,192 chips. The low 13 bits of the chip index n give the word n >> 2,
which lies in bank word[2:0] at row word[10:3]. Chip n mod 4 takes bits
16 (n mod 4) + 15 to 16 (n mod 4) of the word, with I in the low byte and Q in
the high byte. Consecutive words rotate through the eight banks, and a stream at
full rate uses each bank once in 16 cycles.

The buffer is written continuously from the derotated stream, four chips to a
word, one word for every two valid pairs. The first pair of a word waits in a
register for the second, and both readers can take it from there. A pause of
the valids therefore holds back no chip that has arrived. A reader that has
taken the first pair fetches the whole word again once it is written.

Each bank takes at most one access per cycle. The write has priority and never
waits. The chip-port reader comes next and the RAKE reader last, except on a
word that both want, where the RAKE reader goes first. The RAKE reader reads
each word in the cycle after its write, so a chip port ranked below it could
not pass the write and would drain a backlog only at the lane rate. Each of the
two read streams has a small buffer of its own and waits one cycle when its
bank is busy.

The chip-port reader starts at stream chip 0 at est_done, or when the previous
stream has ended if that is later. It sends CES and header chips as soon as
they are written. It holds the final header beat (stream chips 18,942 and
18,943) until the header is decoded, because only then is it known whether that
beat ends the stream. After a correctable header with L > 0 the payload follows.
After an uncorrectable header, or L = 0, the final header beat ends the stream.
The reader does not read a chip before it is written.

The RAKE reader starts at stream chip 2,048, the first header chip through tap
0, and delivers consecutive chips, two per cycle, as they are written, until the
RAKE stops it. When the latest tap is odd, the second chip of the RAKE's final
pair is not despread. The reader then hands out that pair, with a zero second
chip, as soon as its first chip has arrived, so that a pause of the valids
after the last despread chip does not hold back the header.

While a chip stream is active, the buffer keeps 64 chips in reserve before
the next chip that the chip port has not read. If the write index runs into
that reserve, the stream ends with an abort beat, the overflow is counted and
the receiver returns to search. `Chip buffer allowance`_ derives how far you
may fall behind.

The port queues one stream behind the active one. Once the reader has stopped
on the active stream, at its final beat or at an abort, the same rule is
applied to chip 0 of the queued stream. A queued stream that breaks it, or
whose frame the receiver drops on an overflow, can no longer be read. It leaves
the queue and owes an abort beat. The port sends the owed abort beats, up to
255, before the next stream that it starts.

RAKE and phase tracker
----------------------

For header symbol m (0 to 263), finger f despreads the stream chips x\ :sub:`s`
with a64 at its tap, and the combiner weights each finger with its conjugate
tap value.

::

   D_f[m] = sum over i = 0..63 of a64[i] x_s[2048 + 64m + t_f + i]
   z[m]   = sum over f of D_f[m] conj(h_f)

Fingers may lie up to 127 chips apart, and the latest finger then adds to a
symbol up to 127 chips after the earliest. The combiner keeps three symbol sums,
chosen by m mod 3, and decides a symbol once its latest finger has added. At
most two symbols are open at a time, and the third sum leaves a whole symbol for
the decision and the clear.

A decision-directed phase tracker follows the carrier phase through the header.
psi is in units of 2\ :sup:`-12` turn and starts at 0.

::

   z'[m]      = z[m] exp(-j 2 pi psi_m / 4096)
   bit[m]     = (Re z'[m] < 0)
   psi_(m+1)  = psi_m + 8 sign(Im z'[m] (1 - 2 bit[m]))

The tracker follows a residual frequency of up to 2\ :sup:`-9` turn per symbol,
which is 52.7 kHz at 27 Msymbol/s. Widths and rounding inside the RAKE are left
to the RTL, and only the decisions are specified. Rounding must keep a zero
term zero, so a symbol in which every product D\ :sub:`f`\ [m] conj(h\ :sub:`f`)
is zero gives z[m] = 0, decides a 0 and leaves psi unchanged. The bits go to
the RS decoder as bytes, LSB first. The finger registers are clock-gated
outside the header.

The last chip that the RAKE despreads is stream chip 18,943 + t, where t is the
latest tap among the fingers. With the lanes at 864 MHz and no valid-low words
in the header, the RAKE passes the 33rd byte to the decoder 43 to 61 core
cycles after the later of the two lane clock edges that capture that chip.

.. list-table:: RAKE latency from the last chip to the 33rd byte
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Core cycles
   * - Capture, FIFO crossing, pairing and derotation
     - 8 to 10
   * - Chip buffer write and RAKE read
     - 5 to 10
   * - Despreader, finger products and the combiner's settling time (F + 12)
     - 16
   * - Decision, with 0 to 11 normalizing shifts, 11 CORDIC steps and the resolve
     - 14 to 25
   * - Total
     - 43 to 61

The number of normalizing shifts depends on the magnitude of the last symbol's
sum, and the first two stages on the phase of the lane clocks against core_clk.
The ranges of the first two stages are those seen in the bench runs with about
a cycle of margin, and the other two follow from the RTL.

RS decoder
----------

The decoder forms the syndromes as the bytes arrive and then runs
Berlekamp-Massey, a Chien search over the 33 positions and Forney. Its result
is the 17 information bytes, the number of corrected bytes (0 to 8) and an
uncorrectable flag. The count is the degree of the locator, so it covers all 33
bytes, parity bytes included. A word is uncorrectable when the locator has a
degree above 8, or when the number of roots that the Chien search finds among
the 33 positions differs from that degree. The bytes are then passed on as
received, and the count is 0.

Berlekamp-Massey takes three cycles for each of the 16 syndromes and eight more
for the evaluator. A locator of degree above 8 flags the word at once.
Otherwise a first Chien pass counts the roots over the 33 positions, and a
count that differs from the degree flags the word. A correctable word takes a
second pass over the 17 information positions, in which each root waits 8
cycles for Forney. The result goes to the header port whether the header is
correctable or not. The first header beat is offered the following number of
core cycles after the edge at which the RAKE passes the 33rd byte, where k is
the number of corrected bytes among B[0] to B[16].

.. list-table:: Decoding time from the 33rd byte to the first header beat
   :header-rows: 1
   :widths: 70 30

   * - Outcome
     - Core cycles
   * - Locator degree above 8
     - 62
   * - Root count differs from the degree
     - 96
   * - Correctable, k information bytes corrected
     - 113 + 8k

Frame control
-------------

.. list-table:: Receiver states
   :header-rows: 1
   :widths: 14 10 38 38

   * - State
     - STATUS
     - Entered
     - Left
   * - IDLE
     - 0
     - CTRL[0] cleared
     - CTRL[0] set
   * - SEARCH
     - 1
     - Search start
     - Repetition 2 found
   * - LOCKED
     - 2
     - Repetition 2 found
     - SFD, or unlock
   * - CES
     - 3
     - SFD
     - est_done
   * - HEADER
     - 4
     - est_done
     - Header decoded
   * - PAYLOAD
     - 5
     - Correctable header with L > 0
     - Last payload chip written

A search start clears acc and fw and restarts the detector, which then ignores
its first 128 chips. It happens when reset is released, when CTRL[0] is set, at
frame end, on an overflow and on every unlock, in SEARCH as in LOCKED. The
first SEARCH cycle after a search start never takes the detector's lock, which
clears a cycle later, for a new one. corr_hold is high from est_done until the frame ends. A correctable
header with L > 0 leads to PAYLOAD, which lasts until the chip with the index
T0 + 1 - 32 + 18,944 + 64 L + 127 has been written. An uncorrectable header, L = 0
or an overflow ends the frame at once. The chip port may still be draining when
the frame ends, and the next frame's stream then queues behind it.

The stream goes on for 128 chips after stream chip 18,944 + 64 L - 1, the last
payload chip as received through tap 0, so that the last payload chips reach
you through every tap of the estimate, the latest included.

AHB-Lite slave and registers
----------------------------

``ahb_slave`` is an AHB-Lite slave on hclk with a 12-bit address, word
registers and zero wait states. The register file holds the configuration
registers (CTRL, SYNC_THRESH, LOOP_CFG), a scratch register and copies of the
core's status. The map and the rules of access are given in *Nidd-CMSRX
interface*, Registers.

Clock-domain crossings
----------------------

.. list-table:: Crossings
   :header-rows: 1
   :widths: 30 25 45

   * - Signal
     - Direction
     - Method
   * - Lane FIFO pointers
     - lclk_i, lclk_q and core_clk, both ways
     - Gray pointers, two-flop synchronizers
   * - Configuration bundle
     - hclk to core_clk
     - Held data with a valid bit, qualified by a toggle through a two-flop
       synchronizer
   * - Bundle request and acknowledge
     - core_clk to hclk
     - Toggle through a two-flop synchronizer
   * - Status bundle
     - core_clk to hclk
     - Held data, qualified by a toggle through a two-flop synchronizer
   * - rst_n
     - Asynchronous to core_clk, lclk_i, lclk_q
     - ``reset_sync`` in each domain

Each crossing path is bounded by a maximum delay of one core period (941 ps).

After a write to a configuration register the hclk side sends the bundle, which
carries CTRL, SYNC_THRESH and LOOP_CFG and a valid bit. A write made while a
bundle is in flight is sent after its acknowledge. The core therefore ends with
the last values written and may skip values in between. hresetn clears the
valid bit, and any write to a configuration register sets it again. The core
ignores a bundle without the valid bit and keeps its last configuration. After
rst_n the core requests the bundle with a request toggle and loads the
answer. Until then, and while the answer has no valid bit, it runs on the reset
values of the registers.

The status bundle carries the values of STATUS to EVENTS from the core. The
hclk copies lag the core by at most 60 ns.

The side that sends a bundle keeps its toggle through its own reset and changes
it only together with the held data. After the reset it waits until no toggle
from before the reset or from power-up can still be in flight, which is longer
than a round trip through both synchronizers with hclk at 250 MHz. The status
side waits 31 core cycles and the configuration side 3 hclk cycles. Its first
bundle after the wait sets the toggle to 0, so the toggle has a known value
from then on, whatever its value at power-up. A four-state simulation of the
netlist from an unknown start needs the status toggles and their synchronizer
stages given a value in reset (*Nidd-CMSRX integration*, Views). The receiving
side follows the toggle in its own reset without loading. The core starts its request toggle at 0 in reset and changes it once
the hclk side has seen that value, so the request is not lost in a short reset.

Resets
------

rst_n resets the core and both lane domains. In each of them it passes a
separate ``reset_sync``, two plain scan flops that assert and release the reset
on the domain clock. hresetn is a synchronous reset of the hclk domain and is
used directly, because AHB-Lite releases it on an hclk edge. It is timed as an
AHB input, and the slave can answer a transfer in the first cycle after it. All
flops use synchronous reset, because ASAP7 has no scan flop with an asynchronous
reset. The toggles that qualify the two bundles are not reset, because a reset
value would send a toggle without a bundle.

rst_n must stay low for at least 4 cycles of core_clk and of each lane clock,
and the clocks must run meanwhile. The longest is 4 lane cycles, or 4.63 ns.
The first synchronizer flop may sample either edge of rst_n one cycle late, so
4 cycles leave the synchronized reset low at the domain flops for at least two
edges. What each reset alone does at the ports is given in *Nidd-CMSRX
interface*, Resets.

Clock gating
------------

Each gate is an ICG cell behind the ``clock_gate`` wrapper, with its test enable
on scan_en. The SRAM macros' power model charges every clock edge, with ce_in
high or low, so each macro's clock is also gated by its own ce_in.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 40 20 40

   * - Gated registers
     - Clock
     - Enabled
   * - Lane FIFO words, one gate per entry
     - lclk_i, lclk_q
     - On a write to the entry
   * - Correlator delay lines and adder pipeline, one gate per register group
     - core_clk
     - On a valid pair while corr_hold is low
   * - Frequency loop
     - core_clk
     - Until the SFD, and on a search start
   * - Estimator data path, finger list entries, estimate port buffer
     - core_clk
     - While the stage holds new data
   * - Chip buffer read slots and output pairs
     - core_clk
     - On a read into the slot
   * - RAKE despreader delay lines, one gate per component and branch
     - core_clk
     - On a pair taken from the chip buffer
   * - RAKE finger registers
     - core_clk
     - From fingers_valid or the header start to the last byte
   * - Configuration registers
     - hclk
     - On a write
   * - Chip buffer banks and estimate memories, one gate per macro
     - core_clk
     - On a read or write of the macro (its ce_in)

Clock muxes and test modes
--------------------------

Each functional clock passes one ``clock_mux`` next to its pin, which selects
scan_clk when test_mode is high. There are no divided or generated clocks.

The block has two modes, ``func`` and ``shift``. In ``func``, test_mode and
scan_en are low. In ``shift`` they are high, scan_clk is the only clock and
every flop is on a scan chain. The flow inserts 16 chains: 13 on core_clk and
one each on lclk_i, lclk_q and hclk. No chain crosses a clock domain or needs
a lockup latch, and no chain ends on the first stage of a synchronizer.


Floorplan
=========

Outline and pins
----------------

The outline is a rectangle 1.4 times as tall as it is wide, at 53% core
utilization (cells and macros over the core area) from the synthesized netlist
with scan. From about 7,000 um\ :sup:`2` of cells and 6,340 um\ :sup:`2` of
macros the core is about 134 um wide and 188 um tall. The outline is fixed at
RTL freeze.

The AFE and the demodulator both abut the west side. The long west edge
therefore carries the lanes and then the demodulator ports.

.. list-table:: Pin placement
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins, in order
   * - West
     - From north to south: lane I (lclk_i, lane_i_data[11:0], lane_i_valid),
       lane Q, chip stream (``dm_chip_*``), estimate (``dm_est_*``), header
       (``dm_hdr_*``).
       In each lane group the clock pin sits at the centre of its 13 data pins.
       Demodulator buses run MSB first.
   * - North
     - core_clk at the centre, rst_n, hclk, hresetn, ``ahb_*``
   * - South
     - scan_clk, test_mode, scan_en, scan_in[15:0], scan_out[15:0]
   * - East
     - None

The pin-order file gives the exact order.

Placement
---------

Data enters at the north-west, flows east to the chip buffer and comes back
west to the demodulator ports. The drawing is not to scale.

::

          north: hclk  hresetn  ahb_*  core_clk  rst_n
            +-------------------------------------------------------------+
   lane I   | capture I  FIFO I   NCO, derotator    regs    | B0 |  | B4 |
            |                     Golay correlator          |    |  |    |
   lane Q   | capture Q  FIFO Q   sync, loop                | B1 |  | B5 |
            |                                     chip      |    |  |    |
   dm_chip  | skid       RAKE     RS decoder      buffer    | B2 |  | B6 |
   dm_est   | buffers                             control   |    |  |    |
   dm_hdr   |            frame control                      | B3 |  | B7 |
            |              +----+-------+----+              |    |  |    |
            |              | E0 | accum | E1 |              |    |  |    |
            +-------------------------------------------------------------+
                   south: scan_clk  test_mode  scan_en  scan_in  scan_out

The chip-buffer banks B0 to B7 (16.72 um by 42.0 um each) stand in two columns
of four on the east edge, B0 to B3 in the western column and B4 to B7 in the
eastern one, all unrotated with their pins facing west. A column is 168 um
tall. The columns are either 14 um or more apart, so that the channel gets rows
with taps, or only far enough apart for pin access, in which case the nets of
the eastern column route over the western column on M5 to M7. The floorplan
script fixes the choice.

The estimate macros E0 and E1 (16.72 um by 21.6 um each) sit side by side on
the south edge, E0 mirrored (MY) and E1 unrotated (R0). Their pins face each
other across a channel at least 14 um wide, which holds the accumulate logic of
the estimator. No macro is turned by 90 degrees, because the supply pins of
both macros are horizontal M4 stripes that must be crossed by vertical M5
straps.

The capture flops of each lane are placed in a region at that lane's pins. The
correlator's delay lines sit next to the lane FIFOs, and the skid buffers next
to the demodulator pins.

Power grid
----------

The grid has M1 rails, M2 follow-pins, straps on M5, M6 and M7, and a mesh on
M8 and M9, whose M9 straps are the supply pins of the block. The macros get M5
straps across their M4 supply pins. Signals route on M1 to M7.


Clocking
========

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 26 14 16 30

   * - Clock
     - Source, pin
     - Period
     - Frequency
     - Domain
   * - core_clk
     - Baseband PLL, north
     - 941.1 ps
     - 1.0625 GHz
     - Everything after the lane FIFOs
   * - lclk_i, lclk_q
     - ADC, with each lane, west
     - 1157.4 ps
     - 864 MHz
     - Capture flops and FIFO write side of the lane
   * - hclk
     - Fabric, north
     - 4 ns
     - 250 MHz
     - AHB-Lite slave and register file
   * - scan_clk
     - Tester, south
     - 10 ns
     - 100 MHz
     - Every flop, in ``shift`` only

The functional clocks are unrelated to each other. lclk_i and lclk_q share a
source but have an unknown phase to each other. All clocks have 30 ps of setup
and 10 ps of hold uncertainty.

The core_clk tree starts at its pin at the centre of the north edge and must
reach the far corner within 350 ps of insertion delay, with at most 80 ps of
skew. The leaf buffers are BUFx12f. No clock pin of a register or SRAM lies
more than 45 um from the buffer or gate that drives its leaf, which keeps the
clock slew at the registers within 60 ps at TT. The clock gates of the SRAM
macros are taken off before the tree is built and are hung on the register
tree after it, one branch above the branch that feeds the registers nearest
the macro: a BUFx24 beside that branch's driver carries the wire to the
macro's clock gate, which is placed at the macro's clock pin. Every SRAM input
needs 50 ps of hold, so clocking the macro from above its registers' leaves
saves hold buffers on its pins.

Each lane clock gets a separate short tree to its capture flops. At SS and at
FF its insertion delay must stay within 120 ps, the arrival spread across the
capture flops within 20 ps, and each bit's delay from pin to flop within 40 ps
of that insertion. The FIFO write side hangs on a second branch of the lane
tree.


Derivations
===========

Input rate
----------

The core takes two chips per cycle at 1.0625 GHz, which is 2.125 Gchip/s. The
lanes deliver 1.728 Gchip/s, which is 81% of that. The core therefore keeps up
with its input, and the lane FIFOs stay nearly empty.

Outline
-------

Cells and macros cover about 7,000 + 6,340 = 13,340 um\ :sup:`2`. At 53%
utilization the core is 13,340 / 0.53 = 25,170 um\ :sup:`2`. With a height of
1.4 times the width, the width is (25,170 / 1.4)\ :sup:`1/2` = 134 um and the
height 188 um. The macros are 8 x 702.2 + 2 x 361.2 = 6,340 um\ :sup:`2`. A
bank column of 168 um fits the 188 um height, and the two columns with a 14 um
channel take 47 um of the 134 um width.

The west edge carries 151 pins (14 for each lane, 36 for the chip stream, 52
for the estimate and 35 for the header), at a pitch of about 1.2 um over 188 um.
The north edge carries 90 pins and the south edge 35.

Chip buffer allowance
---------------------

The buffer holds 8 x 256 x 4 = 8,192 chips, and the overflow rule keeps 64 of
them in reserve. The write index may therefore lead the chip port by 8,128
chips. The
chip port starts at est_done. By then the last CES window has used stream chips
up to 2,046, and the correlator and the estimator pipeline add a few tens of
chips. With 100 cycles (200 chips) allowed for them, the lead at the start is
below 2,250 chips. The chip port may then fall a further 8,128 - 2,250 = 5,878,
or about 5,900 chips (3.4 us at 1.728 Gchip/s), behind the input before the
stream is aborted. A demodulator that waited for the
header before it took any chip would need about 19,000 chips, which is why the
chip port itself holds the stream before the payload.

Lane capture
------------

At the pins each lane bit is valid from 250 ps before to 250 ps after the
rising edge of its lane clock. Inside the block a bit can move against its
clock by the 40 ps of mismatch and the 20 ps of spread, which leaves 190 ps on
each side. The flop needs its setup time and 30 ps of setup uncertainty out of
this on one side, and its hold time and 10 ps of hold uncertainty on the
other.

Demodulator ports
-----------------

Each demodulator output must leave the block 380 ps before the next edge. With
up to 350 ps of clock insertion and 30 ps of uncertainty,
941 - 380 - 350 - 30 = 181 ps are left for the clock-to-output delay of the
flop and the wire to the west edge. This is why each output comes straight
from a register of a skid buffer placed next to the pins. A ready input arrives
420 ps after the edge and leaves 941 - 420 - 30 = 491 ps plus the clock
insertion of the capturing flop, which is enough for the skid buffer's select.

IR drop
-------

The limit is 3% per rail, about 19 mV at 0.63 V. Because the block is flat,
the whole limit applies from its M9 supply pins to each cell and macro. The
macros draw 8 x 3 mW + 2 x 2 mW = 28 mW, about 44 mA. One column of four
banks draws 12 mW, or 19 mA, so the path from the M9 pins to the M4 supply pins
of a column must stay below about 1 ohm per rail, not counting the current of
the cells nearby. The cell current comes from the activity of the sustained
workload run.


Implementation figures
======================

This section holds the figures from the runs. Each figure names the run that
produced it. Figures that rest on the typical-only models of the SRAM macros
are marked as estimates.

.. list-table:: Targets and measured figures
   :header-rows: 1
   :widths: 40 25 20 15

   * - Figure
     - Target
     - Measured
     - Run
   * - Cells after synthesis, with F
     - About 50,000, F from 4 to 12
     - 59,335 at F = 4 (67,285 at F = 8, run 0)
     - 26
   * - Core outline and utilization
     - 134 um x 188 um, 53%
     - 143.046 um x 200.34 um, 54.28% with taps and spares
     - 26
   * - Gap between the bank columns
     - 14 um or more, or pin access only
     - 14.04 um, with rows and taps
     - 2 (outline fixed since)
   * - Setup and hold slack, ``func``, SS to FF (estimate)
     - 0 ps or more
     - setup +31.2 ps, hold +6.5 ps
     - 26
   * - Setup and hold slack, ``shift``
     - 0 ps or more
     - setup +264.3 ps, hold +8.0 ps
     - 26
   * - core_clk insertion delay and skew, SS and FF
     - 350 ps, 80 ps
     - 311.9 and 227.8 ps, 44.5 and 43.4 ps
     - 26
   * - Lane clock insertion, spread and mismatch, worst lane, SS and FF
     - 120 ps, 20 ps, 40 ps
     - 84.0, 0.7, 18.1 ps and 50.6, 0.8, 17.1 ps
     - 26
   * - SLVT share of instances
     - 35% or less
     - 10.3%
     - 26
   * - Static IR drop, each rail (estimate)
     - 3% or less
     - 1.28%
     - 26
   * - Throughput (chips_per_cycle)
     - 2 per cycle, sustained
     - 2.0000 with the lanes at 864 MHz
     - 26, bench run throughput
   * - Frequency loop latency
     - 18 cycles or fewer
     - 16 cycles with a pair in every cycle; at most 18 asserted on every update
     - 26, every bench run
   * - Header latency, last chip to the 33rd byte
     - 43 to 61 cycles
     - 50.4 to 53.7 cycles over 35 headers
     - 26, the twelve bench runs of the sign-off
   * - Scan chain lengths
     - 16 chains
     - 12 on core_clk of 858 or 859 flops, 136 on each lane clock, 234 on hclk
     - 26
