==============================================
Viterbi decoder, block check and output stream
==============================================

1 Design
========

The decoder datapath takes the depunctured soft values of one code block at a
time from ``block_decoder``, one trellis step per cycle, and writes one 64-bit
decision word per step into the traceback store TB. When the forward pass
ends, the survivor path is traced back from the last step, one step per cycle.
The decoded bits pass through the block check in traceback order, and the
payload bits are packed into TB behind the decision words. After the last code
block of a record, the output stream sends the header word and reads the
payload words back from TB.

Four modules form the datapath. ``viterbi_acs`` holds the branch metrics and
the 64 path metrics. ``viterbi_traceback`` controls a code block, owns the TB
port and packs the payload. ``block_check`` divides by the check polynomial and
decodes the precoded USF. ``out_stream`` builds the record of the output port.
The bit-exact model is ``model/viterbi.py``.

2 Codes
=======

The codes are those of 3GPP TS 45.003 "Channel coding", section 5.1 and
annex B. The following table lists the generator polynomials in the order in
which their coded bits form one trellis step.

====================  ==========  ===========================================
Use                   Generator   Polynomial
====================  ==========  ===========================================
CS-1 to CS-3          G0          1 + D^3 + D^4
CS-1 to CS-3          G1          1 + D + D^3 + D^4
MCS-1 to MCS-9        G4          1 + D^2 + D^3 + D^5 + D^6
MCS-1 to MCS-9        G7          1 + D + D^2 + D^3 + D^6
MCS-1 to MCS-9        G5          1 + D + D^4 + D^6
====================  ==========  ===========================================

The GPRS code (K = 5, rate 1/2) has 16 states and is terminated by four zero
tail bits. The EGPRS mother code (K = 7, rate 1/3) has 64 states. Its data
blocks end with six tail bits, and its headers are tail-biting. CS-4 is not
convolutionally coded and runs as a hard block, whose decoded bit is the sign
of the soft value.

A state holds the last K - 1 inputs with the newest in its top bit. State j is
reached from states 2j and 2j + 1 (modulo the state count) with input bit
j div 2^(K-2). Every generator has both its D^0 and its D^(K-1) term, so the
two branches into a state carry complementary code labels, and each butterfly
needs one label.

3 Metric arithmetic
===================

A soft value s is a 4-bit two's complement number from -7 to +7. A positive
value means a coded 0 and 0 is an erasure. A branch costs, for each of its
coded bits, max(-s, 0) when the bit is 0 and max(s, 0) when it is 1. This is
half the correlation metric plus a constant of the step, so the decisions equal
those of the correlation metric, ties included. A step costs at most 21 (rate
1/3) or 14 (rate 1/2). The value -8 is never produced and counts as -7.

The eight branch metrics of a step (one for each 3-bit label) are computed from
the input and registered, 5 bits each. A rate-1/2 step has its third soft value
at 0.

Path metrics are 9-bit numbers that wrap. Two candidates are compared by the
sign of their 9-bit difference, which is exact while they differ by less than
256. Every state can be reached from the best state in six steps, so the
spread of the metrics stays at or below 6 x 21 = 126, and two candidates differ
by at most 147. No normalization is needed.

The following table gives the start metrics of a code block.

==================  =============  ==================
Block               State 0        Every other state
==================  =============  ==================
terminated          0              128
tail-biting         0              0
==================  =============  ==================

The penalty of 128 is larger than the cost of reaching any state from state 0
(126), so no survivor ever leaves another state, and the result equals a start
known to be state 0. During the first six steps the candidates stay below
128 + 126 = 254, inside the window.

The candidate from the odd predecessor wins only when it is strictly smaller.
On a tie the even predecessor is kept, and the decision bit is 0.

4 Tail-biting blocks
====================

A tail-biting header of N steps is received three times in a row (3N steps)
with all start metrics equal. The traceback starts in state 0 after the third
pass and runs through it without output, so the survivors have merged over N
steps (39 to 54, at least 6.5 constraint lengths). The bits of the second pass
are the decoded header. The first pass is not traced. The traceback of a
terminated block starts in state 0, where its tail bits end.

5 Timing
========

