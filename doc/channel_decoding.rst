================
Channel decoding
================

1 Function
==========

The block decoder turns the soft bits of one closed block into a decoded record.
It reads the four bursts of the block from the deinterleave store, finds the
coding scheme from the stealing bits and the EGPRS header, depunctures the code
blocks into the mother code in trellis order, and feeds the Viterbi array one
trellis step at a time. The checks, the traceback and the output record are
described in *Viterbi decoder, block check and output stream*. All schemes are
the uplink schemes of 3GPP TS 45.003 "Channel coding", section 5.1, with the
burst format of 3GPP TS 45.002 "Multiplexing and multiple access on the radio
path", section 5.2.3.

The bit-exact reference is ``model/coding.py``. It contains the encoder that
makes the test stimuli and the decoder that gives the expected records. It
calls the Viterbi model ``model/viterbi.py`` for every code block.

2 Coding schemes
================

2.1 Block structure
-------------------

The schemes are listed in the following table. Payload bits are the bits
delivered to the encoder and returned in the record. Sent bits count the coded
bits of one code block after puncturing. The code rate is the number of trellis
input bits (information, check and tail) over the sent bits.

+--------+------------+--------+--------------+-------------+--------------+-----------+-------+---------+
| Code   | Scheme     | Burst  | Header       | Data blocks | Mother code  | Sent bits | Rate  | Payload |
|        |            |        | (type, sent) | x bits      | bits / block | / block   |       | bits    |
+========+============+========+==============+=============+==============+===========+=======+=========+
| 0      | CS-1       | GMSK   | none         | 1 x 184     | 456          | 456       | 0.50  | 184     |
+--------+------------+--------+--------------+-------------+--------------+-----------+-------+---------+
| 1      | CS-2       | GMSK   | none         | 1 x 271     | 588          | 456       | 0.64  | 271     |
+--------+------------+--------+--------------+-------------+--------------+-----------+-------+---------+
| 2      | CS-3       | GMSK   | none         | 1 x 315     | 676          | 456       | 0.74  | 315     |
+--------+------------+--------+--------------+-------------+--------------+-----------+-------+---------+
| 3      | CS-4       | GMSK   | none         | 1 x 431     | uncoded      | 456       | 1.00  | 431     |
+--------+------------+--------+--------------+-------------+--------------+-----------+-------+---------+
| 4      | MCS-1      | GMSK   | 3, 80        | 1 x 178     | 588          | 372       | 0.53  | 209     |
+--------+------------+--------+--------------+-------------+--------------+-----------+-------+---------+
| 5      | MCS-2      | GMSK   | 3, 80        | 1 x 226     | 732          | 372       | 0.66  | 257     |
+--------+------------+--------+--------------+-------------+--------------+-----------+-------+---------+
| 6      | MCS-3      | GMSK   | 3, 80        | 1 x 298     | 948          | 372       | 0.85  | 329     |
+--------+------------+--------+--------------+-------------+--------------+-----------+-------+---------+
| 7      | MCS-4      | GMSK   | 3, 80        | 1 x 354     | 1116         | 372       | 1.00  | 385     |
+--------+------------+--------+--------------+-------------+--------------+-----------+-------+---------+
| 8      | MCS-5      | 8PSK   | 2, 136       | 1 x 450     | 1404         | 1248      | 0.37  | 487     |
+--------+------------+--------+--------------+-------------+--------------+-----------+-------+---------+
| 9      | MCS-6      | 8PSK   | 2, 136       | 1 x 594     | 1836         | 1248      | 0.49  | 631     |
+--------+------------+--------+--------------+-------------+--------------+-----------+-------+---------+
| 10     | MCS-7      | 8PSK   | 1, 160       | 2 x 450     | 1404         | 612       | 0.76  | 946     |
+--------+------------+--------+--------------+-------------+--------------+-----------+-------+---------+
| 11     | MCS-8      | 8PSK   | 1, 160       | 2 x 546     | 1692         | 612       | 0.92  | 1138    |
+--------+------------+--------+--------------+-------------+--------------+-----------+-------+---------+
| 12     | MCS-9      | 8PSK   | 1, 160       | 2 x 594     | 1836         | 612       | 1.00  | 1234    |
+--------+------------+--------+--------------+-------------+--------------+-----------+-------+---------+

