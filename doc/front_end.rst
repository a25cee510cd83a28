=============================
Front End and Block Tracking
=============================

The front end takes the sample stream on ``fe_clk``, keeps the configuration
table and writes the bursts of each timeslot into one half of the four burst
buffers. A four-phase handshake passes each written half to the core. On the
core side, ``burst_handshake`` offers the half to the burst path and the block
tracker turns the burst records into closed blocks for the decoder, in closing
order. The units are ``fe_ingest`` (front-end clock), ``burst_handshake`` and
``block_tracker`` (core clock). The reference model of the whole block is
``model/bdec.py``, with the front end in ``model/frontend.py``.

1 Stream input
==============

1.1 Word decoding
-----------------

Every word is registered at the port and decoded one cycle later. Bits
[25:24] are not read. A sample, header or configuration word whose carrier
field is 12 to 15 is ignored. The fields read from each type are listed in the
following table.

============= ==================================== ==================================
Type          Fields read                          Action
============= ==================================== ==================================
0 sample      carrier, I [23:12], Q [11:0]         next sample of the carrier's burst
1 header      carrier, place [20:19], tag [18:17]  starts the carrier's burst again
2 config      carrier, timeslot [23:21],           writes one table entry
              TSC [20:18], enable [17]
3 end         timeslot [23:21], place [20:19],     ends the timeslot
              tag [18:17], idle [16]
============= ==================================== ==================================

The timeslot field of a burst header is not read. A burst belongs to the
timeslot of the timeslot-end word that ends it, and its channel is
ch = 12 x timeslot + carrier.

1.2 Configuration table
-----------------------

The table holds a training-sequence code and an enable bit for each of the 96
channels. It is cleared by ``fe_rst_n`` (every channel disabled, TSC 0) and by
nothing else, so configuration words are taken during a core reset. A burst
uses the entry that the table holds when its timeslot-end word is taken.

The table's flops are clocked through a clock gate only by configuration
words. The carrier states and the copy taken at a timeslot end have clock gates
of their own, each open only in a cycle in which the group loads.

1.3 Bursts
----------

Each carrier has a state of its own: a burst flag, a sample count from 0 to
157, and the place and tag of its last header. A header word sets the flag,
clears the count and stores place and tag. A sample word is counted only while
the flag is set. The count stops at 157, and only samples 0 to 155 are
written. A timeslot-end word clears every flag, so samples that arrive before
a carrier's first header of a timeslot are dropped.

At the timeslot-end word, the burst of carrier c is present when all of the
following hold: the word's idle bit is 0, the carrier's flag is set, its count
is exactly 156, and the table enables channel 12 x timeslot + c. A second
header restarts the count, so only the samples after the last header count.

1.4 Burst-buffer writes
-----------------------

