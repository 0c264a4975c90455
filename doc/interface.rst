===========================================
bimini-cir interface and register datasheet
===========================================

1 Overview
==========

bimini-cir is one analysis channel of the tester's analysis ASIC. It accumulates
the Ipatov preamble of an 802.15.4z HRP frame from the capture front end's
sample stream, correlates it with the preamble code into a channel impulse
response (CIR), cross-correlates the scrambled timestamp sequence (STS) over a
window of lags, finds the first path of both CIRs to 1/64 sample, checks the
pulse shape against a reference template, and streams one record per frame to
the host. Settings, code, STS signs and the template arrive as packets on a
command stream.

This document gives what is seen at the ports. Everything that a testbench
needs to predict the result stream bit for bit from the command and sample
streams is stated here. Figures depend on the sizing parameter ``LANES``
(sign-and-add lanes per slice), which is 16 in this release. The STS window
holds ``4 * LANES`` lags.

2 Ports
=======

2.1 Port list
-------------

The top-level ports are listed below. All are synchronous to the clock given,
except the clocks, the resets and the static test inputs.

=================== ===== ====== =========== =======================================
Port                Dir   Width  Clock       Function
=================== ===== ====== =========== =======================================
core_clk            in    1      ..          Core clock, 140 MHz
smp_clk             in    1      ..          Sample clock, 124.8 MHz
host_clk            in    1      ..          Host clock, 100 MHz
scan_clk            in    1      ..          Scan shift clock, 25 MHz
core_rst_n          in    1      async       Core reset, active low
smp_rst_n           in    1      async       Sample-side reset, active low
host_rst_n          in    1      async       Host-side reset, active low
sample_data         in    128    smp_clk     Eight complex samples
sample_valid        in    1      smp_clk     sample_data holds a word
sample_frame        in    1      smp_clk     Frame marker, qualified by sample_valid
cmd_tdata           in    32     host_clk    Command stream data
cmd_tvalid          in    1      host_clk    Command stream valid
cmd_tlast           in    1      host_clk    Last word of a packet
cmd_tready          out   1      host_clk    Command word accepted
res_tdata           out   64     host_clk    Result stream data
res_tvalid          out   1      host_clk    Result stream valid
res_tlast           out   1      host_clk    Last beat of a record
res_tready          in    1      host_clk    Host takes the beat
test_mode           in    1      static      Scan test mode, 0 in operation
scan_en             in    1      scan_clk    Scan shift enable, 0 in operation
scan_in             in    8      scan_clk    Scan chain inputs
scan_out            out   8      scan_clk    Scan chain outputs
=================== ===== ====== =========== =======================================

The command and result streams follow AXI4-Stream. A word or beat moves on a
rising host_clk edge where valid and ready are both high. Once res_tvalid is
high, res_tdata, res_tlast and res_tvalid hold until the beat moves or a reset
of the host side (section 6) clears them. The block
never waits for res_tready before raising res_tvalid, and cmd_tready may be low
while cmd_tvalid is high for as long as the block needs.

2.2 Sample word
---------------

One word holds samples 0 to 7, sample 0 being the earliest. Sample s occupies
bits ``16s+15 : 16s`` of sample_data, with its in-phase part I in bits
``16s+7 : 16s`` and its quadrature part Q in bits ``16s+15 : 16s+8``. Both are
signed two's complement from -128 to 127.

The front end may drop sample_valid in any cycle. Only words with sample_valid
high count as words. sample_frame is read only when sample_valid is high.

3 Operation
===========

3.1 Frame sequence
------------------

The block is disarmed after reset. An ARM packet arms it. While armed, the
first word that carries a frame marker and is accepted starts a frame (section
3.3). The marker word is word 0 of the frame and sample 0 of that word is frame
sample 0. The marker therefore marks the first sample of the first preamble
symbol that the block accumulates, and the host places it on a symbol boundary
of its choice. Frame sample q is sample ``q mod 8`` of frame word
``floor(q / 8)``.

A frame consists of the words below, counted from the marker word.

=========== ========================================== ===============================
Part        Words                                      Use
=========== ========================================== ===============================
ACC         N_ACC x N_SYM                              Ipatov accumulation
SKIP        SKIP_WORDS                                 Ignored
span i      SPAN_WORDS, for i = 0 to STS_SEGS - 1      STS correlation
gap         GAP_WORDS, between consecutive spans       Ignored
=========== ========================================== ===============================