CS-1 uses the fire code and a rate 1/2 code with constraint length 5 (G0, G1),
closed by four tail bits. CS-2 and CS-3 precode the first three bits into six,
add CRC-16 and use the same code, punctured. CS-4 precodes the first three bits
into twelve, adds CRC-16 and sends the block uncoded. The EGPRS header carries
CRC-8 and uses the rate 1/3 code with constraint length 7 (G4, G7, G5),
tail-biting. Every EGPRS data block carries CRC-12 and uses the same code closed
by six tail bits. Every check sends the complement of the remainder.

2.2 Puncturing schemes
----------------------

The data blocks of MCS-1, MCS-2, MCS-5 and MCS-6 have the puncturing schemes P1
and P2, those of MCS-3, MCS-4, MCS-7, MCS-8 and MCS-9 have P1, P2 and P3. The
scheme of each data block is given by the CPS field of the header (3GPP TS
44.060 "Radio Link Control / Medium Access Control (RLC/MAC) protocol", section
10.4.8a). The field starts at header bit 32 (type 1, 5 bits), 22 (type 2, 3
bits) or 22 (type 3, 4 bits), least significant bit first. In MCS-7 to MCS-9
the two data blocks have their own scheme. A reserved CPS value makes the
header undecodable. Values 2, 3, 6 and 7 of the type 2 field are decoded as
MCS-6.

Every pattern is a period of the mother code with a set of punctured offsets,
and a short list of trellis steps in which one coded bit differs from the
period. The following table gives each pattern. Offsets count the coded bits of
the mother code from 0 modulo the period, and bit b of step k is coded bit
3k + b (2k + b for CS-2 and CS-3). Patterns that are not listed (CS-1, CS-4 and
the type 2 header) send every bit.

.. list-table::
   :header-rows: 1
   :widths: 14 5 7 40 34

   * - Code block
     - Scheme
     - Period
     - Punctured offsets
     - Exceptions
   * - CS-2
     -
     - 4
     - 3
     - steps 1, 3, 5 and 19 + 24m (m = 0 to 11), bit 1 sent
   * - CS-3
     -
     - 6
     - 3, 5
     - steps 1, 2, 4, 5 and 337, bit 1 sent
   * - Header type 3
     -
     - 3
     - 2
     - steps 0 and 4, bit 2 sent
   * - Header type 1
     -
     - 3
     - none
     - steps 11 and 43, bit 2 not sent
   * - MCS-1
     - P1
     - 21
     - 2, 5, 8, 10, 11, 14, 17, 20
     - step 23 bit 2 and steps 45 + 21m (m = 0 to 6) bit 1 sent
   * - MCS-1
     - P2
     - 21
     - 1, 4, 7, 9, 13, 15, 16, 19
     - steps 26 + 21m (m = 0 to 7), bit 0 sent
   * - MCS-2
     - P1
     - 6
     - 2, 3, 4
     - steps 19 + 38m (m = 0 to 5), bit 0 sent
   * - MCS-2
     - P2
     - 6
     - 0, 1, 5
     - steps 36 + 38m (m = 0 to 5), bit 0 sent
   * - MCS-3
     - P1
     - 18
     - 2, 4, 5, 7, 8, 9, 11, 12, 13, 15, 16
     - steps 80, 158 and 236, bit 1 sent
   * - MCS-3
     - P2
     - 18
     - 0, 1, 3, 4, 8, 10, 11, 13, 14, 15, 17
     - steps 40, 118 and 196, bit 1 sent
   * - MCS-3
     - P3
     - 18
     - 1, 2, 3, 5, 6, 7, 9, 10, 14, 16, 17
     - steps 60, 96, 174 and 270, bit 1 sent (open, section 8)
   * - MCS-4, MCS-9
     - Pn
     - 3
     - 0, 1, 2 except n - 1
     - none
   * - MCS-5
     - P1
     - 9
     - 2
     - steps 15 + 108m (m = 0 to 3) bit 2 sent, steps 463, 464, 466 and 467
       bit 2 not sent
   * - MCS-5
     - P2
     - 9
     - 1
     - steps 45 + 108m (m = 0 to 3) bit 1 sent, steps 463, 464, 466 and 467
       bit 1 not sent
   * - MCS-6
     - P1
     - 3
     - 2
     - steps 10 + 22m (m = 0 to 27, m mod 6 not 5), bit 2 sent
   * - MCS-6
     - P2
     - 3
     - 1
     - steps 5 + 22m (m = 0 to 27, m mod 6 not 5), bit 1 sent
   * - MCS-7
     - P1
     - 18
     - 2, 3, 5, 6, 7, 9, 10, 14, 16, 17
     - steps 0, 6, 12, 78 + 60m (m = 0 to 5), 450, 456 and 462, bit 1 not
       sent (open, section 8)
   * - MCS-7
     - P2
     - 18
     - 0, 1, 4, 7, 8, 9, 11, 12, 13, 15
     - steps 5, 11, 17, 65 + 60m (m = 0 to 5), 455, 461 and 467, bit 1 not
       sent (open, section 8)
   * - MCS-7
     - P3
     - 18
     - 0, 1, 3, 4, 8, 10, 11, 14, 15, 17
     - steps 4, 10, 16, 100 + 60m (m = 0 to 5), 454, 460 and 466, bit 1 not
       sent (open, section 8)
   * - MCS-8
     - P1
     - 36
     - 1, 3, 4, 7, 8, 9, 11, 12, 14, 15, 17, 18, 19, 21, 22, 25, 26, 28, 29,
       30, 32, 33, 34
     - step 281, bit 2 sent
   * - MCS-8
     - P2
     - 36
     - 0, 2, 3, 5, 6, 7, 9, 10, 13, 14, 16, 18, 20, 21, 23, 24, 26, 27, 29,
       31, 32, 34, 35
     - step 194, bit 0 sent
   * - MCS-8
     - P3
     - 36
     - 0, 1, 4, 5, 6, 8, 10, 11, 12, 13, 15, 16, 19, 20, 22, 23, 24, 25, 28,
       30, 31, 33, 35
     - step 385, bit 1 sent

