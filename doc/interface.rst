==============
bdec Interface
==============

bdec takes a 32-bit sample stream on the 26 MHz front-end clock and sends
decoded blocks as records on a 32-bit valid/ready stream on the 117 MHz core
clock. Scan and memory BIST have their own test pins. The two clocks are
asynchronous, and every port belongs to one of them. This document gives what
is seen at the ports, and the outcome wherever two requests can meet on one
memory or resource.

1 Ports
=======

The ports of ``bdec`` are listed by interface in the following table.

============== ============= === ===== ========== ====================================
Port           Interface     Dir Width Clock      Function
============== ============= === ===== ========== ====================================
``fe_clk``     sample stream in  1                front-end clock, 26 MHz
``fe_rst_n``   sample stream in  1                front-end reset, active low
``fe_valid``   sample stream in  1     ``fe_clk`` stream word valid
``fe_data``    sample stream in  32    ``fe_clk`` stream word
``clk``        core          in  1                core clock, 117 MHz
``rst_n``      core          in  1                core reset, active low
``out_valid``  output stream out 1     ``clk``    output word valid
``out_ready``  output stream in  1     ``clk``    output word accepted
``out_data``   output stream out 32    ``clk``    output word
``out_last``   output stream out 1     ``clk``    last word of a record
``test_mode``  scan          in  1                test mode, 0 in normal operation
``scan_en``    scan          in  1                scan shift enable
``scan_in``    scan          in  8     both       chain inputs, chain 7 on ``fe_clk``
``scan_out``   scan          out 8     both       chain outputs
``bist_en``    memory BIST   in  1     ``clk``    BIST mode
``bist_start`` memory BIST   in  1     ``clk``    start of the March test, a level
``bist_done``  memory BIST   out 1     ``clk``    test finished, held until reset
``bist_fail``  memory BIST   out 14    ``clk``    fail bit per macro, held until reset
============== ============= === ===== ========== ====================================

The parameter ``EQ_LANES`` (default 3, legal 3 to 8) sets the equalizer's lane
count. It changes cycle counts only, never an output word.

2 Sample stream
===============

2.1 Transfer
------------

A word is taken at every rising edge of ``fe_clk`` at which ``fe_valid`` is
high. The stream has no back-pressure, and a word may arrive in every cycle.
Between two timeslot-end words, at least 12 cycles must carry no sample word,
because the front end writes the 12 header words of the ending timeslot in
cycles without a sample write. Every word has the fields in the following
table.

======= ================================================================
Bits    Field
======= ================================================================
[31:30] type (0 sample, 1 burst header, 2 configuration, 3 timeslot end)
[29:26] carrier, 0 to 11
[25:24] zero
[23:0]  payload, by type
======= ================================================================

A sample, header or configuration word whose carrier field is 12 to 15 is
ignored. Bits [25:24] are not read. Channels are numbered
ch = 12 x timeslot + carrier, from 0 to 95. A configuration word names its
timeslot in its payload. A burst takes the timeslot of the timeslot-end word
that ends it, and the timeslot field of its header is not read.

2.2 Payloads
------------

The payload of each type is given in the following table. Signed values are
two's complement.

.. list-table::
   :header-rows: 1
   :widths: 21 10 69

   * - Type
     - Bits
     - Field
   * - 0 sample
     - [23:12]
     - I, signed
   * -
     - [11:0]
     - Q, signed
   * - 1 burst header
     - [23:21]
     - timeslot, not read
   * -
     - [20:19]
     - place of the burst in its block, 0 to 3
   * -
     - [18:17]
     - block tag, the block count modulo 4
   * -
     - [16:0]
     - zero
   * - 2 configuration
     - [23:21]
     - timeslot
   * -
     - [20:18]
     - training-sequence code
   * -
     - [17]
     - enable
   * -
     - [16:0]
     - zero
   * - 3 timeslot end
     - [23:21]
     - timeslot that ends
   * -
     - [20:19]
     - place that absent bursts of the timeslot take
   * -
     - [18:17]
     - block tag that absent bursts of the timeslot take
   * -
     - [16]
     - idle frame, no burst expected in this timeslot
   * -
     - [15:0]
     - zero

The carrier field of a timeslot-end word is ignored. Symbol 0 of a burst is its
first tail symbol, and its 156 samples cover 3 tail, 58 data, 26 training, 58
data and 3 tail symbols and 8 guard samples, one sample per symbol.