Carrier c uses buffer c div 3 and slot c mod 3 of the half being written. The
slot of a half h starts at word h x 512 + (c mod 3) x 160. Word 0 of the slot
is the header word, and words 1 to 156 hold the samples as
``{8'd0, I, Q}`` in symbol order. Each sample is written in the cycle after it
arrives, through the shared port-A bus (one buffer enable for each buffer, one
address and one data bus).

At a timeslot-end word taken while writing, the front end copies the present
flag of each carrier and then writes the 12 header words, one in each cycle
that has no sample write. The header word of a slot holds the fields in the
following table.

======== ===============================================================
Bits     Content
======== ===============================================================
[31]     present
[30]     idle, from the timeslot-end word
[29:27]  timeslot, from the timeslot-end word
[26:25]  place, from the burst header when present, else from the timeslot-end word
[24:23]  tag, from the burst header when present, else from the timeslot-end word
[22:20]  TSC from the table
[19:16]  carrier
[15:0]   zero
======== ===============================================================

A carrier keeps its place and tag until its next header word. Headers of the
ending timeslot are written lowest carrier first, except that a header or
configuration word that would change a pending header writes that header in
the same cycle. The written header therefore always shows the state at the
timeslot-end word. The request of the half is raised two cycles after the
last header write, when the macro has taken it. A word may arrive in every
cycle, but the stream must carry at least 12 cycles without a sample word
between two timeslot-end words.

2 Timeslot handshake
====================

2.1 Front-end side
------------------

The front end owns one half while it writes it. Its states are listed in the
following table. Every timeslot-end word moves it, and ``core_up`` low (as
seen through its synchronizer) returns it to ``WAIT`` at once, cancelling any
header still to be written.

=========== ======================================= ========================================
State       At a timeslot-end word                  Writes
=========== ======================================= ========================================
``WAIT``    moves to ``ACTIVE`` in half 0 when       nothing
            ``core_up`` is seen and half 0 is free
``ACTIVE``  writes the headers of half h and then    samples into half h
            raises ``req[h]``. Moves to ``ACTIVE``
            in h^1 when h^1 is free, else to
            ``DISCARD``.
``DISCARD`` moves to ``ACTIVE`` in h^1 when h^1     nothing
            is free
=========== ======================================= ========================================

A half x is free when ``req[x]`` and ``ack[x]`` (as seen) are both low. The
timeslot-end word that moves ``WAIT`` to ``ACTIVE`` is the start word. Nothing
is written for the timeslot it ends. ``req[h]`` is cleared when ``ack[h]`` is
seen. ``fe_up`` is a flop that is 0 in reset and 1 from the first edge after
it.

2.2 Core side
-------------

``burst_handshake`` sees ``req[1:0]`` and ``fe_up`` through a two-flop
synchronizer and drives ``ack[1:0]`` and ``core_up`` from flops. Its states are
listed in the following table.

========= ============================================= =====================================
State     Behaviour                                     Leaves to
========= ============================================= =====================================
``FLUSH`` ``core_up`` low. Sets ``ack[x]`` for every    ``RUN`` after 31 cycles, once no
          requested half without reading it.            half is requested or acknowledged
                                                        and ``fe_up`` is seen high
``RUN``   ``core_up`` high. Offers a half with          ``LOST`` when ``fe_up`` is seen low
          ``req[x]`` and not ``ack[x]``. With both
          waiting, the one after the half served
          last. Sets ``ack[x]`` at ``half_done``.
``LOST``  ``core_up`` low. Waits for ``half_done`` of   ``CLOSE``, pulsing the tracker flush
          an offered half (the burst path drops it).
``CLOSE`` ``core_up`` low. Waits for the tracker flush. ``FLUSH``
========= ============================================= =====================================

In every state, ``ack[x]`` is cleared when ``req[x]`` is seen low. A core
reset starts in ``FLUSH``. The 31 cycles make sure that the front end sees
``core_up`` low and that a request raised just before the reset reaches the
core before the ring is declared empty.

2.3 Reset of one domain
-----------------------

A core reset drops ``core_up`` at once. The front end stops writing, the core
acknowledges every requested half without reading it, and the front end waits
for a new start word. The configuration table and every carrier's state are
kept.

A front-end reset clears the table and the front end's state and drops
``fe_up`` at once. When the core sees it, the burst path drops the burst in
flight (no soft bits, no record) and reports ``half_done`` for the half it was
offered. The handshake then starts the tracker flush (section 3.5), which
closes every partly received block as incomplete. The core raises ``core_up``
again only when the front end is up and the ring is empty.

The longest time from a reset release to the front end taking a start word is
about 67 ``fe_clk`` cycles, for a short front-end reset: two cycles of reset
synchronizer, the tracker flush of at most 192 core cycles, the 31 cycles of
``FLUSH`` and two synchronizers. *bdec Interface*, section 6.1, allows no
timeslot-end word within 100 ``fe_clk`` cycles after a release.

3 Block tracker
===============

3.1 Records
-----------

Every slot of a half that is not idle gives one record, in processing order
i = 0 to 11 (carrier 3 x (i mod 4) + i div 4). A present burst is recorded
after its soft bits are written, an absent or dropped one when every earlier
slot of the half has been recorded. A record carries the channel, place, tag,
present bit and detected modulation.

The tracker keeps, for each channel, the block in progress: a held flag, its
tag, and a present bit and modulation bit for each place. A record of place p
sets present bit p (or clears it when absent), and a present record also sets
modulation bit p.

3.2 Closing
-----------

A record closes blocks by the following rules, applied in this order.

1. When the channel holds a block with another tag, that block closes as
   incomplete, and the record starts a new block.
2. A record of place 3 closes the block it belongs to.

A block closed at place 3 is complete when all four present bits are set and
the modulations are not split two to two. The modulation of every closed
block, complete or incomplete, is 8PSK when more present records are 8PSK than
GMSK, and GMSK on a tie or with no present record. For a complete block,
erasure bit p marks a burst whose modulation differs from the block's, and the
decoder reads zeros for it. A closed block joins the queue unless its channel already has a block
queued, taken by the decoder or being sent, in which case it is lost and sends
nothing. When one record closes two blocks, the first joins the queue and the
second is therefore lost.

3.3 Channel ring
----------------

The 96 channel states circulate through a 96-stage shift ring on a gated
clock, 23 bits per stage. The ring moves only while an operation waits (a
record, a queue search or a flush). Each operation acts on the entry at the
ring head when its channel comes round, so no entry has a port of its own. A
record is accepted (``record_ready``) in the cycle in which its channel is at
the head, at most 95 cycles after it is offered. The fields of a stage are
listed in the following table.

============== ===== ==========================================================
Field          Bits  Meaning
============== ===== ==========================================================
held           1     a block is in progress
tag            2     its tag
present        4     present bit per place
modulation     4     8PSK bit per place, valid where present is set
queued         1     a closed block of the channel waits in the queue
ticket         7     closing sequence number of that block
block_tag      2     its tag
block_complete 1     it is complete
block_8psk     1     its modulation
============== ===== ==========================================================

Modulation bits are kept through a close. Every later record of a channel with
a complete block waiting is absent, so the bits still describe that block when
it reaches the queue head, and its erasure mask is taken from them there.

3.4 Decoder queue
-----------------

Closed blocks take tickets in closing order and are served in ticket order. At
most 96 blocks wait, one for each channel, so 7-bit tickets never alias. While
the queue head register is empty and a block waits, the ring turns until the
entry with the next ticket comes round and moves it into the head register,
which drives ``close_*``. A block taken by the decoder stays pending until the
last word of its record has left the output (``out_valid``, ``out_ready`` and
``out_last`` high), and ``close_valid`` stays low while two taken blocks have
not yet left.

A 96-bit flag vector marks the channels whose complete block is queued, taken
or being sent. ``drop_query_busy`` shows the flag of ``drop_query_channel`` one
cycle after it is presented. The burst path drops a burst whose channel is
flagged and records it absent.

3.5 Flush
---------

A flush pulse turns the ring to channel 0 and then once round. Every channel
that holds a block closes it as incomplete, in channel order 0 to 95, after
every block that was already queued, and its records are cleared.
``flush_busy`` is high from the pulse to the end, at most 192 cycles. A record
that is offered while the flush runs was made before the front end went down.
It is taken at once and changes no channel, so it cannot join a block that
starts after the restart.

4 Ports
=======

The ports of ``fe_ingest`` (all on ``fe_clk``) are listed in the following
table.

======================== === ===== =================================================
Port                     Dir Width Function
======================== === ===== =================================================
``clk``, ``rst_n``       in  1     ``fe_clk`` and the synchronized front-end reset
``scan_en``              in  1     test enable of the three clock gates
``stream_valid``         in  1     ``fe_valid``
``stream_data``          in  32    ``fe_data``
``ack_sync``             in  2     ``ack[1:0]`` after the synchronizer
``core_up_sync``         in  1     ``core_up`` after the synchronizer
``req``                  out 2     half requests, from flops
``fe_up``                out 1     front end out of reset, from a flop
``buffer_write_enable``  out 4     write of buffer 0 to 3, into the wrappers' registers
``buffer_write_address`` out 10    word address
``buffer_write_data``    out 32    header word or sample
======================== === ===== =================================================

The ports of ``burst_handshake`` (all on ``clk``) are listed in the following
table.

======================== === ===== =================================================
Port                     Dir Width Function
======================== === ===== =================================================
``clk``, ``rst_n``       in  1     core clock and synchronized core reset
``req_sync``             in  2     ``req[1:0]`` after the synchronizer
``fe_up_sync``           in  1     ``fe_up`` after the synchronizer
``ack``                  out 2     acknowledges, from flops
``core_up``              out 1     core up and the ring usable, from a flop
``half_valid``           out 1     a half is offered to the burst path
``half_index``           out 1     the half, stable while offered
``half_done``            in  1     pulse, the burst path has finished the half
``tracker_flush``        out 1     pulse, close every partly received block
``tracker_flush_busy``   in  1     the flush runs
======================== === ===== =================================================

The ports of ``block_tracker`` (all on ``clk``) are listed in the following
table.

======================== === ===== =================================================
Port                     Dir Width Function
======================== === ===== =================================================
``clk``, ``rst_n``       in  1     core clock and synchronized core reset
``scan_en``              in  1     test enable of the ring's clock gate
``record_valid``         in  1     a record is offered, held until taken
``record_ready``         out 1     the record is taken in this cycle
``record_channel``       in  7     channel
``record_place``         in  2     place in the block
``record_tag``           in  2     block tag
``record_modulation``    in  1     1 for 8PSK, read only when present
``record_present``       in  1     soft bits were written
``drop_query_channel``   in  7     channel asked about
``drop_query_busy``      out 1     flag of that channel, one cycle later
``close_valid``          out 1     the queue head is valid, held until taken
``close_ready``          in  1     the decoder takes it
``close_channel``        out 7     channel
``close_tag``            out 2     block tag
``close_complete``       out 1     0 for a header alone
``close_8psk``           out 1     block modulation (majority of the present records)
``close_erase``          out 4     burst p to be read as zeros
``record_left``          in  1     last word of a record has left the output
``flush``                in  1     pulse, start a flush
``flush_busy``           out 1     the flush runs
======================== === ===== =================================================

5 Reference model
=================

``model/bdec.py`` gives the expected output records of a run with
``expected_records(events)``. The events are, in stream order, stream words,
the assertion and release of each reset, and the start and stop of an output
stall (``out_ready`` low). Memory BIST is given as both resets. Each record
holds its words, its channel, tag and complete bit, and the index of the event
whose half closed it (or of the front-end reset whose flush sent it). The model
works at the level of timeslots. It processes a half at its timeslot-end word,
equalizes its bursts with ``model/equalizer.py``, records them, and decodes a
complete block with ``model/coding.py`` when it closes.

The outcome at the ports depends on timing only where a reset or a stall meets
work in progress. The model therefore makes the assumptions in the following
table, which a testbench must respect.

============================= ===============================================================
Event                         Assumption
============================= ===============================================================
reset release                 No timeslot-end word arrives within 100 ``fe_clk`` cycles after
                              it. The first one after that is the start word.
``fe_rst_n`` asserted         The core has processed every requested half. Blocks that
                              closed earlier may still wait.
``rst_n`` asserted            The core has processed every requested half, and the output
                              has sent every closed block.
stall start                   Every closed block has left the output.
stall stop                    Every block still pending leaves before the next half with a
                              burst of its channel is processed. Allow 5,000 core cycles
                              (1,250 ``fe_clk`` cycles) for each pending block.
outside stalls                A closed block leaves before the next burst of its channel
                              is processed. This holds at the specified load, because the
                              bursts of a channel are a frame apart.
any time                      The core finishes each half before the front end needs it
                              again, so no timeslot is discarded.
============================= ===============================================================

During a stall, closed blocks stay pending, the bursts of a channel with a
complete block pending are dropped, and a block closing while its channel has
a block pending is lost. At the stop, the pending blocks leave in closing
order.

6 Verification
==============

The unit benches are in ``tests/unit/fe`` and run with
``tests/unit/fe/run.sh`` (Verilator, kit SRAM and cell models). Their runs are
listed in the following table.

=========================== ==================================================================
Bench                       Check
=========================== ==================================================================
``check_top_model.py``      the model's closing, stall, loss and reset rules on one channel
                            carrying MCS-9 blocks, against hand-written outcomes
``block_tracker_tb``        3,000 random records on 12 channels with early closes, lost
                            places, long output stalls and flushes, every close and every
                            drop flag against a reference written from section 3. Half
                            of the flushes meet a record offered during the flush, which
                            must be taken before ``flush_busy`` falls and change nothing
``fe_ingest_tb``            ``fe_ingest``, both synchronizers, ``burst_handshake`` and four
                            burst-buffer wrappers. Two runs of 22 timeslots carry short,
                            long, restarted and early bursts, disabled channels, an idle
                            frame, ignored carriers, and a front-end and a core reset in
                            mid-timeslot. Every header word and every present sample is
                            read back and compared with ``model/frontend.py``. In a third
                            run the reader holds one half past the next timeslot end, and
                            the front end must discard exactly one timeslot. In every run
                            no write may enter a half while it is requested.
=========================== ==================================================================

Each check was seen to fail once on a wrong expected value (a changed
expected tag, a changed expected sample, an altered reference close), and
the half-ownership check on a front end that took a half without testing
that it was free.

7 Size
======

The cell counts from a Yosys synthesis of each unit alone to the kit's
slow-corner library, before scan insertion, are listed in the following table.
They are estimates, and the flow's synthesis of the whole block is given in
*bdec Specification*, section 6.1.

=================== ======= ========== =====================================
Unit                Cells   Flip-flops Remark
=================== ======= ========== =====================================
``fe_ingest``       2,097   613        384 flops of configuration table
``burst_handshake`` 73      16
``block_tracker``   3,111   2,362      2,208 flops of channel ring
=================== ======= ========== =====================================