The type 3 header sends 80 of its 117 coded bits and the type 1 header 160 of
162. The type 2 header sends all 135 coded bits and repeats the last one as its
136th bit. The decoder does not read the repeated bit.

2.3 Burst mapping
-----------------

A block occupies four normal bursts. The soft-bit index j of a burst counts its
data and stealing bits in transmission order, 0 to 115 in a GMSK burst and 0 to
347 in an 8PSK burst. The eight stealing bits q(0) to q(7) lie at j = 57 and 58
(GMSK) or j = 174 and 175 (8PSK) of bursts 0 to 3, two per burst.

CS-1 to CS-4 use the block interleaver of 456 bits over four bursts. Bit k goes
to burst k mod 4 at 2 (49k mod 57) + ((k mod 8) div 4), and positions from 57
on move past the stealing bits. MCS-1 to MCS-4 join the 80 header bits and the
372 data bits into 452 bits, leave the interleaver positions 25, 82, 139 and
424 empty and use the same interleaver, so bit j = 56 of every burst carries
nothing. MCS-5 to MCS-9 interleave the header and the data separately and map
them around the training sequence. The rules that the address generators
compute are given in the following table, with n the index of the sent bit in
its code block.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Burst and position
   * - Header type 2
     - burst n mod 4, field position 2 (11n mod 17) + ((n mod 8) div 4),
       j = 156 + position, or 158 + position from position 18 on
   * - Header type 1
     - burst n mod 4, field position 2 (13 (n div 8) mod 20) + ((n mod 8)
       div 4), j = 153 + position, or 155 + position from position 21 on
   * - MCS-5, MCS-6 data
     - group q = n mod 104 and p = n div 104. Group q starts at symbol S(q) of
       a 104-entry table, and the symbol is 4 (S(q) div 4) + ((S(q) + p) mod 4)
       for an even S(q) or ((S(q) - p) mod 4) for an odd one. With r the
       number of group starts 8, 14, 20, 26, 32, 38, 60, 66, 72, 78, 84 and 90
       at or below q, the burst is (n + r) mod 4 and the bit of the symbol
       (n + r) mod 3. j = 3 symbol + bit, plus 36 from 156 on
   * - MCS-7 data
     - k = 612b + n for data block b, burst k mod 4, symbol
       (44k mod 102) + ((k div 4) mod 2), bit (k + 2 - k div 408) mod 3,
       j = 3 symbol + bit, plus 42 from 153 on
   * - MCS-8, MCS-9 data
     - k = 612b + n, burst 2b + (k mod 2), symbol (74k mod 102) +
       ((k div 2) mod 2), bit (k + 2 - k div 204) mod 3, j as for MCS-7

