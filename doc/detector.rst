=====================================================
Burst path: reading, derotation, detection, soft bits
=====================================================

The burst path takes the bursts of one burst-buffer half, decides for each burst whether it
is GMSK or 8PSK, estimates a five-tap channel for the equalizer and stores the equalizer's
soft bits in the deinterleave store. It consists of four units on the core clock, which
are ``burst_reader``, ``derotator``, ``blind_detector`` and ``softbit_writer``. The
bit-exact reference is ``model/modem.py``.

1 Burst model
=============

1.1 Burst layout
----------------

A burst is 156 samples, one for each symbol. Symbol 0 is the first tail symbol. The layout
follows 3GPP TS 45.002 "Multiplexing and multiple access on the radio path", section 5.2.3,
as listed in the following table.

=========  ==========  =================================================
Symbols    Content     Bits
=========  ==========  =================================================
0..2       tail        GMSK 0, 8PSK (1,1,1)
3..60      data        soft-bit index j = 0..57 (GMSK), 0..173 (8PSK)
61..86     training    training sequence, code 0..7
87..144    data        j = 58..115 (GMSK), 174..347 (8PSK)
145..147   tail        as above
148..155   guard       no symbol
=========  ==========  =================================================

The soft-bit index j counts data and stealing bits in transmission order. The stealing bits
of a GMSK burst are j = 57 and 58, next to the training sequence. The places of the 8PSK
stealing bits and of all other coded bits are given in *Channel decoding*, section 2.3. An 8PSK symbol carries bits 3s, 3s + 1 and 3s + 2 of its half.

1.2 Derotated-domain symbols
----------------------------

After derotation (section 2) every burst is modelled as

.. math::

   y_n = \sum_{k=0}^{4} h_k x_{n-k} + w_n

with the derotated-domain symbols x_n listed in the following table.

==========  =========================================================================
Symbols     x_n
==========  =========================================================================
GMSK        1 - 2 d_n, where d_n is the burst bit before differential encoding
8PSK        exp(j 2 pi l / 8), l from the Gray map of 3GPP TS 45.004 "Modulation", section 3
training    1 - 2 b_m at symbol 61 + m, for both modulations
==========  =========================================================================

The Gray map gives l = 0 to 7 for the bit triples 111, 011, 010, 000, 001, 101, 100, 110.
An 8PSK training bit 0 is sent as 111 (l = 0) and a bit 1 as 001 (l = 4), so the
training symbols are +1 and -1 under both hypotheses. GMSK reaches the same form because
its differential encoding (3GPP TS 45.004, section 2) cancels in the main Laurent component,
whose symbol is j^n (1 - 2 d_n) once the modulator's start phase is fixed.

The effective tap h_k is the physical response g_k of pulse and channel, times
exp(-j k theta). Tap index k is the delay in symbols.

1.3 Stimulus model
------------------

``modem.burst_samples(bits, tsc, modulation, channel, noise, seed)`` produces the 156 samples
of a burst for the testbenches, in the following steps.

1. The bits are placed as in section 1.1 and modulated. GMSK is differentially encoded and
   its main Laurent component is formed. 8PSK is Gray mapped and rotated by 3 pi / 8 per
   symbol.
2. The symbols pass the Laurent main pulse of the GMSK pulse (BT 0.3), sampled at the symbol
   instants and normalized to its peak, 0.281, 1, 0.281 at delays 0, 1 and 2. The samples two
   symbols from the peak are below 0.001 and are left out.
3. The five-tap channel (delays 0 to 4) follows. A tap of 1.0 gives 512 LSB at the pulse
   peak.
4. Gaussian noise with the given standard deviation per component (LSB) is added from a
   PCG64 generator seeded with ``seed``.
5. Each component is rounded half up and saturated to -2048..2047.

A channel whose taps 3 and 4 are zero keeps the whole response within the five estimated
taps. Longer channels leave part of the response to the noise.

2 Derotation
============

Sample n of a burst is multiplied by exp(-j p pi / 8), with the phase index p = 4n mod 16
for GMSK (theta = pi / 2) and p = 3n mod 16 for 8PSK (theta = 3 pi / 8). The table holds
C[p] = round(64 cos(p pi / 8)) and S[p] = round(64 sin(p pi / 8)), as the following table
lists.

=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
p      0     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
C[p]   64    59    45    24    0     -24   -45   -59   -64   -59   -45   -24   0     24    45    59
S[p]   0     24    45    59    64    59    45    24    0     -24   -45   -59   -64   -59   -45   -24
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