A trellis step enters when ``step_valid`` and ``step_ready`` are both high. Its
branch metrics are registered in the next cycle, and the add-compare-select
updates the path metrics in the cycle after. The decision word is registered
once more and written to TB. The path metrics sit behind a clock gate that is
enabled by a valid step or the block start, so a cycle without a step holds
them.

The cycles of one code block are listed in the following table, with N the
number of distinct steps.

=====================  ===============================================
Stage                  Cycles
=====================  ===============================================
forward pass           one per step (3N for a tail-biting block), plus 3
traceback              one per step traced (N, or 2N tail-biting), plus 4
payload writes         one for every 64 payload bits
USF decoding           11 (CS-2 to CS-4 only)
lowest word merge      about (base mod 64) + 2, only when the block's
                       payload does not start on a word boundary
=====================  ===============================================

The unit bench of section 10 measures a record from its first code-block
descriptor to its last output word. In its run without stalls
(``+no_stalls``) an MCS-9 record (header of 54 steps, two data blocks of 612
steps, 40 words) took 2,918 cycles, a failed CS-4 check followed by an MCS-1
decode 1,606 cycles, and CS-4 979 cycles. In the runs with 20% of the step
cycles empty and ``out_ready`` low in 25% of the cycles (``+seed=1`` to
``+seed=3``), the MCS-9 records took 3,272 and 3,285 cycles. The time of a
block from the decoder's queue, stealing reads and walk included, is given in
*Channel decoding*, section 4.

6 Traceback store
=================

TB is one 1024 x 64 single-port macro behind ``sram_1p``, which registers every
input and the read data. A read presented in cycle n returns its word in cycle
n + 3. The layout is given in the following table.

==================  ===========  ==============================================
Address             Words        Content
==================  ===========  ==============================================
0 to T - 1          up to 612    decision word of step t at address t, bit j is
                                 the decision of state j
992 to 1011         up to 20     payload area 0, payload bit p in bit
                                 63 - (p mod 64) of word 992 + p div 64
1008 to 1023        up to 16     payload area 1, payload bit p in bit
                                 63 - (p mod 64) of word 1008 + p div 64
==================  ===========  ==============================================

Each payload area has its own payload bit count and check flags. A code-block
descriptor names the area of its payload, and its first-block flag clears the
count and flags of that area alone. A record descriptor names the area that
is sent. The block decoder uses area 1 only for the type 3 header and data
block that follow a passed CS-4 check, while area 0 holds the CS-4 payload in
words 992 to 998, so the two areas never overlap in use. Words 1008 to 1011
serve area 0 in every other record.

A code block may have at most 992 steps. A tail-biting block may have at most
330 distinct steps. The traceback reads one word each cycle from the last step
down, three reads in flight, and the state update uses the word that arrives.
A payload write takes the port for one cycle and the next read waits.

Payload bits arrive from the highest position down and enter a 64-bit shift
register at bit 63. A word is written when its lowest position has entered.
When a code block's payload starts inside a word (EGPRS data after a header),
the rest of that word belongs to the previous block and was written before. At
the end of the block the register is shifted by the start position modulo 64
with zeros, the word is read back, and the bits below the block's first bit are
taken from it. The register is cleared at every block start, so the last word
of a record is padded with zeros.

7 Block checks
==============

Each check stores the complement of the remainder, as 3GPP TS 45.003 "Channel
coding", sections 5.1.1.1, 5.1.2.1 and 5.1.5.1, defines. The following table lists the generators.

==============  ======  ==============================================  ==========
Check           Bits    Generator                                       Blocks
==============  ======  ==============================================  ==========
fire code       40      (D^23 + 1)(D^17 + D^3 + 1)                      CS-1
CRC-16          16      D^16 + D^12 + D^5 + 1                           CS-2 to CS-4
CRC-8           8       D^8 + D^6 + D^3 + 1                             EGPRS header
CRC-12          12      D^12 + D^11 + D^10 + D^8 + D^5 + D^4 + 1        EGPRS data
==============  ======  ==============================================  ==========

The bits come out of the traceback last bit first. The block check therefore
divides the reversed block by the reciprocal generator, which leaves zero
exactly when the block divides by the generator. The parity bits come first and
enter inverted, so a correct block leaves zero. All four checks share one
40-bit register, a narrower check using its top bits.