SKIP, spans and gaps are present only when STS_SEGS is above 0. The frame
length is

``FRAME_WORDS = N_ACC * N_SYM + (STS_SEGS > 0 ? SKIP_WORDS + STS_SEGS * SPAN_WORDS + (STS_SEGS - 1) * GAP_WORDS : 0)``

and the frame ends with its last word. Words that arrive after the frame's last
word and before the block accepts the next marker are dropped at the input.
After the last word the block saves the STS lags, correlates the preamble, finds
the first paths, checks the pulse and outputs the record (section 5). It then arms again
if the ARM count allows, and the next marker can be accepted.

3.2 Minimum frame spacing
-------------------------

The frame spacing is the time from the smp_clk edge that samples a frame's last
word to the edge that samples the next frame's marker. With res_tready held
high and arming continuous, a marker is accepted whenever the spacing is at
least ``T_MIN``:

``T_MIN = C_POST * 7.1428 ns + 8 * 8.0128 ns``

``C_POST = C_CORR + C_SAVE + C_FP + C_OUT + 64`` core_clk cycles, where, with
``P = floor(LANES / 2)`` and ``B`` the number of beats of the frame record,

=========== ============================================================ =====================
Term        Core cycles                                                  N_SYM 128, 16 lanes
=========== ============================================================ =====================
C_CORR      ceil(N_SYM / P) * (N_SYM + P - 1)                            2,160
C_SAVE      4 * LANES + 16 when STS_SEGS > 0, else 0                     80
C_FP        4 * N_SYM + 8 * LANES + 2 * FP_WIN + 400                     1,104 (FP_WIN 32)
C_OUT       2 * B + 32                                                   2,218 (4 segments)
=========== ============================================================ =====================

With N_SYM 128, 16 lanes, four STS segments and FP_WIN 32, C_POST is 5,626
cycles and T_MIN is 40.25 us. C_CORR is set by the two macro ports of each
slice, and C_OUT by the output buffer, which takes one beat in every second
core cycle.

When the host stalls the result stream, the record takes longer and a marker
that comes before the block is armed again is refused and counted (section
3.3). The block arms again at the latest when the record's last beat has been
taken, and a marker 300 ns after that beat is accepted if the ARM count allows
and no packet waits.

3.3 Marker acceptance
---------------------

Acceptance is decided in the smp_clk domain, which sees the core's armed state
through a two-stage synchronizer. A marker that comes at least 300 ns after
both the ARM packet's last word is accepted at cmd_tready and the last beat of
every record produced before the ARM (those of STATUS packets sent ahead of it
among them) has left the result stream is accepted. A marker that comes before
the ARM packet's last word is accepted is refused. In between, either outcome
is allowed. A marker is accepted when that view says armed and no frame has
been accepted since the block was last armed. Every
other marker is refused: a marker while disarmed, while a frame is in progress,
during its processing or output, or within the synchronizer's delay after
arming. A refused marker's word is treated like any other word: it belongs to
the frame in progress or is dropped.

Each frame record carries the number of markers refused between the previous
accepted marker (or the release of smp_rst_n or core_rst_n, whichever is
later) and the frame's own marker, saturated at 255. Markers seen while the
sample side is in reset are not counted.

3.4 Timestamp
-------------

A 40-bit counter in the smp_clk domain counts smp_clk edges. It is cleared by
smp_rst_n alone. If smp_rst_n rises at least 1 ns away from a rising edge of
smp_clk, and the marker is sampled at the port on the n-th rising edge after
that, the frame's timestamp is ``n - 3``, modulo 2^40. core_rst_n and
host_rst_n do not touch the counter.

3.5 Bank use
------------

Each slice memory holds two banks. A bank bit is toggled when a marker is
accepted. The frame accumulates into its bank and writes its CIR into the
other bank, which the previous frame had accumulated into. This is internal
and not visible at the ports, except that no result depends on an earlier
frame.

4 Commands
==========

4.1 Packets
-----------

The command stream carries packets. A packet is the words up to and including
one with cmd_tlast high. Its first word is a header:

=========== ======= ================================================
Bits        Field   Meaning
=========== ======= ================================================
31:24       OPCODE  Packet type
23:18       ..      Reserved, ignored
17:16       ARG     Segment number for SIGNS, else ignored
15:0        LENGTH  Payload words that follow the header
=========== ======= ================================================

The opcodes and their payload lengths are these.