With I and Q the 12-bit two's complement input, the output is

.. code-block:: text

   I' = (I * C[p] + Q * S[p] + 32) >>> 6
   Q' = (Q * C[p] - I * S[p] + 32) >>> 6

where >>> is an arithmetic shift (floor). I' and Q' are 13-bit two's complement in the range
-2880..2880 and never saturate. GMSK uses only p = 0, 4, 8 and 12 and is therefore exact,
including +2048 for a negated -2048. The table error of the 8PSK phases is below 0.6 % in
gain and 0.4 degrees in angle.

``derotator`` computes the 8PSK product as seven shift-and-add steps over the signed digits
of C[p] and S[p] (64, 59 = 64 - 4 - 1, 45 = 64 - 16 - 4 + 1, 24 = 32 - 8), one step per
cycle with one three-input adder for each output. A GMSK sample takes a single step at weight
1. The ports are listed in the following table.

=============  =====  =====  ==================================================
Port           Dir    Width  Meaning
=============  =====  =====  ==================================================
clk            in     1      core clock
rst_n          in     1      core reset, asynchronous, active low
in_valid       in     1      sample present
in_modulation  in     1      0 GMSK, 1 8PSK
in_symbol      in     4      n mod 16
in_i, in_q     in     12     sample, two's complement
out_valid      out    1      result present, in input order
out_i, out_q   out    13     derotated sample, two's complement
=============  =====  =====  ==================================================

A GMSK sample is accepted in every cycle and appears 3 cycles later. An 8PSK sample appears
9 cycles later and must be followed by 6 cycles without input, because the input register
is held during the steps.

3 Blind detection
=================

3.1 Channel estimate
--------------------

Both hypotheses are evaluated on the same samples with the same training signs
t_m = 1 - 2 b_m, where b_m is bit m of the training sequence. The central 16 symbols
(m = 5..20) have a periodic autocorrelation that is zero at shifts 1 to 4 for all eight
codes, and the first and last five symbols repeat them cyclically, so correlation alone
gives the taps without bias.

.. code-block:: text

   A_k = 8 + sum_{i=0..15} y_{66+i+k} * t_{5+i}      17-bit signed, k = 0..4
   h_k = A_k >>> 4                                   13-bit signed

The initial 8 rounds h_k half up. Taps are in units of one derotated-sample LSB and
never saturate (at most 2880 in magnitude).

3.2 Fit and decision
--------------------

The fit is the sum of absolute residual components over the 22 positions whose five taps all
see training symbols. It needs no multiplier and ranks the hypotheses as the residual
energy does.

.. code-block:: text

   e_n = y_n - sum_{k=0..4} h_k * t_{n-61-k}         16-bit signed, n = 65..86
   F   = sum_{n=65..86} |Re e_n| + |Im e_n|          20-bit unsigned, at most 760,320

The burst is taken as 8PSK when F(8PSK) < F(GMSK). On equal fits, a silent burst for
example, it is taken as GMSK. The taps and both fits of the decision go to the equalizer.
The fit of the chosen hypothesis measures the noise.

3.3 Sequence and timing
-----------------------

``blind_detector`` runs four passes: GMSK correlation, GMSK fit, 8PSK correlation and 8PSK
fit. A correlation pass reads samples 66 to 85, a fit pass samples 65 to 86. Each sample is
derotated under the pass's hypothesis and then takes five steps, one for each tap, on one
adder for each component. Requests are 5 cycles apart under GMSK and 7 under 8PSK. The GMSK
taps are kept after the second pass. A detection takes 553 cycles. During the first passes
the unit also divides the slot s = 4 channel + place by 9 (repeated subtraction, at most 42
steps) to give the soft-bit store location of section 5.

The ports are listed in the following table. Detector outputs are held from ``detect_valid``
until the transfer (``detect_valid`` and ``detect_ready`` high), and the next burst is
accepted only after it.

=====================  =====  =========  ===================================================
Port                   Dir    Width      Meaning
=====================  =====  =========  ===================================================
clk, rst_n             in     1          core clock and reset
scan_en                in     1          test enable of the clock gates
burst_abort            in     1          drop the burst in work, return to idle
start_valid            in     1          burst to detect (taken when start_ready is high)
start_ready            out    1          detector idle
start_channel          in     7          12 timeslot + carrier
start_place            in     2          place in the block
start_tag              in     2          block tag
start_tsc              in     3          training-sequence code
sample_read_valid      out    1          sample request, from a flop
sample_read_symbol     out    8          symbol n, from a flop
sample_valid           in     1          raw sample, 4 cycles after its request
sample_i, sample_q     in     12         raw sample
detect_valid           out    1          result held
detect_ready           in     1          result taken
detect_modulation      out    1          0 GMSK, 1 8PSK
detect_tap_i, _q       out    5 x 13     h_0..h_4, signed
detect_fit_gmsk        out    20         F(GMSK)
detect_fit_8psk        out    20         F(8PSK)
detect_channel         out    7          as started
detect_place           out    2          as started
detect_tag             out    2          as started
detect_tsc             out    3          as started
detect_bank            out    4          s mod 9
detect_row_base        out    10         22 (s div 9)
=====================  =====  =========  ===================================================