2.3 Timeslots and bursts
------------------------

A timeslot on the stream is the run of words up to and including its
timeslot-end word. The timeslot fields of successive timeslot-end words may
come in any order and may repeat. A burst is a header followed by 156 samples
of the same carrier. Samples and headers of different carriers may interleave
freely, and configuration words may appear anywhere. A burst is present only when all of
the following hold:

- its header and then exactly 156 samples of its carrier arrived before the
  timeslot-end word,
- its channel is enabled,
- no reset of either domain intervened (section 6),
- the timeslot-end word does not mark an idle frame.

A 157th sample makes the burst absent. A second header for a carrier within
one timeslot restarts that carrier's count. Samples of a carrier that come
before any header of the timeslot are discarded.
For every carrier without a present burst, the ending timeslot gets an absent
burst with the place and tag of the timeslot-end word. In an idle frame no
burst is recorded at all, so its timeslot-end word leaves every block open.

2.4 Configuration
-----------------

A configuration word sets the training-sequence code and the enable of one
channel in a table of 96 entries. A burst is detected with the code, and
counted present only with the enable, that the table holds when its
timeslot-end word is taken. The table is part of the front end. ``fe_rst_n``
clears it to every channel disabled with code 0, and ``rst_n`` leaves it as it
is.

3 Output stream
===============

3.1 Transfer
------------

A word transfers at a rising edge of ``clk`` at which ``out_valid`` and
``out_ready`` are both high. While ``out_valid`` is high and ``out_ready`` low,
``out_data`` and ``out_last`` hold their values and ``out_valid`` stays high.
``out_valid`` never waits for ``out_ready``. A low ``out_ready`` stalls the
output stage and then the decoder, and never loses a word. The burst path keeps
running during a stall, and section 7.3 gives what happens to bursts of a
channel that waits.

3.2 Records
-----------

Each closed block leaves as one record, a header word followed by its payload
words. The words of a record are sent without another record's words between
them, and ``out_last`` is high on the last word only. The header word holds the
fields in the following table.

======= ===============================================================================
Bits    Field
======= ===============================================================================
[6:0]   channel, 0 to 95
[7]     zero
[11:8]  coding scheme, 0 to 3 for CS-1 to CS-4, 4 to 12 for MCS-1 to MCS-9, 15 for none
[12]    incomplete
[13]    8PSK, the block's modulation
[15:14] block tag
[16]    header check passed (the EGPRS header CRC, 1 for CS-1 to CS-4)
[17]    check of data block 1 passed
[18]    check of data block 2 passed (MCS-7 to MCS-9, else 0)
[23:19] zero
[31:24] number of payload words that follow
======= ===============================================================================

An incomplete block is its header word alone, with scheme 15, bit 12 set, bits
16 to 18 clear, a count of 0 and ``out_last`` high. Its tag is that of its
records. Bit 13 of an incomplete header is the majority modulation of its
present bursts, and 0 when they have none or tie. A complete block whose
scheme cannot be found (a failed EGPRS header check, a reserved puncturing
code, or a failed CS-4 check followed by a failed header check) also leaves
with scheme 15 and a count of 0, with bit 12 clear and bit 16 holding the
header check's result.

The payload holds the decoded information bits, packed 32 to a word with the
first bit in bit 31 and the last word padded with zeros. For CS-1 to CS-4 these
are the bits of the RLC/MAC block without check and tail bits. For MCS-1 to
MCS-9 they are the header bits followed by the bits of each data block, each
without its check and tail bits. A failed data check does not suppress the
payload, and bits 17 and 18 report it. The payload length of each scheme is
given in *Channel decoding*, section 2.1, and the flags of each outcome in its
section 3.5.

3.3 Order of records
--------------------

Records leave in the order in which their blocks closed. Within one timeslot
the core takes carrier c at position 4 x (c mod 3) + c div 3, and the burst
records of a half are made in that order whatever the burst times, so blocks
close in the carrier order 0, 3, 6, 9, 1, 4, 7, 10, 2, 5, 8, 11. A timeslot's
blocks close before those of the timeslot that follows it on the stream. The
headers that a front-end reset closes leave in ascending channel order, after
every block that had closed before (section 6.2).

4 Test and BIST ports
=====================