======= =========== ====== ===================================================
OPCODE  Name        LENGTH Effect
======= =========== ====== ===================================================
0x01    CONFIG      5      Frame settings (4.2), staged and taken at the end
0x02    CODE        8      Ipatov code, 128 ternary chips (4.3)
0x03    SIGNS       128    STS signs of one segment, 4,096 pulses (4.4)
0x04    TEMPLATE    4      Reference pulse, 16 taps (4.5)
0x10    ARM         1      Arm for a number of frames (4.6)
0x11    DISARM      0      Disarm
0x12    STATUS      0      Append a status record to the result stream (5.4)
======= =========== ====== ===================================================

A packet is malformed if its opcode is not in the table, if LENGTH differs from
the table, if cmd_tlast comes before the header plus LENGTH words, if cmd_tlast
is missing on that word, or, for CONFIG, if a field is out of range. A
malformed packet is discarded up to and including its cmd_tlast word, and the
command error count goes up by one. Its effect depends on when the fault shows:

- Wrong opcode or LENGTH: nothing is written.
- CONFIG with any fault: the previous settings stay in force and keep their
  validity, because the payload is staged.
- CODE, SIGNS or TEMPLATE with a correct header but cmd_tlast early or late:
  the words received so far may already be written, so the target (the code,
  that sign segment, or the template) is marked invalid. ARM is refused while a
  target that it needs (section 4.6) is invalid, until a well-formed packet
  loads it again.
- ARM, DISARM or STATUS: no effect.

4.2 CONFIG payload
------------------

Payload words 0 to 4 hold the frame settings. Reserved bits are ignored.

====== ====== ============ ============== ====================================
Word   Bits   Field        Range          Meaning
====== ====== ============ ============== ====================================
0      7:0    N_SYM        16 to 128      Words per preamble symbol
0      14:8   K            1 to 127       Code length in chips
0      15     L16          0 or 1         Spreading: 0 for L = 4, 1 for L = 16
0      26:16  N_ACC        1 to 1,024     Symbols accumulated
1      2:0    STS_SEGS     0 to 4         STS segments, 0 for none
1      28:16  STS_PULSES   1 to 4,096     Pulses per segment
2      15:0   SKIP_WORDS   0 to 65,535    Words from ACC end to span 0
2      29:16  SPAN_WORDS   16 to 16,383   Words per STS span
3      15:0   GAP_WORDS    0 to 65,535    Words between spans
3      25:16  STS_W0       0 to 1,023     First STS lag, in samples
4      7:0    FP_THR       0 to 255       First-path threshold, 1/256 of peak
4      15:8   FP_WIN       1 to 255       First-path search window, taps
4      23:16  PC_THR       0 to 255       Pulse-check pass level, 1/256
4      27:24  PC_OFF       0 to 15        Pulse window start before the peak
====== ====== ============ ============== ====================================

A CONFIG is also out of range if ``(L / 4) * K > N_SYM``. STS_PULSES and
SPAN_WORDS are checked only when STS_SEGS is above 0. SKIP_WORDS, GAP_WORDS
and STS_W0 have no range limit other than their width.

4.3 CODE payload
----------------

Chip k (k from 0 to 127) is in payload word ``floor(k / 16)``, bits
``2(k mod 16)+1 : 2(k mod 16)``. The value 01 is +1, 11 is -1, and 00 and 10
are 0. Chips at k of K and above are not used.

4.4 SIGNS payload
-----------------

The header's ARG field gives the segment g. The sign of pulse n (n from 0 to
4,095) is in payload word ``floor(n / 32)``, bit ``n mod 32``: 0 for +1 and 1
for -1. Pulses at n of STS_PULSES and above are not used.

4.5 TEMPLATE payload
--------------------

Tap i (i from 0 to 15) of the reference pulse is a signed 8-bit value in
payload word ``floor(i / 4)``, bits ``8(i mod 4)+7 : 8(i mod 4)``.

4.6 ARM, DISARM and STATUS
--------------------------

ARM's payload bits 15:0 give the number of frames to accept, 0 meaning no
limit. Bits 31:16 are ignored. ARM succeeds when the settings, the code and the template are valid and
the signs of every segment below STS_SEGS are valid. Otherwise it is refused,
the arm refusal count goes up by one and the block stays disarmed. After a
successful ARM the block accepts one marker, processes that frame and arms
again, until the count is reached. It then disarms.