Every 8PSK burst then exchanges 14 pairs of positions after mapping: 142 and
155, 144 and 158, 145 and 161, 147 and 164, 148 and 167, 150 and 170, 151 and
173, 176 and 195, 179 and 196, 182 and 198, 185 and 199, 188 and 201, 191 and
202, 194 and 204. The decoder exchanges a position back before it reads it.

3 Decoding rules
================

3.1 Scheme from the stealing bits
---------------------------------

The eight stealing soft bits are correlated with the stealing codes that belong
to the block modulation. A soft value s counts +s where the code has 0 and -s
where it has 1. The code of the largest sum is taken, and a tie goes to the
lower scheme code. The codes are listed in the following table.

+-------------+------------+------------------------------+
| Modulation  | q(0..7)    | Scheme class                 |
+=============+============+==============================+
| GMSK        | 1111 1111  | CS-1                         |
+-------------+------------+------------------------------+
| GMSK        | 1100 1000  | CS-2                         |
+-------------+------------+------------------------------+
| GMSK        | 0010 0001  | CS-3                         |
+-------------+------------+------------------------------+
| GMSK        | 0001 0110  | CS-4, or MCS-1 to MCS-4      |
+-------------+------------+------------------------------+
| 8PSK        | 0000 0000  | MCS-5, MCS-6 (header type 2) |
+-------------+------------+------------------------------+
| 8PSK        | 1110 0111  | MCS-7 to MCS-9 (type 1)      |
+-------------+------------+------------------------------+

CS-4 and the GMSK EGPRS schemes share one code, and the header takes part in
the choice between them. The decoder first checks CS-4, which needs no trellis.
The 456 hard decisions (a soft value below zero is 1) pass through the CRC-16
check, and the type 3 header is decoded after it whatever its result. The
following table gives the outcome.

+----------------+------------------------------+----------------+-------------------+
| CS-4 check     | Type 3 header                | Data check     | Record            |
+================+==============================+================+===================+
| failed         | failed, or CPS reserved      | not decoded    | scheme 15         |
+----------------+------------------------------+----------------+-------------------+
| failed         | passed with a valid CPS      | either         | MCS-1 to MCS-4    |
+----------------+------------------------------+----------------+-------------------+
| passed         | failed, or CPS reserved      | not decoded    | CS-4              |
+----------------+------------------------------+----------------+-------------------+
| passed         | passed with a valid CPS      | failed         | CS-4              |
+----------------+------------------------------+----------------+-------------------+
| passed         | passed with a valid CPS      | passed         | MCS-1 to MCS-4    |
+----------------+------------------------------+----------------+-------------------+

A block that passes the CS-4 check therefore leaves as MCS-1 to MCS-4 only
when its header and data checks pass as well, and a CS-4 record always has its
check passed. The false decisions that remain are given in section 3.5.

3.2 Header decoding
-------------------

The tail-biting header is decoded by running its N trellis steps three times in
a row from equal start metrics. The first pass settles the path metrics, the
decisions of the second pass are kept, and the third lets the survivors merge
before the traceback, which starts in state 0. N is 39, 45 and 54 for header
types 3, 2 and 1. When the CRC-8 check fails, or the CPS value is reserved, the
record reports scheme 15, the header flag found and no payload.

3.3 Depuncturing and read order
-------------------------------

The decoder walks the mother code of each code block in trellis order. For
every coded bit it decides from the pattern of section 2.2 whether the bit is
punctured. A punctured bit enters the trellis as 0 (no information). For a sent
bit, its index n among the sent bits of the code block gives the burst and the
soft-bit index of section 2.3.

The soft bits of burst b are read from slot 4 x channel + b of the
deinterleave store. The four bursts always lie in four different banks.

3.4 Bursts of the other modulation
----------------------------------

The block modulation is the majority of the four burst decisions. A burst whose
modulation differs from the block modulation is not read. Its soft bits enter
the decoder as zeros, including its stealing bits, so the code corrects it as
an erased quarter of the block.

3.5 Checks and flags
--------------------

The following table lists the flags of the record header for each outcome.