``test_mode`` and ``scan_en`` are 0 in normal operation and in BIST. With
``test_mode`` at 1 every macro is disabled and the reset synchronizers pass the
reset ports straight through. ``scan_in`` is unread and ``scan_out`` is 0 in the
RTL, and the chains are stitched into the netlist. Shift runs at 25 MHz on both
clocks, with chain 7 on ``fe_clk`` and chains 0 to 6 on ``clk``.

The bits of ``bist_fail`` map to the macros as the following table shows.

====== ==========
Bits   Macros
====== ==========
[3:0]  BB0 to BB3
[12:4] DI0 to DI8
[13]   TB
====== ==========

A test follows the sequence below. Any other use of ``bist_en`` breaks the
macros' rule of no access in the cycle before and after ``BIST_EN`` changes,
and leaves the memory contents undefined.

1. Assert ``rst_n`` and ``fe_rst_n``, then raise ``bist_en``.
2. Release ``rst_n`` and keep ``fe_rst_n`` asserted for the whole test.
3. Raise ``bist_start``. It is read from the third rising edge of ``clk`` after
   ``rst_n`` rises.
4. Wait for ``bist_done``, then read ``bist_fail``. Both hold until ``rst_n`` is
   asserted.
5. Assert ``rst_n``, lower ``bist_en``, and release both resets.

The March test is described in *Memories and BIST*.

5 Shared memories
=================

5.1 Burst-buffer halves
-----------------------

Each burst buffer has two halves of 512 words. The front end writes port A on
``fe_clk`` and the core reads port B on ``clk``, and a half belongs to one side
at a time. Four level signals pass its ownership, each through a two-flop
synchronizer on the receiving side: ``req[1:0]`` and ``fe_up`` towards the core,
``ack[1:0]`` and ``core_up`` towards the front end. The following table gives
the four-phase handshake of half h.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 49

   * - Step
     - Side
     - Condition
     - Action
   * - 1
     - front end
     - timeslot-end word taken while writing half h
     - writes the 12 header words, sets ``req[h]``
   * - 2
     - core
     - ``req[h]`` and not ``ack[h]``
     - takes half h, reads its 12 slots, then sets ``ack[h]``
   * - 3
     - front end
     - ``ack[h]`` seen
     - clears ``req[h]``
   * - 4
     - core
     - ``req[h]`` seen low
     - clears ``ack[h]``

After step 1 the front end moves to half h^1 when it sees that half free
(``req`` and ``ack`` of it both low). Otherwise the core is late, and the front
end discards the whole next timeslot, writing nothing and requesting nothing,
and checks again at its end. Bursts of a discarded timeslot leave no record.
When both halves are requested, the core takes the one after the half it served
last. The front end and the core therefore never access the same half, and
port A and port B never meet on one address. The core reads the slots of a half
from four buffers in turn (*bdec Specification*, section 7.2), and no two of
its units read one buffer in the same cycle (*Burst path: reading, derotation,
detection, soft bits*, section 4.2).

The core raises ``ack[h]`` at most

    T_1 + ... + T_n + 653 g + 105 a + 665

``clk`` cycles after the first rising edge of ``clk`` at which ``req[h]`` is
high at its synchronizer. T_1 to T_n are the equalizer times (*bdec
Specification*, section 2.2) of the half's n present bursts that are not
dropped, a is the number of its absent and dropped bursts, and g is the number
of its equalized bursts that follow an absent or dropped burst after an earlier
equalized burst, in the order of section 3.3. An idle frame counts in neither.
The bound holds for any ``out_ready``, with both domains out of reset and the
core holding no other half when ``req[h]`` rises. For twelve present 8PSK
bursts at three lanes it is 34,901 cycles.

5.2 Deinterleave banks
----------------------

The soft-bit writer and the block decoder share the nine deinterleave banks.
When both access one bank in the same cycle, the write is done and the read is
not. No grant signal is given. The decoder sees the write in the same cycle and
presents the same read again in the next cycle, and a read that meets another
write is presented once more. A read therefore waits one cycle for each write
it meets, and the writer never waits. The two never meet on one address,
because the writer never writes a slot of a block that is queued or being
decoded (section 7.3), so a decoded block never contains a bit of a later
burst.

5.3 Traceback store
-------------------

Only the Viterbi decoder reads and writes the traceback store in normal
operation, and only its BIST collar in BIST. The same holds for every other
macro, whose functional side is held off while ``bist_en`` is 1, because the
front end is in reset throughout the test.

6 Resets
========