In CS-2 and CS-3 the first six decoded bits are the USF precoded by the block
code of 3GPP TS 45.003 "Channel coding", section 5.1.2.2, and in CS-4 the
first twelve by the code of its section 5.1.4.2. These bits come out last. Eight counters measure the Hamming distance
of the received bits to the eight codewords, and the nearest codeword gives
u(0) to u(2). Among equal distances the lowest value u(0) + 2u(1) + 4u(2) is
taken. The three USF bits replace the precoded bits in the check and in the
payload.

8 Output record
===============

A record is a header word followed by its payload words. The following table
gives the header word.

===========  ===============================================================
Bits         Field
===========  ===============================================================
[6:0]        channel
[7]          0
[11:8]       coding scheme (0 to 3 CS-1 to CS-4, 4 to 12 MCS-1 to MCS-9,
             15 none)
[12]         incomplete
[13]         8PSK
[15:14]      block tag
[16]         header check passed (1 for CS-1 to CS-4)
[17]         data block 1 check passed
[18]         data block 2 check passed (MCS-7 to MCS-9, else 0)
[23:19]      0
[31:24]      payload word count
===========  ===============================================================

An incomplete record is the header word alone with count 0 and the three
check flags at 0. A record whose descriptor does not ask for the payload (for
example a failed EGPRS header) also has count 0. Otherwise the count is the
payload bit count divided by 32 and rounded up. Payload bits are packed 32 to a
word, the first bit in bit 31, and the last word is padded with zeros.

``out_data`` and ``out_last`` are held while ``out_valid`` is high and
``out_ready`` is low. A word is transferred when both are high. ``out_valid`` is
low in reset. The output stream accepts a new record only after the previous
record's last word has been loaded into its output register, and the decoder
accepts no code block while a record is being sent, so a low ``out_ready``
stalls the decoder at the next code block.

9 Ports
=======

9.1 Code-block descriptor
-------------------------

The descriptor is presented by ``block_decoder`` and taken by
``viterbi_traceback`` and ``block_check`` in the cycle in which ``block_start``
is high. The following table lists its signals.

=====================  =====  ===  ==========================================
Signal                 Bits   Dir  Meaning
=====================  =====  ===  ==========================================
``block_valid``        1      in   descriptor valid, held until taken
``block_ready``        1      out  no code block in progress and no record
                                   being sent or offered
``block_code``         2      in   0 K = 5, 1 K = 7, 2 hard
``block_tail_biting``  1      in   tail-biting block, steps sent three times
``block_length``       10     in   distinct steps N, tail included
``block_parity``       3      in   0 none, 1 fire code, 2 CRC-16, 3 CRC-8,
                                   4 CRC-12
``block_usf``          2      in   0 none, 1 six precoded bits, 2 twelve
``block_slot``         2      in   check flag written (0 header, 1 data 1,
                                   2 data 2)
``block_first``        1      in   first code block of its payload area,
                                   clears the area's payload count and check
                                   flags
``block_area``         1      in   payload area of the code block
``block_start``        1      out  descriptor taken
``block_done``         1      out  code block finished, one cycle
``block_pass``         1      out  check result, valid with ``block_done``
=====================  =====  ===  ==========================================

9.2 Trellis steps and decoded bits
----------------------------------

Steps and decoded bits are listed in the following table.

=====================  =====  ===  ==========================================
Signal                 Bits   Dir  Meaning
=====================  =====  ===  ==========================================
``step_valid``         1      in   one trellis step offered
``step_ready``         1      out  the forward pass needs more steps
``step_soft``          12     in   soft values, [3:0] first coded bit of the
                                   step (G0, G4 or the hard bit), [7:4]
                                   second, [11:8] third
``decoded_valid``      1      out  one decoded bit, in traceback order
``decoded_bit``        1      out  the bit (precoded USF bits as decoded)
``decoded_index``      10     out  index of the bit in the code block
=====================  =====  ===  ==========================================

9.3 Record descriptor and output
--------------------------------

The record descriptor and the output port are listed in the following table.