DISARM disarms the block. STATUS appends a status record (5.4).

4.7 When packets execute
------------------------

Packets execute one at a time, in order, and only between frames. While a frame
is in progress (from its accepted marker to the hand-over of its record's last
beat to the result path) the block takes no command word, and cmd_tready stays
low once the command buffer is full. A STATUS packet executes only when its
record can enter the result buffer, so while the host stalls the result stream
the packets behind it wait.

A packet that arrives while the block is armed, malformed or not, disarms it
before the packet executes. A marker that comes more than 300 ns after the packet's first word is
accepted at cmd_tready is refused. A marker that comes earlier may still be
accepted, and that frame then runs to completion before the packet executes.
Either outcome is allowed in that window. The block stays disarmed until an ARM
packet executes.
This covers the cases where requests meet:

=================================== =================================================
Case                                Outcome
=================================== =================================================
Any packet during a frame           Waits; the block does not arm again after the
                                    frame, and the packet executes after the
                                    frame's record
ARM or DISARM mid-frame             As above; ARM then starts a new count
Packet while armed, no frame        Block disarms, then the packet executes
Marker in the same window           That frame completes first, then the packet
SIGNS while the STS reads signs     Cannot occur: packets wait for the frame
CODE, TEMPLATE, CONFIG in a frame   Cannot change it: packets wait for the frame
Marker while busy or disarmed       Refused and counted (3.3)
Host stalls the result stream       Record output slows; later markers refused
Malformed packet                    Discarded and counted (4.1)
=================================== =================================================

The command error count and the arm refusal count saturate at 65,535. Both are
cleared by core_rst_n and after a status record reports them.

5 Results
=========

5.1 Accumulation and Ipatov CIR
-------------------------------

Let x[q] be frame sample q as a complex value, ``L`` the spreading (4 or 16),
``N = N_SYM`` and ``M = 8 * N`` the CIR length. The accumulated symbol is

``A[p] = sum over n from 0 to N_ACC - 1 of x[n * M + p]``, for p from 0 to M - 1,

which is exact in 24-bit I and Q. With ``c[k]`` the code chips, the Ipatov CIR is

``C[l] = sum over k from 0 to K - 1 of c[k] * A[(l + 2 * L * k) mod M]``, for l from 0 to M - 1.

Each of I and Q is computed exactly and then saturated to the 24-bit range
-8,388,608 to 8,388,607. The record's IP_SAT flag is set when any part of any
tap saturated.

5.2 STS CIR
-----------

Span i starts at frame word ``N_ACC * N + SKIP_WORDS + i * (SPAN_WORDS + GAP_WORDS)``.
Let y_i[q] be sample q of span i for q below ``8 * SPAN_WORDS``, and 0 beyond.
With ``s[i][n]`` the sign of pulse n of segment i (+1 or -1), ``P_S = STS_PULSES``
and ``W0 = STS_W0``, the STS CIR is

``S[j] = sum over i below STS_SEGS, n below P_S of s[i][n] * y_i[16 * n + W0 + j]``, for j from 0 to 4 * LANES - 1.

STS lag j corresponds to sample W0 + j of each span, so pulses are 16 samples
apart. Each of I and Q is saturated to 24 bits, and STS_SAT is set as for the
Ipatov CIR. With the limits of section 4.2 the STS sum needs 23 bits and never
saturates.

5.3 First path and pulse check
------------------------------

The first path is found in the same way in the Ipatov CIR (M taps, circular)
and the STS CIR (``4 * LANES`` taps, not circular), using FP_THR and FP_WIN.

1. Each tap's magnitude is ``m = max(|I|, |Q|) + floor(min(|I|, |Q|) / 2)``
   (25 bits).
2. The peak p is the lowest tap index with the largest m.
3. The threshold is ``T = floor(m[p] * FP_THR / 256)``.
4. The search window has ``W = min(FP_WIN, M - 1)``, with M the length of the
   CIR searched. For the Ipatov CIR its
   positions are ``p - W`` to ``p`` modulo M, in that order. For the STS CIR
   they are ``max(0, p - W)`` to ``p``.
5. k is the first window position with ``m[k] >= T``. One exists, since
   ``m[p] >= T``.
6. If k is the window's first position, ``D = 0``. Otherwise, with
   ``m0 = m[k - 1]`` (modulo M for the Ipatov CIR), which is below T,
   ``D = floor(64 * (m[k] - T) / (m[k] - m0))``, from 0 to 63.