+--------------------------------+----------+---------------+-------------+-------------+---------+
| Outcome                        | Scheme   | Header [16]   | Data 1 [17] | Data 2 [18] | Payload |
+================================+==========+===============+=============+=============+=========+
| CS-1 to CS-4                   | 0 to 3   | 1             | check       | 0           | yes     |
+--------------------------------+----------+---------------+-------------+-------------+---------+
| MCS-1 to MCS-6                 | 4 to 9   | 1             | CRC-12      | 0           | yes     |
+--------------------------------+----------+---------------+-------------+-------------+---------+
| MCS-7 to MCS-9                 | 10 to 12 | 1             | CRC-12      | CRC-12      | yes     |
+--------------------------------+----------+---------------+-------------+-------------+---------+
| header fails or CPS reserved   | 15       | CRC-8 result  | 0           | 0           | no      |
+--------------------------------+----------+---------------+-------------+-------------+---------+
| CS-4 and type 3 header fail    | 15       | 0             | 0           | 0           | no      |
+--------------------------------+----------+---------------+-------------+-------------+---------+

A failed data check does not suppress the payload. The payload holds the bits
d(0) onwards as delivered to the encoder. For GPRS these are the RLC/MAC block
without check and tail bits, with the three precoded bits restored by the
nearest codeword. For EGPRS they are the header bits followed by the data bits
of block 1 and block 2.

The rule of section 3.1 leaves two false decisions on the shared stealing code,
both marked as passed. The rates below treat each check on a block of another
scheme as a random pass, with probability 2^-n for an n-bit check.

- A CS-4 block leaves as MCS-1 to MCS-4 when its bits also pass the type 3
  header check with a valid CPS (2^-8 x 15/16) and then the CRC-12 of that
  scheme's data block (2^-12). This is about one CS-4 block in 1.1 million,
  or one every 4 minutes at full load of CS-4 on 96 channels (4,800 blocks
  a second).
- An MCS-1 to MCS-4 block leaves as CS-4 when its hard decisions pass the CS-4
  check (2^-16) and its header or data check fails. On a clean channel this
  does not happen. With a share E of failed MCS-1 to MCS-4 blocks it is about
  1.5 x 10^-5 x E of them, one in 660,000 at E = 10%.

4 Timing
========

The cycles of a block were measured in the block decoder bench (section 7),
run ``single`` of ``tests/unit/decoder/run.sh``, which queues one block at a
time with ``out_ready`` high and no soft-bit writes. A block is counted from its
queue transfer to the transfer of its last output word. Each figure in the
following table is the largest over the noiseless, noisy and erased cases of
the scheme.

==========  ========  ===============================================
Scheme      Cycles    Parts
==========  ========  ===============================================
CS-1        768       228 steps of 2 bits, read one bit per cycle
CS-2        856       294 steps
CS-3        901       338 steps
CS-4        1,370     456 hard steps, precoded USF, header 3 x 39
MCS-1       1,977     CS-4 check, header 3 x 39, 196 steps
MCS-2       2,031     CS-4 check, header, 244 steps
MCS-3       2,109     CS-4 check, header, 316 steps
MCS-4       2,171     CS-4 check, header, 372 steps
MCS-5       2,097     header 3 x 45, 1,248 bits in 468 steps
MCS-6       2,253     header 3 x 45, 1,248 bits in 612 steps
MCS-7       2,706     header 3 x 54, two blocks of 468 steps
MCS-8       2,884     header 3 x 54, two blocks of 564 steps
MCS-9       2,974     header 3 x 54, two blocks of 612 steps
==========  ========  ===============================================

A CS-4 block whose coded bits also pass as a type 3 header of MCS-4 is the
longest case of the shared stealing code. Its CS-4 check, header and MCS-4
data block are decoded before the data check fails and the CS-4 record leaves,
and it took 2,172 cycles. An MCS-1 to MCS-4 block whose hard decisions pass the
CS-4 check decodes the same three code blocks as one that fails it, and took
the cycles of its row. MCS-9 therefore stays the longest scheme, and every
block takes at most 2,974 of the 4,992 cycles of its share (*bdec
Specification*, section 2.1).

The MCS-9 record divides as follows: 29 cycles from the queue transfer to the
header descriptor (bank setup and 16 stealing reads), 291 for the header with
its traceback, 1,300 and 1,253 for the two data blocks with their tracebacks,
and 101 from the record descriptor to the last of the 40 output words. The
first data block is longer because its payload does not start on a word
boundary of TB. A serial walk reads one sent bit per cycle, so a code block
takes at least as many cycles as it has sent bits. Only the 8PSK header reads
its three bits of a step in one cycle.

A lost read (section 5.5) costs one cycle. In run ``conflicts`` the soft-bit
writer takes each bank in 20% of the cycles and ``out_ready`` is low in 30%,
with up to eight blocks queued back to back. The longest MCS-9 block then took
3,546 cycles from its queue transfer, which includes the wait for the record
ahead of it. Run ``heavy`` takes the banks in 60% of the cycles and holds
``out_ready`` low in 60%, far beyond the soft-bit writer's share of a bank, and
its longest MCS-9 block took 7,619 cycles. Neither run is a throughput figure.