=======================  =====  ===  ========================================
Signal                   Bits   Dir  Meaning
=======================  =====  ===  ========================================
``record_valid``         1      in   record descriptor valid
``record_ready``         1      out  output stream idle
``record_channel``       7      in   header [6:0]
``record_scheme``        4      in   header [11:8]
``record_incomplete``    1      in   header [12]
``record_8psk``          1      in   header [13]
``record_tag``           2      in   header [15:14]
``record_payload``       1      in   send the payload decoded since the
                                     first code block of the area
``record_area``          1      in   payload area sent, with its count and
                                     check flags
``out_valid``            1      out  output word valid
``out_ready``            1      in   output back-pressure
``out_data``             32     out  output word
``out_last``             1      out  last word of the record
=======================  =====  ===  ========================================

9.4 Connections between the units
---------------------------------

The internal connections are listed in the following table.

========================  ====================  ==================================
Signal                    From                  To
========================  ====================  ==================================
``acs_start``             viterbi_traceback     viterbi_acs ``start``
``code_k7``,              viterbi_traceback     viterbi_acs
``code_hard``,
``tail_biting``
``step_accept``           viterbi_traceback     viterbi_acs ``step_valid``
``decision_valid``,       viterbi_acs           viterbi_traceback
``decision``
``decoded_*``             viterbi_traceback     block_check, block_decoder
``payload_valid``,        block_check           viterbi_traceback
``payload_bit``,
``check_done``
``check_flags``           block_check           out_stream
``record_busy``           out_stream            viterbi_traceback
``decoder_idle``,         viterbi_traceback     out_stream
``payload_bits``,
``payload_word_valid``
``payload_read``,         out_stream            viterbi_traceback
``payload_address``
``tb_read_data``          sram_1p (TB)          viterbi_traceback, out_stream
                                                ``payload_word``
``tb_*`` port             viterbi_traceback     sram_1p (TB)
========================  ====================  ==================================

10 Verification
===============

``tests/unit/viterbi/run.sh`` runs the model tests and the unit bench.

The model tests compare the model with independent references. Terminated
blocks of 9 information bits decode to a path of the least cost found by
trying every sequence. Tail-biting blocks of 12 bits reach the least cost in
at least 38 of 40 noisy trials. The 9-bit path metrics give the same decisions
as unbounded integers over 300-step blocks of extreme and random soft values,
and the spread stays at or below 126. The traceback-order check agrees with
the forward check of ``model/crc.py`` for all four generators, with and without
errors. USF decoding is compared with a search over all received words.

The unit bench drives ``viterbi_acs``, ``viterbi_traceback``, ``block_check``,
``out_stream`` and ``sram_1p`` with a TB macro model. Its cases come from the
model: CS-1 to CS-4, MCS-1, MCS-4, MCS-5 and MCS-9 records with noise,
failing checks, a failed CS-4 check followed by an EGPRS decode in the same
record, an incomplete record and a header-only record. Every decoded bit, check
result and output word is compared. In three runs steps are withheld in 20% of
the cycles and ``out_ready`` is low in 25%, and one run has no stalls. All four
runs pass. With one expected word changed (``+corrupt``) the bench fails.
Resets in mid-traffic are not covered by this bench, and it uses payload area
0 alone. Area 1 is covered by the block decoder bench (*Channel decoding*,
section 7).

11 Size and timing
==================

A synthesis of each module alone with Yosys and ABC on the slow Liberty
(1.08 V, 125 C) gave the estimates in the following table, before scan
insertion. The plan column holds the first estimates of *bdec Specification*,
section 6.1, which also gives the flow's synthesis of the whole block.

=====================  =======  ===========  ==============
Module                 Cells    Area (um2)   Plan
=====================  =======  ===========  ==============
viterbi_acs            7,376    104,998      6,500
viterbi_traceback      1,436    21,757       800
block_check            503      9,161        700 together
out_stream             346      5,889        with block_check
=====================  =======  ===========  ==============

OpenSTA on the ``viterbi_acs`` netlist with ideal clocks and no wires found the
longest path between registers at 4.84 ns (path metric, add, modulo compare,
select, start gating) against 8.98 ns allowed after 0.3 ns of uncertainty and
setup. The figure is an estimate, because wires and the clock tree are not
included.