7. The first path is ``FP = 64 * k - D`` in 1/64 sample, taken modulo 64 * M
   for the Ipatov CIR.

The FP_OUT flag is set when STS_SEGS is above 0 and
``((floor(FP_IP / 64) - W0) mod M) >= 4 * LANES``, that is, when the Ipatov
first path lies outside the STS window. This compares like with like when the
span start lies a whole number of symbols after the marker.

The pulse check compares 16 Ipatov CIR taps around the peak with the template
t[i]:

1. ``c[i] = C[(p - PC_OFF + i) mod M]`` for i from 0 to 15.
2. s is the smallest shift from 0 up such that every ``I >> s`` and ``Q >> s``
   of these taps lies in -2,048 to 2,047 (arithmetic shift, rounding down).
   I' and Q' are the shifted values.
3. ``X = sum of I'[i] * t[i]``, ``Y = sum of Q'[i] * t[i]``, ``U = X^2 + Y^2``,
   ``E = sum of (I'[i]^2 + Q'[i]^2)``, ``G = sum of t[i]^2``, ``V = E * G``.
4. ``PQ = 0`` if V is 0, else ``min(255, floor(256 * U / V))``.
5. PULSE_OK is set when ``PQ >= PC_THR``.

PQ is the squared normalized cross-correlation in 1/256. A reference pulse
correlation of 0.8 gives PQ 163, so PC_THR 163 passes correlations of 0.798
and above.

5.4 Record formats
------------------

Every record is a packet on the result stream, res_tlast marking its last beat.
A frame record has five header beats, then the M Ipatov taps in lag order, then,
when STS_SEGS is above 0, the ``4 * LANES`` STS taps in lag order.

================= ======== ================ ===============================================
Beat              Bits     Field            Meaning
================= ======== ================ ===============================================
0                 63:56    TYPE             0xF1
0                 55:48    FLAGS            Table below
0                 47:40    REFUSED          Markers refused before this frame (3.3)
0                 39:0     TIMESTAMP        Marker timestamp (3.4)
1                 63:48    SEQUENCE         Frames accepted since core_rst_n, from 0, modulo 2^16
1                 47:32    FP_IP            Ipatov first path, 1/64 sample
1                 31:16    FP_STS           STS first path, 1/64 sample, 0 without STS
1                 15:8     PQ               Pulse check figure
2                 41:32    PEAK_IP          Ipatov peak index
2                 24:0     MAG_IP           Ipatov peak magnitude
3                 38:32    PEAK_STS         STS peak index, 0 without STS
3                 24:0     MAG_STS          STS peak magnitude, 0 without STS
4                 10:0     TAPS_IP          M
4                 22:16    TAPS_STS         4 * LANES, or 0 without STS
4                 62:40    CLIPPED          Clipped sample values of the frame (below)
tap               63:60    KIND             0x1 Ipatov tap, 0x2 STS tap
tap               57:48    INDEX            Lag l or j
tap               47:24    Q                Tap Q, 24-bit signed
tap               23:0     I                Tap I, 24-bit signed
================= ======== ================ ===============================================

Bits not listed are 0. The flags are these.

====== ========= ========================================================
Bit    Name      Set when
====== ========= ========================================================
48     IP_SAT    An Ipatov tap saturated
49     STS_SAT   An STS tap saturated
50     FP_OUT    The Ipatov first path lies outside the STS window
51     PULSE_OK  The pulse check passed
52     STS       The frame had STS spans
53     ABORTED   smp_rst_n cut the frame short (section 6)
54     CLIP      CLIPPED is above 0
====== ========= ========================================================

CLIPPED counts the I and Q values equal to -128 or +127 in the words that the
frame takes from the sample buffer, from the marker word through the frame's
last word, skip and gap words included. Each word holds 16 values, and the
longest frame that CONFIG allows takes 458,744 words, so CLIPPED is at most
7,339,904 and never saturates. Bit 63 of beat 4 is 0. CLIPPED and CLIP are
given from release 1.1 on. Release 1.0 gives 0 in both.

An aborted frame's record has only the five header beats, with TYPE, REFUSED,
TIMESTAMP and SEQUENCE filled in, FLAGS holding ABORTED and, if STS_SEGS is
above 0, STS, and every other field 0, CLIPPED and CLIP among them. An aborted frame counts in SEQUENCE and
against the ARM count like any other accepted frame.

A status record is one beat.