5 Block decoder
===============

5.1 Units
---------

The block decoder is the module ``block_decoder`` with the sub-modules listed
in the following table.

=================================  ================================================
Module                             Function
=================================  ================================================
``block_decoder``                  sequence of a block, code-block descriptors,
                                   CPS field, walk in coded order, record
``block_decoder_puncture``         punctured bits of each trellis step
``block_decoder_stealing``         scheme class from the stealing soft bits
``block_decoder_gmsk_address``     GMSK interleaver, CS-1 to CS-4 and MCS-1 to
                                   MCS-4 including the type 3 header
``block_decoder_header_address``   type 1 and type 2 header, three bits at once
``block_decoder_mcs5_address``     MCS-5 and MCS-6 data
``block_decoder_mcs7_address``     MCS-7 to MCS-9 data
``block_decoder_read``             bank reads, read latency, trellis steps
=================================  ================================================

5.2 Sequence
------------

A queued block is taken only while the decoder is idle and out of reset, so
``queue_ready`` is low in reset and in the first cycle after it. An incomplete
block leaves at once as a record descriptor with the incomplete flag. For a
complete block, the bank and row of its first burst are formed in two cycles
from the channel number, since slot 4 x channel lies in bank (4 x channel) mod
9 at row (57 x channel) div 128, which equals (4 x channel) div 9 up to channel
95.

The eight stealing soft bits are then read once for every class of the block
modulation, four times for GMSK and twice for 8PSK, and one sum is formed at a
time. The class selects the first code block: CS-1 to CS-4, or header type 2
or 1. After each code block, ``block_done`` and ``block_pass`` select the next
step. The CS-4 check is followed by the type 3 header. A header that passes
with a valid CPS value is followed by its data blocks, one for MCS-1 to MCS-6
and two for MCS-7 to MCS-9. The record descriptor is presented after the last
code block, or directly after a failed header. The choice of section 3.1 is
made from registered results, the CS-4 outcome being held in ``cs4_passed``.
The next block is taken as soon as ``out_stream`` has accepted the record, so
its setup and stealing reads overlap the output of the record ahead of it.

The traceback store has two payload areas (*Viterbi decoder, block check and
output stream*, section 6). A block that passes the CS-4 check keeps its
payload and flags in area 0, and the type 3 header and its data block after it
are decoded into area 1. The record descriptor names the area that is sent, so
a CS-4 record needs no second decode. Every other code block uses area 0.

5.3 Walk and address generators
-------------------------------

The walk steps through the trellis steps of a code block. In each cycle it
takes the next sent bit of the current step, or closes a step that has no sent
bit. A type 1 or type 2 header step takes all its sent bits in one cycle,
because bits n, n + 1 and n + 2 lie in three different bursts. A tail-biting
block is walked three times, and the generators restart at each pass.

The puncture unit holds the pattern of the code block, a group counter over the
period, and the next exception as a first step, a stride, a count and the bit
that differs. Each address generator keeps counters and small residues, as
section 2.3 gives them, and delivers the burst and soft-bit index of its
current bit two cycles later. The MCS-5 and MCS-6 generator alone needs a table
(104 entries of 7 bits).

5.4 Reads and steps
-------------------

A read request holds up to three soft bits. The 8PSK exchange, the bank
((first bank + burst) mod 9, one row further when it wraps) and the word
address are registered in one stage, and the request to each bank in the next.
Only the valid bit of the first stage is reset, so the request register takes
a slot's read flag only together with that bit. No value from power-up or from a
reset in mid-walk then reaches a bank enable or the read latency line.
A bank returns its word three cycles after the request. Each bank then selects
the nibble of the slot that read it, and each slot takes the nibble of its
bank. Punctured bits, steps without a sent bit and bursts read as erasures give
the soft value 0. The soft values of a step are gathered and passed to the
Viterbi array when the step closes. From the walk to ``step_valid`` a bit takes
nine cycles.

5.5 Sharing the deinterleave banks
----------------------------------