4 Burst reading
===============

4.1 Order
---------

``burst_reader`` takes a half from the timeslot handshake when ``half_valid`` is high and the
front end is up. It reads the header words of the twelve slots in the order i = 0..11, slot
i in buffer i mod 4 at slot position i div 4 (carrier 3 (i mod 4) + i div 4), header word at
address 512 h + 160 (i div 4). Each header is handled as the following table lists.

================================  ==============================================================
Header                            Action
================================  ==============================================================
idle                              none, next slot
absent                            absent record
present, channel's block pending  dropped and recorded absent
present                           detector started, recorded after its soft bits are written
================================  ==============================================================

The drop query presents the channel from a flop and takes the tracker's answer one cycle
later. Records leave in slot order. An absent record is therefore handed on only when no
present burst of the half is still in flight (started but not yet recorded). The half
is released with ``half_done`` once all twelve slots are handled and the last record is
taken.

4.2 Buffer sharing
------------------

The next header is read only when the detector is idle, so a header read and a detection
never meet in one buffer. The detector's burst and the equalizer's burst are normally in
neighbouring buffers. Idle slots can bring a burst into the buffer of the burst still in the
equalizer, four places earlier, and its header then waits until the equalizer has sent the
last soft value of its burst. Port B of a buffer is therefore used by only one unit at a
time, the header reader, the detector or the equalizer.

4.3 Sample ports
----------------

The detector's requests and the equalizer's requests are each routed to the buffer of their
own burst (the reader keeps both locations). Data returns from the wrapper 3 cycles after the
request and is registered once more. The equalizer's samples then pass a ``derotator`` with
the burst's modulation, so they reach the equalizer 7 cycles (GMSK) or 13 cycles (8PSK) after
the request. The equalizer's 8PSK requests must be at least 7 cycles apart.

4.4 Loss of the front end
-------------------------

When ``fe_up`` falls while a half is held or offered, the reader pulses ``burst_abort``,
and the detector, the equalizer and the soft-bit writer drop the burst in work and write no
record for it. The reader then stops, waits 20 cycles for its pipelines to drain, pulses
``half_done`` if a half was offered, and waits for ``fe_up``. A record that waits for the
tracker is dropped too. It is not offered in the abort cycle, in which the reader clears
its count of bursts in flight, so every burst counted before the abort ends without a
``burst_recorded`` pulse.

4.5 Ports
---------

The ports of ``burst_reader`` are listed in the following table.

=====================================  ===  ==========  ========================================
Port                                   Dir  Width       Meaning
=====================================  ===  ==========  ========================================
clk, rst_n                             in   1           core clock and reset
scan_en                                in   1           test enable of the clock gates
half_valid, half_index                 in   1, 1        half offered by the handshake
half_done                              out  1           pulse, half released
fe_up                                  in   1           front end up (synchronized)
bb_read_enable                         out  4           port B read of BB0 to BB3
bb_read_address                        out  4 x 10      port B address of each buffer
bb_read_data                           in   4 x 32      port B data, 3 cycles after the request
drop_query_channel                     out  7           channel of a present header, from a flop
drop_query_busy                        in   1           one cycle later, drop the burst
start_valid                            out  1           detector start
start_ready                            in   1           detector idle
start_channel, _place, _tag, _tsc      out  7, 2, 2, 3  burst information
detector_read_valid, _symbol           in   1, 8        detector's sample request
detector_sample_valid, _i, _q          out  1, 12, 12   raw sample, 4 cycles later
detect_valid, detect_ready             in   1, 1        detector to equalizer transfer
detect_modulation                      in   1           modulation of the transferred burst
sample_read_valid, sample_read_symbol  in   1, 8        equalizer's sample request
sample_valid, sample_i, sample_q       out  1, 13, 13   derotated sample
soft_valid, soft_last                  in   1, 1        end of the equalizer's burst
burst_abort                            out  1           pulse, burst in work dropped
absent_valid                           out  1           absent record to the soft-bit writer
absent_ready                           in   1           soft-bit writer takes it
absent_channel, _place, _tag           out  7, 2, 2     absent record
burst_recorded                         in   1           a present burst's record was taken
=====================================  ===  ==========  ========================================