6.1 Reset and release
---------------------

Each reset is asserted asynchronously at its port and released through a
two-flop synchronizer. Counting the first rising clock edge after the port
rises as edge 1, the logic behind the port is in reset up to and including
edge 2, and edge 3 is the first at which it acts. The following table gives
the ports' behaviour.

.. list-table::
   :header-rows: 1
   :widths: 26 25 49

   * - Port
     - While the domain is in reset
     - From edge 3 after release
   * - ``fe_valid``, ``fe_data``
     - every word ignored
     - configuration words taken, headers and samples discarded up to the start
       word
   * - ``out_valid``, ``out_data``, ``out_last``
     - ``out_valid`` low from the assertion on
     - ``out_valid`` low until a block closes
   * - ``out_ready``
     - ignored
     - read
   * - ``bist_start``
     - ignored
     - read
   * - ``bist_done``, ``bist_fail``
     - low
     - held until the next reset

After a release of either reset (the later one when both were asserted), the
front end waits until the core reports the ring empty, that is, neither half
requested or acknowledged. The core reports it no earlier than 31 ``clk``
cycles after its own reset ends or after the flush that a front-end reset
starts (section 6.2), and only while the front end is up. No timeslot-end word
may arrive within 100 ``fe_clk`` cycles after that release, and the outcome of
one that does is undefined. The first timeslot-end word after those 100 cycles
is the start word. Nothing is written for the timeslot it ends, and the bursts
of the timeslot that follows it are the first to count. They go to half 0.
Configuration words are taken at every edge from edge 3.

6.2 One domain alone
--------------------

A reset of the front end alone clears the configuration table and every burst
the front end holds. When the core sees the front end in reset, it drops every
burst in flight without a record, returns the half it owns, and closes every
block of which it holds at least one record as incomplete. These blocks close
in ascending channel order, after every block that had closed before, and each
sends its header unless its channel already has a block pending (section 7.4).
Blocks that had closed before are decoded and sent as usual.

A burst is in flight from the start of its detection until the block tracker
has taken its record, so a burst whose soft bits are written but whose record
still waits is dropped as well. The record of an absent slot that the tracker
has not taken is dropped in the same way. No slot read before the reset
therefore adds a record after it.

A reset of the core alone loses the timeslot in progress on the stream. It
clears every record, pending flag and queued block,
so blocks that had closed and not yet left are lost without a header. A record
being sent stops at the assertion without ``out_last``, and the receiver knows
it from the header's word count. After release the core acknowledges every
requested half without reading it until the ring is empty. The configuration
table keeps its contents, and configuration words are taken throughout a
core-only reset.

When both resets overlap, the outcome is that of both. Headers that a
front-end reset closes may leave before a later core reset or be lost with it,
and both are valid. After the releases, a block is decoded only when all four
of its bursts arrived after the last reset.

7 Blocks and records
====================

7.1 Burst records
-----------------

The core records every non-idle burst slot of a half, present or absent, in the
order of section 3.3. A record holds presence, block tag and the detected
modulation, and is kept for slot 4 ch + place of its channel.

7.2 Closing
-----------

A block closes at the record of its place 3, present or absent. It closes
earlier when a record with another tag arrives for its channel, and that
record then starts the new block. A block is complete when all four records
are present with one tag and their modulations are not split two to two. Its
modulation is that of the majority, and a burst detected with the other
modulation is decoded as zero-confidence soft bits. Every other closed block is
incomplete. The records of a channel are cleared when its block closes, except
a record that starts the next block.

7.3 Pending channel
-------------------

A closing block marks its channel pending, together with its tag and whether it
is complete. The mark is cleared when the last word of the block's record has
transferred. The core checks the mark when it reads the header of a present
burst, before detection. A burst of a channel whose complete block is pending
is dropped. It is neither equalized nor written and is recorded absent, so the
block it belongs to closes incomplete. A burst behind an incomplete block is
kept. The core reads the headers of a half in the order of section 3.3 after
taking the half, so a burst whose half is taken after that last word has left
is always kept.

7.4 A block closing while another waits
---------------------------------------

A block that closes while a block of its channel is pending sends no header.
Its loss shows at the receiver as a skipped block tag in that channel's
headers. When one record closes two blocks (a burst with a new tag at place 3),
the first is pending when the second closes, so the second is lost. Blocks of
other channels wait in closing order, up to one for each channel, and are never
lost to a stall.