====== ========= ========================================================
Bits   Field     Meaning
====== ========= ========================================================
63:56  TYPE      0x5A
48     CFG_OK    Settings valid
49     CODE_OK   Code valid
50     TPL_OK    Template valid
54:51  SIGN_OK   Sign segment 3 to 0 valid
47:32  CMD_ERR   Malformed packets since the last status record
31:16  ARM_REF   Refused ARM packets since the last status record
15:0   FRAMES    SEQUENCE that the next frame will carry, modulo 2^16
====== ========= ========================================================

Records leave in the order in which they were produced.

6 Resets
========

Each functional domain has its own reset. core_rst_n is asserted
asynchronously in every domain and released on a clock edge of each domain.
smp_rst_n and host_rst_n are sampled on the clock of each domain that they
reach, so they are asserted and released there on a clock edge, two to three
edges after the pin changes. Each reset must be held low for at least 40 ns,
four periods of host_clk, the slowest clock that any reset reaches, with all
three functional clocks running. The length is needed because smp_rst_n and
host_rst_n are sampled. A shorter pulse, or one during which a clock stops,
may be missed by a domain that the reset reaches.

============= =========================================================================
Reset         Effect
============= =========================================================================
core_rst_n    All core logic. Settings, code, template and signs become invalid,
              the block disarms, a frame in progress is abandoned without a record,
              SEQUENCE, the command counts and the refused-marker count restart
              at 0. The sample buffer, the command
              buffer and the result buffer are emptied on both sides. The
              timestamp counter keeps running.
smp_rst_n     The timestamp counter restarts, the sample buffer is emptied on both
              sides, and the refused-marker count restarts. A frame that is still
              taking samples is abandoned, and the block sends its ABORTED record
              and then arms again as its ARM count allows. A frame that has taken
              all its samples completes normally. A frame whose last word is
              sampled 64 ns or more before smp_rst_n falls has taken all its
              samples, and one with a later last word may be abandoned. A marker
              sampled less than 50 ns before smp_rst_n falls may be lost with the
              sample buffer, with no record and no step of SEQUENCE or of the ARM
              count.
host_rst_n    The command buffer is emptied on both sides, and a partly received
              packet is dropped without counting an error. If that packet was a
              CODE, SIGNS or TEMPLATE packet, its target is marked invalid. A
              packet that arrived while the block was armed may have disarmed it
              before the reset dropped it. Records waiting in the result buffer
              are dropped, with the rest of a record being output. A frame whose
              record has not begun to enter the buffer sends it whole. The first
              command word after the reset starts a new packet. Other settings
              and frames are not affected. host_rst_n is the reset of both
              streams, so the host holds cmd_tvalid low while it is asserted.
============= =========================================================================

No port accepts a transfer while the logic behind it is in reset. cmd_tready
and res_tvalid go low as soon as host_rst_n or core_rst_n is asserted, without
waiting for a host_clk edge. They stay low while the reset is asserted and on
the first two rising host_clk edges after its release. Sample words are
ignored, and markers neither accepted nor counted, while smp_rst_n or
core_rst_n is asserted. If the release is at least 1 ns away from a rising
smp_clk edge, markers sampled on the first two rising edges after it are
ignored as well, and later ones are counted or accepted as in section 3.3.
After smp_rst_n alone, or host_rst_n alone that dropped no packet, a block
that was armed with no frame in progress accepts a marker that comes 300 ns
or more after the release.

7 Test mode
===========

In operation test_mode and scan_en are 0. With test_mode at 1, scan_clk clocks
every flop and every memory in place of the three functional clocks, and every
reset is held inactive, except that a low host_rst_n still holds cmd_tready and
res_tvalid low. With scan_en at 1 as well, the eight scan chains shift
from scan_in to scan_out. Chains 0 to 3 pass through the four slices in series
and chains 4 to 7 hold the top's own flops. scan_in and scan_en have an input
budget of 10 ns and scan_out an output budget of 10 ns against scan_clk.

Test mode opens every clock gate inside the units, including those of each
sample, command and result FIFO entry, so that capture clocks every flop.
With test_mode at 1 and scan_en at 0 every FIFO entry therefore loads on each
scan_clk edge, and only a one-word packet or record passes the FIFOs intact.
Functional traffic in test mode is limited to such single words. The host
holds cmd_tdata and cmd_tlast after each word and sends the next word no
sooner than 100 scan_clk cycles later.