5 Soft-bit store
================

5.1 Packing and bank mapping
----------------------------

Soft values are 4-bit two's complement, -7..+7, positive for a coded bit 0 and 0 for no
information. Sixteen values form a 64-bit word, value j mod 16 = n at bits [4n+3:4n]. The
burst of channel c at place p uses slot s = 4c + p, bank s mod 9 (DI0 to DI8) and row
s div 9, and soft value j goes to word address 22 row + j div 16. A GMSK burst fills words
0 to 7 of its slot, the last one with four values, and an 8PSK burst words 0 to 21, the last
one with twelve. Nibbles after the last value are written as 0. The four bursts of a block
always fall into four different banks. The highest address is 945.

5.2 Writes and records
----------------------

``softbit_writer`` takes one value in every cycle that ``soft_valid`` is high, in increasing
j. A word is written when its sixteenth value or the burst's last value arrives. The write
port is registered and takes priority over the block decoder in the same bank. After the
last word the writer offers a present record (channel, place, tag, modulation) to the block
tracker and holds it until ``record_ready``. Absent records from the reader use the same
register and are taken only while it is free. ``burst_abort`` clears the register and
masks ``record_valid`` in its own cycle. The tracker takes a record within 95 cycles
(*Front End and Block Tracking*, section 3.3), far less than a burst, and an assertion
checks that a completed burst always finds the register free.

The ports of ``softbit_writer`` are listed in the following table.

=========================================  ===  ==========  ===================================
Port                                       Dir  Width       Meaning
=========================================  ===  ==========  ===================================
clk, rst_n                                 in   1           core clock and reset
scan_en                                    in   1           test enable of the clock gates
burst_abort                                in   1           drop the packed values of the burst
detect_valid, detect_ready                 in   1, 1        transfer of the next burst
detect_modulation, _channel, _place, _tag  in   1, 7, 2, 2  burst information
detect_bank, detect_row_base               in   4, 10       store location
soft_valid, soft_index                     in   1, 9        equalizer output
soft_value, soft_last                      in   4, 1        equalizer output
store_write_enable                         out  9           one-hot bank write, from a flop
store_address                              out  10          word address
store_data                                 out  64          sixteen soft values
absent_valid                               in   1           absent record from the reader
absent_ready                               out  1           record register free
absent_channel, _place, _tag               in   7, 2, 2     absent record
record_valid                               out  1           record to the block tracker
record_ready                               in   1           tracker takes it
record_channel, _place, _tag               out  7, 2, 2     record
record_modulation                          out  1           0 GMSK, 1 8PSK
record_present                             out  1           0 for an absent or dropped burst
burst_recorded                             out  1           pulse, a present record was taken
=========================================  ===  ==========  ===================================

6 Verification and size
=======================

The unit testbenches in ``tests/unit/burst`` compare the RTL with the model's vectors.
``run.sh`` generates the vectors, runs each bench, then runs it again on vectors with one
corrupted expected value and requires it to fail. The benches are listed in the following
table.

===================  ==================================================================
Testbench            Content
===================  ==================================================================
derotator_tb         480 samples, full-scale corners, GMSK back to back, 8PSK 7 apart,
                     values and latency
blind_detector_tb    51 bursts (all codes, both modulations, three noise levels, a
                     saturated, a silent and a noise-only burst), an abort, held results
burst_path_tb        reader, detector and writer on one half with present, idle,
                     absent and dropped slots, an equalizer stand-in, slow record
                     acceptance, the shared-buffer wait, then a front-end loss.
                     Two more losses come while a finished burst's record waits,
                     with the record offered to takes in the abort cycle and in
                     every cycle after it. No record may be taken, and each time
                     the half then runs again complete from a burst count of 0
===================  ==================================================================

The cell counts from a Yosys synthesis of each unit alone with the typical IHP SG13G2
library, before scan, are listed in the following table. They are estimates, and the flow's
synthesis of the whole block is given in *bdec Specification*, section 6.1.

=================  =====  =====================================
Unit               Cells  Note
=================  =====  =====================================
derotator          954    one instance
blind_detector     3,477  with its derotator, 589 flip-flops
burst_reader       1,771  with the equalizer's derotator
softbit_writer     638    188 flip-flops
=================  =====  =====================================