The soft-bit writer and the decoder share each bank, and the writer always has
it. The bank's read enable is the decoder's request gated by the writer's write
enable of the same cycle, and its address comes from the writer while it
writes. The decoder receives the writer's write enables as ``di_write_busy``
and registers whether any of its requested banks was written. In the next cycle
it presents the same request again from a copy, while its earlier stages hold
on a gated stage clock, and the answer of the lost request is dropped from the
read latency line. A request can be lost again and is then presented again. The
writer never waits. The two never access the same word, because no burst of a
channel whose complete block is queued or being decoded is written.

5.6 Size and timing
-------------------

Yosys with ABC on the IHP typical Liberty (1.2 V, 25 C) maps the block decoder
alone to 4,452 cells, of which 665 are flip-flops and one is the clock gate,
before scan insertion. These counts are estimates, and the flow's synthesis of
the whole block is given in *bdec Specification*, section 6.1. The sub-modules synthesized alone give the figures of the
following table, and the rest is the logic of ``block_decoder`` itself.

=================================  =======  ===========
Module                             Cells    Flip-flops
=================================  =======  ===========
``block_decoder_read``             1,923    306
``block_decoder_puncture``         571      38
``block_decoder_header_address``   324      59
``block_decoder_mcs5_address``     306      37
``block_decoder_mcs7_address``     266      42
``block_decoder_gmsk_address``     159      35
``block_decoder_stealing``         152      23
``block_decoder`` itself           751      125
total                              4,452    665
=================================  =======  ===========

On the slow Liberty (1.08 V, 125 C), after buffering of the high fanout nets
and without wire load, the longest register-to-register path is 5.0 ns, which
leaves 4.1 ns of slack at 104 MHz. The longest path to an output is 4.9 ns from
the held copy's select through the bank decode to ``di_read_address``, and
the top-level bank mux, the wire to the bank and the wrapper's input register
follow it. These are estimates before placement.

6 Interfaces
============

6.1 Block tracker
-----------------

The block queue of the block tracker is read through the following ports.

+-----------------+-----+-------+-------------------------------------------------+
| Port            | Dir | Width | Meaning                                         |
+=================+=====+=======+=================================================+
| queue_valid     | in  | 1     | a closed block waits                            |
+-----------------+-----+-------+-------------------------------------------------+
| queue_ready     | out | 1     | the decoder is idle and takes the block         |
+-----------------+-----+-------+-------------------------------------------------+
| queue_channel   | in  | 7     | channel 0 to 95                                 |
+-----------------+-----+-------+-------------------------------------------------+
| queue_tag       | in  | 2     | block tag                                       |
+-----------------+-----+-------+-------------------------------------------------+
| queue_complete  | in  | 1     | four present bursts with one tag                |
+-----------------+-----+-------+-------------------------------------------------+
| queue_8psk      | in  | 1     | block modulation                                |
+-----------------+-----+-------+-------------------------------------------------+
| queue_erased    | in  | 4     | bursts read as erasures                         |
+-----------------+-----+-------+-------------------------------------------------+

6.2 Deinterleave store
----------------------

The decoder reads the nine banks through the following ports. The sharing rule
is that of section 5.5.

+-----------------+-----+-------+-------------------------------------------------+
| Port            | Dir | Width | Meaning                                         |
+=================+=====+=======+=================================================+
| di_read_enable  | out | 9     | read request per bank                           |
+-----------------+-----+-------+-------------------------------------------------+
| di_read_address | out | 9x10  | word address per bank                           |
+-----------------+-----+-------+-------------------------------------------------+
| di_write_busy   | in  | 9     | the soft-bit writer writes the bank this cycle  |
+-----------------+-----+-------+-------------------------------------------------+
| di_read_data    | in  | 9x64  | read word, three cycles after the request       |
+-----------------+-----+-------+-------------------------------------------------+

6.3 Viterbi array and output stage
----------------------------------

The code-block descriptor, trellis steps, decoded bits and record descriptor
follow *Viterbi decoder, block check and output stream*, section 9. The decoder
drives ``block_valid`` with the code, tail-biting flag, length, check, USF
precoding, flag slot, first-block flag and payload area, then ``step_valid``
with three 4-bit soft values per step, and finally ``record_valid`` with
channel, scheme, incomplete flag, modulation, tag, payload flag and payload
area. It reads ``decoded_valid``,
``decoded_index`` and ``decoded_bit`` of the header block to find the CPS
field, and ``block_done`` with ``block_pass`` to sequence the code blocks. The
Viterbi array accepts every step of a forward pass without a pause, which an
assertion in ``block_decoder`` checks. The code blocks of each scheme are listed
in the following table.

==================  ======  ===========  ======  ======  =====  ======  ======
Code block          Code    Tail-biting  Steps   Check   USF    Slot    First
==================  ======  ===========  ======  ======  =====  ======  ======
CS-1                K5      no           228     fire    none   1       yes
CS-2                K5      no           294     CRC-16  six    1       yes
CS-3                K5      no           338     CRC-16  six    1       yes
CS-4                hard    no           456     CRC-16  12     1       yes
header type 3       K7      yes          39      CRC-8   none   0       yes
header type 2       K7      yes          45      CRC-8   none   0       yes
header type 1       K7      yes          54      CRC-8   none   0       yes
MCS-n data block b  K7      no           see     CRC-12  none   1 + b   no
                                         below
==================  ======  ===========  ======  ======  =====  ======  ======

The data blocks have 196, 244, 316, 372, 468, 612, 468, 564 and 612 steps for
MCS-1 to MCS-9. The type 3 header and the data block that follow a passed CS-4
check use payload area 1, and every other code block area 0.

7 Verification
==============

``tests/unit/decoder/run.sh`` runs the model checks and three benches, and
fails when any run does not end as expected.

``check_coding_model.py`` checks the CRC generators against the check values of
the string "123456789", the sent bits of every header and data block, and a
noiseless round trip of every scheme and puncturing scheme through the encoder
and the decoder of the model.

The block decoder bench ``block_decoder_tb.sv`` connects ``block_decoder`` with
``viterbi_acs``, ``viterbi_traceback``, ``block_check`` and ``out_stream``. The
nine banks and TB are behavioural memories with the read latency of
``sram_1p``. A bank that the writer takes answers with random data, so a lost
read that the decoder did not repeat gives a wrong record. The cases come from
``make_block_cases.py`` and the model: every scheme and puncturing scheme
noiseless and with 4% of the soft bits wrong or erased, every scheme with 15%,
blocks with one burst of the other modulation, headers that pass with reserved
CPS values of types 1 and 3, and incomplete blocks. Six further blocks of the
shared stealing code reach the second decision of section 3.1. One each of
MCS-1 to MCS-4 passes the CS-4 check on its hard decisions, and the generator
finds it by encoding random blocks from a fixed seed and checking them, about
one block in 65,536 passing. Two CS-4 blocks also hold a type 3 header that
passes its check, one with a CPS value of MCS-4 and one with the reserved value
15. The first four must leave as their MCS scheme and the other two as CS-4,
each with its payload. There are 133 cases in all. Each is stored at a random
channel (channel 95 among them) with noise in the unused nibbles,
and every output word is compared with the model's record. The runs are
``single``, ``conflicts`` and ``heavy`` of section 4, run ``resets`` and run
``bad``. Run ``resets`` asserts the core reset at a random point after every
third batch has started, checks that ``queue_ready`` and ``out_valid`` stay low
in reset, and queues the whole batch again from the first cycle after the
reset ends. It had six resets and its records matched. The first four runs
pass. In run ``bad`` one expected word is changed, and the bench fails.

A second build of the same bench (Verilator ``--x-initial unique``) starts
every register without reset at a random value. It runs the whole case file
from each of 24 fixed seeds (``+verilator+rand+reset+2``), and every run must
end in a pass with no assertion failed. In ``block_decoder_read`` the range
checks of the answer banks and a check that every bank read belongs to a valid
request cover the read path.

``gmsk_address_tb.sv`` compares the GMSK generator with the model for CS-1 to
CS-4, the type 3 header and the MCS-1 to MCS-4 data, and ``stealing_tb.sv``
compares the stealing class with the model for 400 sets of soft values, many of
them ties. Each also runs once with one changed expected value and fails.

These benches do not cover the block tracker and the soft-bit writer, which
the top-level bench drives, or the ``sram_1p`` wrapper and macro model, for
which behavioural memories stand in.

8 Open points
=============

The following rules of section 2.2 could not be confirmed against the text of
3GPP TS 45.003 "Channel coding", section 5.1. They stay open until they are.

- The steps of MCS-3 P3 in which a bit of the punctured offsets is sent (60,
  96, 174 and 270).
- The 12 positions of each MCS-7 puncturing scheme, 36 in all, that are left
  unsent in addition to the period.
- Bit 136 of the type 2 header as a repetition of the last coded bit. The
  decoder does not read it, so only the stimuli depend on it.
