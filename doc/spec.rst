==================
bdec Specification
==================

1 Design
========

bdec decodes the uplink bursts of a GSM/EDGE base-station receiver with 12
carriers of 8 timeslots each, which makes 96 channels. For every burst it finds
the modulation (GMSK or 8PSK) without being told, equalizes the burst into soft
bits and stores them. When the four bursts of a radio block are in, it decodes
the block, checks it and sends it out as one record. The block is one flat
layout in IHP SG13G2 with a 117 MHz core clock, a 26 MHz front-end clock and
14 SRAM macros. Releases 1.0 and 1.1 are the 104 MHz grade of the same block,
and release 2.0 is the 117 MHz grade (section 3.1). The specification estimates it at about 32,000 standard cells,
and section 6.2 gives its size as built. Its top module, its sign-off
configuration and the level are all named ``bdec``.

Data moves through the block in the following order.

1. The front end takes one stream word per valid ``fe_clk`` cycle. Samples,
   burst headers, configuration words and timeslot-end words share the stream.
2. The samples of one timeslot fill one half of the four burst buffers while
   the core works through the previous timeslot in the other half. Ownership
   of a half passes between the clock domains by a handshake.
3. The blind detector derotates the training sequence of a burst under both
   modulation hypotheses, estimates a five-tap channel for each and keeps the
   hypothesis with the better fit.
4. The equalizer runs an 8-state soft-output trellis with per-survivor
   feedback and delivers 4-bit soft bits, which are written to the deinterleave
   store. The four bursts of a block always lie in four different banks.
5. The block tracker keeps a record for every burst slot and closes each block.
   A complete block is queued for decoding and an incomplete one leaves as a
   single header word.
6. The block decoder reads a complete block in coded order, sets the coding
   scheme and puncturing from the stealing flags and the header, and feeds the
   Viterbi decoder (64 states for EDGE, 16 for GSM), which takes one trellis
   step per cycle.
7. A fire code or CRC marks the result, and the output stage sends the record
   on a 32-bit valid/ready stream.

The coding schemes are CS-1 to CS-4 and MCS-1 to MCS-9 with every puncturing
scheme, as 3GPP TS 45.003 "Channel coding", section 5.1, defines them. The
ports and word formats are specified in *bdec Interface*.

2 Throughput
============

2.1 Cycle budgets
-----------------

The core clock is 9 times the 13 MHz reference, and a symbol lasts 48 reference
periods, so a symbol is 432 core cycles. A timeslot of 156.25 symbols lasts
67,500 cycles on average. Timeslots are 156 or 157 symbols long, and the short
ones last 156 x 432 = 67,392 cycles. Each of the 12 carriers delivers one burst
in every timeslot, so the average share of a burst is 5,625 cycles and the
share in a short timeslot 5,616 cycles.

The budgets of the 104 MHz grade, 8 times the reference, still bind the design,
so that one RTL serves both grades. There a symbol is 384 cycles, a short
timeslot 59,904 cycles and the share of a burst 5,000 cycles on average and
4,992 in a short timeslot. Every budget in this specification is held to those
figures, which leave 11.1% of the 117 MHz budgets as margin (7,488 of
67,392 cycles a short timeslot). All channels end their four-burst blocks in the same TDMA frame.
In that frame, each timeslot closes 12 blocks, and the decoder must clear them
before the next timeslot brings 12 more.

2.2 Burst path
--------------

The equalizer's branch metrics are computed on ``EQ_LANES`` parallel lanes
(L below). A free 8PSK trellis step has 64 branches and a free GMSK step 16.
The per-survivor loop (tap sum, distance, compare and exchange) is held within
four cycles, because the next step reads the exchanged survivors and metrics
through a bypass. A burst is equalized as two halves of 58 free and 3 known
steps, and takes

    T = 2 (58 P + 18) + c cycles

from the detector's result to its last soft value. P is the spacing of the
free steps, ceil(64 / L) + 2 for 8PSK and 16 / w + 1 for GMSK, where w is 4
branches a cycle, or 2 at three lanes. The constant c is 33 for 8PSK and 24 for
GMSK. *Equalizer*, section 3.4, derives the formula. The equalizer's unit bench
(``tests/unit/equalizer``) measured the burst times in the following table.

====== ============ ============
Lanes  GMSK burst   8PSK burst
====== ============ ============
3      1,104        2,853
4      640          2,157
5      640          1,809
6      640          1,577
7      640          1,461
8      640          1,229
====== ============ ============

The requirement of at most 2,400 cycles for an 8PSK burst and 800 for a GMSK
burst is stated for four lanes, and the equalizer meets it there. At three
lanes both take longer and stay well inside the share of 4,992 cycles.
Detection of the next burst (554 cycles, section 6.3) runs while the current one is
equalized when no absent slot lies between them, so the interval between such
bursts is the equalizer's time alone. An absent or dropped slot is recorded
only after every earlier burst of the half (section 8), and the next header is
read after that record. A burst that follows absent slots is therefore detected
only after the previous burst has been recorded. This adds 558 cycles
(detection and four cycles of control) and the recording of the slots. A slot
is recorded in 8 cycles, or 10 for a dropped burst, and every record, that of
the previous burst included, can wait up to 95 cycles more until the block
tracker's channel ring reaches its channel. A run of absent slots between two
bursts therefore adds at most 653 cycles and 105 for each of its slots. That is
less than the 8PSK bursts that the slots replace (at least 1,229 cycles each),
so all-8PSK traffic with every slot present stays the worst case.

2.3 Decoder
-----------

MCS-9 is the longest scheme. Its record takes a tail-biting header of 3 x 54
steps, two data blocks of 612 steps with their tracebacks, and 40 output words.
The block decoder's unit bench (run ``single``, one block at a time with
``out_ready`` high and no soft-bit writes) measured D = 2,974 cycles for it,
from the queue transfer to the last output word. For the stealing code shared
by CS-4 and MCS-1 to MCS-4, the CS-4 check on hard decisions comes first and
the type 3 header is decoded after it in every case (*Channel decoding*,
section 3.1). A CS-4 block took 1,370 cycles and an MCS-4 block 2,171. The
longest case of that code is a CS-4 block whose bits also pass as a type 3
header of MCS-4, so that the MCS-4 data block is decoded before the CS-4
record leaves, and it took 2,172 cycles. The figures of every scheme are given
in *Channel decoding*, section 4. MCS-9 is still the longest scheme, and a
block takes at most 2,974 of the 4,992 cycles of its share.

A decoder read that meets a soft-bit write in its bank is presented again in
the next cycle (section 7.3). The writer writes at most 22 words a burst, so
this costs at most 22 cycles for each burst written while a block is decoded.

2.4 Block-ending timeslot and the lane count
--------------------------------------------

In a block-ending timeslot with all 12 carriers in 8PSK and MCS-9, block k
closes with burst k, at k x T after the core takes the half. Blocks are
decoded in closing order, so the last record is complete after

    T + 11 x max(T, D) + D cycles.

T is below D at every legal lane count, so the decoder sets the pace and the
sum is T + 12 D. The following table evaluates it with the 8PSK burst times of
section 2.2 against the limit of 59,904 cycles.

====== ========== ==================
Lanes  Timeslot   Margin to 59,904
====== ========== ==================
3      38,541     21,363
4      37,845     22,059
5      37,497     22,407
6      37,265     22,639
7      37,149     22,755
8      36,917     22,987
====== ========== ==================

``EQ_LANES`` is legal from 3 to 8, and its default is 3, the count nearest the
specification's cell estimate (section 6.2). Two lanes were ruled out in the
plan, whose budget of 32 cycles a step gave 4,800 cycles a burst and put the
last record of a block-ending timeslot past 59,904 cycles (*bdec Design
Review*, R5). The equalizer is built and measured for 3 to 8 lanes only.

The formula leaves out the handover of the half, the detection of the first
burst and the bank conflicts of section 2.3, and section 12 compares it with
the measured ``timeslot_cycles``. The lane count changes only cycle counts,
never an output word.

3 Clocks
========

The clocks are listed in the following table. No other clock is created, and
clock gates create no generated clocks.

=========== ============ ========= ========= ====================================
Clock       Port         Frequency Period    Use
=========== ============ ========= ========= ====================================
core        ``clk``      117 MHz   8.547 ns  every unit except the stream input,
                                             memory BIST included
front end   ``fe_clk``   26 MHz    38.46 ns  stream input and burst-buffer port A
scan shift  both ports   25 MHz    40 ns     mode ``shift`` only
=========== ============ ========= ========= ====================================

The two functional clocks are asynchronous. Data crosses between them only in
the four two-port burst buffers, whose halves are passed by ownership. The
control levels of the handshake (``req[1:0]`` and ``fe_up`` towards the core,
``ack[1:0]`` and ``core_up`` towards the front end) each pass through a
two-flop synchronizer (``sync_2ff``) on the receiving side.

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper.
Every memory wrapper and every unit except the handshake and the synchronizers
has them, one for each group of registers that loads together, and the
synthesized netlist holds 112 (65 in release 2.0). A gate is open in every
cycle in which a register behind it takes a value that a later cycle uses, so
a gated register skips only edges at which it would hold its value or load a
value that nothing reads. The test enable of every gate is driven by
``scan_en``. The BIST controller, the collars and the BIST clock pins of the
macros run on the core clock gated by ``bist_en``. Section 3.4 gives the
power plan that the gates serve.

3.1 Speed grade
---------------

The period of ``clk`` is set in one place, the target period of ``clk`` in the
design description (``design.json``). The constraints of every mode and the
synthesis read it from there. The 104 MHz grade (9.615 ns) is the longest
period that the sign-off limits allow, and the 117 MHz grade (8.547 ns) is the
one built. The front-end clock, the scan shift clock, the margins and the port
budgets in nanoseconds are the same in both grades.

3.2 Synchronizers
-----------------

The handshake levels cross with a ratio of 117 / 26 = 4.5 core cycles to a
front-end cycle. A level changes at most twice in a timeslot, once when a half
is requested and once when it is released, so the data rate at each
synchronizer is below 4 kHz. The first stage of a core-side synchronizer has
one core period less the second stage's setup and the first stage's
clock-to-output to resolve, about 8.547 - 0.3 - 0.45 = 7.8 ns at the slow
corner. With a resolution time constant of 0.1 ns and a window of 1 ns, both
taken as generous for a 130 nm flip-flop because the kit gives neither, the
mean time between failures is

    MTBF = exp(7.8 / 0.1) / (1e-9 s x 117e6 x 4e3) > 1e30 s,

and the front-end side, with 38.46 ns to resolve, is longer still. The figure
rests on the assumed constants, not on a characterization.

3.3 Clock tree
--------------

``clk`` enters on the east edge. The clock pins of the 14 macros lead the
registers in their wrappers and never lag them (section 9.3). Leaves drive at
most 8 sinks, the Liberty fanout limit. ``fe_clk`` enters on the west edge and
reaches the front end and the four ``A_CLK`` pins of the burst buffers. The
tree's root, trunks and balance points are placed as described in *bdec Physical
Design*.

3.4 Power plan
--------------

A receiver carries its sustained load day and night, so the power of the
sustained workload, and not the BIST peak, is what the block costs in
operation. That workload is run ``workload`` of the bench, MCS-9 on four
carriers, in its window from ``sustained_from_ns`` to ``sustained_to_ns``
(448,814 core cycles), at the typical corner on the final netlist and
extraction. Release 2.0 drew 31.18 mW there, 119,612 nJ over 3,836,462 ns
(run 60, release 2.0 built again from its commit). Release 2.1 is built to
draw at most 24.94 mW, 80% of that, and to spend at most 95,690 nJ, 80% of
that energy, with the cycle counts of section 12 and every other target
unchanged. It draws 13.78 mW and 52,868 nJ (run 68). The window's bounds are figures of the bench, which
the RTL's cycle counts set: they are 78,101 and 3,914,563 ns in both releases,
so the two figures are taken over the same interval and neither can pass a
longer window for a saving. The bench sends the stream compressed in time, so
the window holds about four times the bursts that four carriers send on the
air in 3.8 ms. It is a dense sustained load rather than an average day.
Sign-off's figure counts each SRAM enable as an independent pin, and the port
clock gates of item 3 below lower that count as well as the edges. *bdec
Power Grid* gives the SRAM power counted by access beside it for both
releases, as an estimate.

The power of release 2.0's window is listed by place in the following table,
from sign-off's instance table of the sustained workload joined with each
instance's place in the clock network (``make power-breakdown``). It shows
that about half the power went to registers and tree branches clocked in
cycles in which their unit had nothing to do.

============================================================= ========
Place, release 2.0                                            mW
============================================================= ========
registers on the free clock                                   6.58
tree below the trunks to registers on the free clock          5.83
registers behind a gate                                       5.36
tree below the gates                                          3.26
branch buffers above the gates                                2.74
balance delay cells above the gates                           1.55
trunks                                                        0.82
pin buffers above the gates                                   0.69
other tree cells and clock gates                              0.39
logic                                                         3.55
SRAM macros                                                   0.40
total                                                         31.18
============================================================= ========

Release 2.0's registers on the free clock drew 2.50 mW in the block decoder,
0.74 mW in the block tracker, 0.73 mW in the burst reader, 0.65 mW in the blind
detector, 0.62 mW in the traceback and 0.55 mW in the Viterbi array. The block
decoder's stage gate, whose enable was the stall alone, was open in every cycle,
although blocks are decoded in about 16% of the window's cycles. The 14 macro
BIST clock pins and the 18 macro port clock pins took the free clock, and their
32 branches drew 1.94 mW (14 branches for the 18 BIST clock pins, one for
each macro, and 18 for the port clock pins). Every gate stood at its registers, so the branch
buffer, the branch wire, the balance delay cells and the pin buffer above it
toggled in every cycle whatever its share.

The plan stops each of these at its cause.

1. Unit gates. Every unit whose registers took the free clock gets one gate
   for them, open only while the unit has work: a request at its input, an
   item anywhere in its pipeline, or a sequence away from idle. The state
   that decides the enable stays on the free clock where it changes while
   the unit is idle.
2. Load enables. Register groups that loaded in every cycle but were read
   only behind a valid flag get gates of their own, opened by the valid that
   is loaded together with the data, so the gate is open at the edge that
   loads the first item after an idle cycle.
3. Macro clocks. Each macro port clock runs behind a gate whose enable is the
   port's registered access, the same signal as the macro enable, so the
   macro sees no edge at which it would do nothing. The BIST clock pins take
   the gated BIST clock, and the tree gives each macro's BIST clock group
   (one pin, or two for a two-port macro) a copy of the BIST clock gate.
4. Gates at the head of their branches. The tree places each gate in the
   branch column beside its trunk buffer, ahead of the branch buffer, so that
   the branch wire, the balance delay cells, the pin buffer and the gate's
   own tree stop with it (*bdec Physical Design*, section 5.1). A copy of a
   gate whose registers spread over the die heads its own branch too, and its
   pin buffer stands at its tile's registers. A gate stays at its registers
   where its enable has no room for the earlier clock: one fed by a
   functional input port, since the port budgets of section 9.4 count from
   the tree's mean arrival, and one whose enable has less than 3.5 ns of
   setup slack with ideal clocks at placement.

The gates are listed by unit in the following table, with their enables and
the share of the window's core cycles in which they are open (or of the
front-end cycles, for the front end and the burst buffers' write ports), as
``make gate-activity`` counts them on the RTL. In the no-burst stretch of run
``workload``, from ``sustained_to_ns`` to 3,948,000 ns, every gate is closed.

.. list-table::
   :header-rows: 1
   :widths: 18 30 40 12

   * - Unit
     - Gates
     - Enable
     - Open share
   * - ``block_decoder``
     - unit gate (new), stage gate (enable changed)
     - unit: sequence away from idle, or a queued block offered. Stage: the
       walk runs, or a request is in either walk stage, the place stage or
       the issue register, and no read was lost.
     - 15.8%, 7.6% (100% in release 2.0)
   * - ``viterbi_acs``
     - branch gate (new), metric gate
     - an accepted step; a registered step or the block start, with the
       decision word and the code copies, which load at the block start,
       moved behind the metric gate
     - 7.4%, 7.4%
   * - ``viterbi_traceback``
     - unit gate (new), word gate
     - phase away from idle, or a block offered
     - 15.5%, 6.9%
   * - ``block_check``, ``out_stream``
     - unit gates (new), earlier gates
     - a block start, a decoded bit, a check away from receive, or payload;
       an output phase away from idle, a record or a word in flight
     - 6.9%, 0.6%
   * - ``block_tracker``
     - unit gate (new), ring gate
     - ring rotating, flush requested, block taken or leaving
     - 2.5%, 2.4%
   * - ``burst_reader``
     - unit gate, location gates, return-pipe gate (new), earlier gates
     - a state other than the four waits, any exit from a wait (a half
       offered, a buffer free, the last slot, no read in flight, an absent
       record taken), the done pulse, the front end going down, or a burst
       recorded, taken or finished; a start; a read requested or a read in
       the return pipe
     - 1.6%, under 0.1%, 23.1%
   * - ``derotator`` (two instances)
     - unit gate (new)
     - an input sample, or a sample, step, result or output still valid
     - 29.0% in the reader, 11.3% in the detector
   * - ``blind_detector``
     - unit gate (new), earlier gates
     - a run or decision state, a start, a result taken, an abort, or a flag
       still set
     - 13.4%
   * - ``softbit_writer``
     - unit gate (new), earlier gates
     - a soft value, an absent slot, a record, or a write enable still set.
       The partial word stays behind the packing gate, which opens on a soft
       value or a burst abort, so an abort clears it as in release 2.0.
     - 10.1%
   * - ``equalizer``
     - datapath gate, stage gate, best-candidate gates (8), queue gates (3),
       soft fetch, best and output gates (new), earlier gates
     - a burst in work; an issued group or an error in flight; a group that
       selects the state; a sample into the entry; reading, fetched, or a
       result or soft value in flight
     - 68.6%, 64.9%, 8.5 to 11.3%, 1.0%, 11.2% to 14.0%
   * - ``fe_ingest``
     - carrier, table and capture gates (unchanged, on ``fe_clk``)
     - a stream word for the carrier tables, a configuration word, a capture
     - 15.1%, 0%, under 0.1% of front-end cycles
   * - memory wrappers
     - port clock gate of each macro port (new), input, capture and write
       gates, BIST gate copies at the BIST clock pins
     - the port's registered access; ``bist_en`` for the BIST pins
     - 0.6 to 14.8% for the port clocks, 0% for BIST

The registers that stay on the free clock are the equalizer's sequence and
its gate enables, the handshake, the synchronizers and reset synchronizers,
the tracker's drop query flag, the register that decides each unit gate
where it must see every edge, and the port registers of the memory wrappers,
which hold the access that opens the macro's gate. The trunks run in every
cycle.

Each enable is a few gate levels from registers and input valids. At the
head of a branch a gate's clock arrives up to 2.8 ns before its registers'
at the slow corner. Against the latest derated register arrival of 3.73 ns,
that leaves about 4.6 ns from the launching edge, about 4.2 ns after the
clock-to-output. The tree therefore keeps a gate at its registers where its
enable has less than 3.5 ns of setup slack with ideal clocks, and the
clock-gating setup of every gate is timed in each stage and at sign-off like
any other endpoint.
The latch of the gate holds the enable while the clock is high, so a change
of the enable after the edge acts at the next edge. In scan shift ``scan_en``
opens every gate, and in memory BIST ``bist_en`` opens the BIST gates while
the functional gates stay closed, since no functional access takes place.
A functional gate that is wrongly closed loses data, which the bench sees. A
gate that is wrongly open costs only power, which the bench does not see, so
``make gate-activity`` reports the open shares and sign-off's sustained
workload is the check of this plan.

4 Resets
========

Each domain has its own active-low reset (``rst_n`` for the core, ``fe_rst_n``
for the front end). Assertion is asynchronous, and release passes through a
two-flop synchronizer (``reset_sync``), so the logic leaves reset at the second
rising clock edge after the port rises. In test mode the synchronizer is
bypassed and the port drives the reset directly. No port accepts a transfer
while the logic behind it is in reset. The stream is ignored while the front
end is in reset, and ``out_valid`` is low while the core is in reset.

The following table gives what a reset of one domain alone does.

============================ ======================================================
Reset                        Effect
============================ ======================================================
``rst_n`` alone              Clears every burst record, pending flag and the
                             decoder queue. Blocks that were queued or in
                             decoding are lost, and a record being sent stops
                             without ``out_last``. After release the core
                             acknowledges every requested half without reading it
                             until no half is requested or acknowledged, and only
                             then reports itself up, 31 cycles after its reset
                             at the earliest. The front end keeps its
                             configuration table and accepts configuration words
                             throughout.
``fe_rst_n`` alone           Clears the configuration table and the front end's
                             state. The core sees the front end in reset. It
                             abandons every burst slot whose record the block
                             tracker has not taken and writes no further soft
                             bits or record for it, releases any half it owns,
                             closes every partly received block as incomplete
                             in channel order, clears all records and waits for
                             the front end. Blocks already closed are decoded
                             and sent first.
============================ ======================================================

After either reset, and whenever the front end sees the core down, the front
end discards headers and samples. It starts again in half 0 once both domains
are up, the ring is empty and a timeslot-end word, the start word, has then
passed. No timeslot-end word may come within a start gap after a release, which
*bdec Interface*, section 6.1, gives. A burst that lost samples to a reset can
therefore never be taken as present, and a block is decoded only when all four
of its bursts arrived after the last reset. The
outcome at the ports, cycle by cycle, is given in *bdec Interface*,
section 6.

5 Modes
=======

The sign-off modes and the inputs held in each are listed in the following
table.

======= =============================== ==========================================
Mode    Inputs held                     Operation
======= =============================== ==========================================
func    ``test_mode``, ``scan_en`` and  Normal decoding at 117 MHz and 26 MHz.
        ``bist_en`` at 0
shift   ``test_mode`` at 1, ``bist_en`` Both clocks at 40 ns. ``scan_en`` is
        at 0                            left free, so shift paths and the
                                        scan-enable transition are both timed.
                                        Every macro is disabled.
bist    ``bist_en`` at 1,               The BIST controller drives every macro
        ``test_mode`` and ``scan_en``   through its BIST port at 117 MHz. The
        at 0, ``fe_rst_n`` asserted     front end stays in reset, so no
                                        functional access reaches a macro.
======= =============================== ==========================================

The macros forbid any access in the cycle before and the cycle after
``BIST_EN`` changes. ``bist_en`` therefore changes only while both resets are
asserted, and ``fe_rst_n`` stays asserted for the whole test. Every memory
wrapper holds ``MEN`` and ``BIST_MEN`` low in reset and while ``test_mode`` is
1, and drives ``BIST_EN`` from ``bist_en`` without a scan flop. The BIST
controller leaves an idle cycle after reset release and another before
``bist_done``. An assertion in each wrapper checks the rule in every simulation.

6 Units and pipeline
====================

6.1 Units
---------

The units are listed in data-flow order in the following table, with the
document that specifies each. Each unit is one module in its own file, with
sub-modules where its document names them. The plan column holds the first
estimates. The synthesis column holds the logic cells of each unit in the
flow's synthesis (``make synth``) of the 117 MHz RTL at three lanes (run 55),
without buffers and ties and before scan insertion.

.. list-table::
   :header-rows: 1
   :widths: 18 7 38 8 11 18

   * - Unit
     - Domain
     - Job
     - Plan
     - Synthesis
     - Document
   * - ``fe_ingest``
     - fe
     - stream parsing, 96-entry configuration table, burst-buffer writes,
       handshake
     - 2,000
     - 2,129
     - *Front End and Block Tracking*
   * - ``burst_handshake``, synchronizers
     - both
     - ownership of the halves, reset and level synchronizers
     -
     - 30
     - *Front End and Block Tracking*
   * - ``burst_reader``
     - core
     - next burst of a ready half, port B reads, derotation for the equalizer
     - 600
     - 2,110
     - *Burst path*
   * - ``blind_detector``
     - core
     - derotation under GMSK (pi/2) and 8PSK (3pi/8), five-tap estimate for
       each, better fit kept
     - 5,000
     - 3,997
     - *Burst path*
   * - ``equalizer``
     - core
     - rotated-tap table (5 taps by 8 phases), ``EQ_LANES`` lanes, 8-state
       add-compare-select with per-survivor feedback, soft outputs
     - 10,000
     - 10,373
     - *Equalizer*
   * - ``softbit_writer``
     - core
     - soft-bit packing, bank map, burst records
     - 700
     - 462
     - *Burst path*
   * - ``block_tracker``
     - core
     - burst records, block closing, pending flags, decoder queue
     - 3,000
     - 2,965
     - *Front End and Block Tracking*
   * - ``block_decoder``
     - core
     - coding scheme, depuncturing, coded-order reads
     - 3,000
     - 5,623
     - *Channel decoding*
   * - ``viterbi_acs``
     - core
     - 64-state radix-2 array, one step per cycle
     - 6,500
     - 10,086
     - *Viterbi decoder*
   * - ``viterbi_traceback``
     - core
     - decisions to the traceback store, traceback
     - 800
     - 1,558
     - *Viterbi decoder*
   * - ``block_check``, ``out_stream``
     - core
     - fire code, CRC-16, CRC-8 and CRC-12, 32-bit output
     - 700
     - 870
     - *Viterbi decoder*
   * - memory wrappers, ``mbist_ctrl``, ``mbist_collar``
     - both
     - input and read-data registers of the 14 macros, March test of all 14
       at once, one collar per macro
     - 2,500
     - 2,876
     - *Memories and BIST*
   * - top level
     - core
     - deinterleave bank sharing, repair
     -
     - 238
     -

Every SRAM sits behind ``sram_1p`` or ``sram_2p``, every clock gate behind
``clock_gate`` and every synchronizer behind ``sync_2ff`` or ``reset_sync``.
The derotation is one shared module (``derotator``), used once in the detector
and once for the equalizer's samples. The documents are referred to by short
titles. *Burst path* is *Burst path: reading, derotation, detection, soft
bits*, and *Viterbi decoder* is *Viterbi decoder, block check and output
stream*.

6.2 Size
--------

The specification estimates the block at about 32,000 standard cells. The
flow's synthesis of the 117 MHz RTL gives 43,317 logic cells at three lanes, or
48,558 cells with buffers and ties (run 55), against the bound of 1.5 times the
planned cells, or 48,000 logic cells. Release 1.1 had 44,652 logic cells and
50,265 in all in the same count (run 48). The new registers of section 6.3 take
the flip-flops from 9,008 to 9,119, and the detector and the Viterbi array came out 471 and
831 logic cells smaller, as synthesis mapped them for the shorter period. Synthesis keeps every register apart, with its RTL name and state
encoding, so that the netlist can be proved against the RTL register by
register. That costs about 1,400 logic cells against a synthesis that merges
registers with equal next states. A fourth lane adds about 2,200 logic cells,
most of them in the equalizer. Three lanes meet every throughput figure and
are the count nearest the estimate, so three lanes is the default.

The plan column adds up to about 34,800 cells, above the estimate because of
the block tracker's state. The largest departures from the plan are the
flip-flops (9,018 at three lanes against about 6,500 planned, of which the
tracker's channel ring holds 2,208 and the wrappers' read-data registers 768),
the block decoder's address generators and read pipeline, the Viterbi array and
the equalizer. Every cell serves the function, and no logic is added to reach a
size.

6.3 Stages of the 117 MHz grade
-------------------------------

The 104 MHz layout left +0.24 ns of setup slack at the slow corner, and its
longest paths were 0.69 to 0.83 ns too long for 8.547 ns. They were of three
kinds, and each is cut at its cause by a register, as the following table
lists. None changes an output word or the order of the output stream for the
same stream at the ports, without a reset. The decision cycle moves the end of
each burst one cycle later, so a front-end reset that the core sees in exactly
that cycle finds the burst in flight and closes its block as incomplete, where
the 104 MHz RTL had written the burst. Both outcomes are those of *bdec
Interface*, section 6.2, which defines the outcome by the burst in flight and
not by a cycle count.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Path at 104 MHz
     - Change
     - Latency
   * - Detector fits to the equalizer's tap table (42 levels): the compare of
       the two 20-bit fits selected the taps that the table reads.
     - The detector registers its decision in a cycle of its own (state
       ``DECIDE``) after the last fit, and the taps are selected by that
       register.
     - One cycle more from the last fit to the detector's result, once a
       burst, which makes a detection 554 cycles by the state sequence. It
       runs while the previous burst is equalized (section 2.2).
   * - Puncturing pattern to the exception counter (33 levels): the pattern
       tables were decoded in the cycle of each trellis step.
     - The pattern's period, its MCS-6 rule and its three exception segments
       are decoded into registers when the block is loaded, in the load cycle
       that already precedes the offer of the block.
     - None.
   * - Viterbi code selection to the path metrics (21 levels): one register
       drove the predecessor and label selection of all 16 shared states.
     - Each of the 16 states that both codes share keeps its own copy of the
       code, loaded at the start of the block, so that the selection is
       settled before the recursion starts. An assertion holds each copy equal
       to the code whenever a step is in work.
     - None. The ACS recursion stays one step per cycle.

The bench measured ``timeslot_cycles`` of 39,040 at 117 MHz against 39,032
for the 104 MHz RTL, and ``burst_cycles`` and ``block_cycles`` are unchanged
(section 12).

7 Memories
==========

7.1 Macros
----------

The memories are macros of the kit, as the following table lists.

========== ==================================== ===== ============================================
Name       Macro                                Count Use
========== ==================================== ===== ============================================
BB0 to BB3 ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` 4     burst buffers, port A written on ``fe_clk``,
                                                      port B read on ``clk``
DI0 to DI8 ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` 9     deinterleave store
TB         ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` 1     traceback decisions and the decoded block
========== ==================================== ===== ============================================

Every macro input is driven from a register in its wrapper, and every read
output goes straight into a register placed at the macro's pins. An address
presented in cycle n is registered at the end of n, and its data is available
from the output register in cycle n+3. ``A_DLY`` and ``B_DLY`` are tied to 1.

7.2 Burst buffers
-----------------

Carrier c is held in buffer BB[c div 3], in slot k = c mod 3. Address bit 9
selects the half h, and a slot starts at base = 512 h + 160 k. The following
table gives the map of one slot.

=============== =========================================================
Address         Content
=============== =========================================================
base            header word, written by the front end at the timeslot end
base+1 to 156   samples in symbol order, ``{8'd0, I[11:0], Q[11:0]}``
base+157 to 159 unused
=============== =========================================================

Each buffer holds 2 halves of 3 slots of 160 words, so 960 of its 1,024 words
are used. The front end writes the header word of all 12 slots at every
timeslot end, with the bits in the following table. A slot therefore never
holds a burst from an earlier timeslot that the core could take again.

=========== =============================================================
Bits        Field
=========== =============================================================
[31]        present
[30]        idle frame
[29:27]     timeslot
[26:25]     place of the burst in its block
[24:23]     block tag
[22:20]     training-sequence code
[19:16]     carrier
[15:0]      zero
=========== =============================================================

Port A is only written and port B only read. Within a half, the core takes the
bursts in the order i = 0 to 11 from buffer i mod 4 and slot i div 4, so the
detector of burst i+1 and the equalizer of burst i normally read neighbouring
buffers. When idle or absent slots bring the next burst into the buffer that
the equalizer still reads, the reader waits for the equalizer's last soft
value. Port B of a buffer is therefore used by one unit at a time and needs no
arbitration (*Burst path*, section 4.2). In BIST, port A's BIST pins write and
port B's read, both on ``clk``, and ``A_DOUT`` is left unconnected.

7.3 Deinterleave store
----------------------

Soft bits are stored in burst order. Soft-bit index j counts the data and
stealing bits of a burst in transmission order, without tails and training, up
to 115 for GMSK and 347 for 8PSK. The burst at place p of channel ch occupies
slot s = 4 ch + p, which is held in bank s mod 9 at row s div 9. Soft bit j is
the nibble at bits [4n+3:4n] of word 22 x row + j div 16, with n = j mod 16.

A slot is 22 words of 16 nibbles, which holds the 348 soft bits of an 8PSK
burst, and a GMSK burst uses words 0 to 7 of its slot. The highest row is
383 div 9 = 42, so the highest address is 42 x 22 + 21 = 945. The 384 slots
take 8,448 of the 9,216 words of the nine banks. The four places of a block are
four consecutive slots, which fall in four different banks. A header step of an
8PSK block therefore reads its three soft bits from three banks in one cycle.
Every other code block is read one sent bit a cycle.

The soft-bit writer and the block decoder share the banks, and the writer
always wins. There is no grant signal. The decoder sees the writer's bank
enables in the same cycle, and a read that meets a write in its bank is not
done and is presented again in the next cycle. A read can lose again, and the
writer never waits. The writer writes a word at most every 21 cycles. The two
never meet on one address, because a burst of a channel whose complete block is
still waiting is dropped (section 8).

7.4 Traceback store
-------------------

The traceback store holds one 64-bit word of survivor decisions per trellis
step from address 0, and the payload of the record from address 992. An MCS-9
record uses at most 612 decision words and 20 payload words, 632 of the 1,024.
Only the Viterbi decoder accesses it in ``func``, and only the BIST collar in
``bist``. Its map is given in *Viterbi decoder*, section 6.

8 Block tracking
================

The core keeps a record for each of the 384 burst slots (present, block tag and
detected modulation) and a state for each channel (pending, complete, block tag
and block modulation). Records leave the burst path in slot order. A present
burst is recorded once its soft bits are written, and an absent or dropped one
once every earlier slot of the half has been recorded, so the order of closing
never depends on the equalizer's timing. Headers of an idle frame leave the
records untouched.

A block closes at its place-3 record, present or absent. It closes earlier when
a record with another tag arrives for its channel, and that record is then kept
as the first of the new block. The early-closed block is incomplete and needs
no soft bits, so the new burst may overwrite its slot. The timeslot-end word
carries the place and tag that absent headers take, so a lost place-3 burst
still closes its block on time.

A block is complete when all four records are present with one tag and their
modulations have a majority. The block's modulation is that of the majority,
and the decoder reads zero-confidence soft bits for a burst detected
otherwise. A 2-2 tie makes the block incomplete. Summing the detector's fits
over the block would decide ties as well, but it would cost a stored fit for
each of the 384 records, where the majority needs one bit each. The records of
a channel are cleared when its block closes, except a record that caused an
early close.

A closing block sets its channel's pending flag and latches its complete bit
and tag with it. Pending channels are served in closing order. A complete block
is decoded, and an incomplete one leaves as its header word alone. While a
complete block of a channel is pending or being decoded, bursts of that channel
are neither equalized nor written, and are recorded absent. An incomplete block
holds no soft bits, so bursts behind it are kept. A block that closes while
another of its channel is still pending sends no header. Its loss shows at the
receiver as a gap in the block tags of that channel's headers. When one record
closes two blocks (a record with a new tag at place 3), the first is pending
when the second closes, so only the first sends a header.

When the core sees the front end in reset, it closes every partly received
block as incomplete, in channel order after every block already closed, and
clears all records. Bursts on either side of the reset therefore cannot join
after the 2-bit tags wrap. The exact rules at the ports are given in
*bdec Interface*, section 7, and the unit in *Front End and Block Tracking*.

9 Timing plan
=============

9.1 Corners and register paths
------------------------------

Timing is signed off at the slow corner (1.08 V, 125 C) and the fast corner with
extracted parasitics, 5% OCV derates and an uncertainty of 0.3 ns for setup and
50 ps for hold. A register-to-register path keeps about
8.547 - 0.30 (uncertainty) - 0.40 (5% of about 8 ns) - 0.25 (setup through the
scan multiplexer) = 7.6 ns, which is about 18 gate levels at the slow corner.
The 64-state add-compare-select closes in one cycle with modulo path metrics
and registered branch metrics, and is placed as one compact array. Its
recursion (add, modulo compare and select of 9-bit metrics) measured 4.84 ns of
cell delay at the slow corner in the 104 MHz layout, and the code selection is
held out of it (section 6.3).

9.2 SRAM read path
------------------

The read access at the slow corner is 7.35 ns for the 1P macros and 7.48 ns for
the 2P macros, as the kit's Liberty gives them. With derate the 2P access is
7.48 x 1.05 = 7.85 ns, and about 0.3 ns of wire and setup follow, so the path
keeps 8.547 - 0.3 - 7.85 - 0.3 = 0.10 ns with a balanced tree. It is the
tightest fixed path of the block, and the macro clock lead of section 9.3 adds
to its slack, so that it keeps about 0.85 ns at a lead of 0.75 ns.

9.3 Macro clock lead
--------------------

The macros sample their inputs late. At the slow corner the hold requirement of
``ADDR`` and ``DIN`` is 0.85 to 1.0 ns, against a flop clock-to-output
of about 0.36 ns. With a balanced tree about 1,900 macro input pins would fail
hold at the slow corner by up to 0.69 ns. The macro clock pins therefore lead
their wrapper registers by 0.75 to 0.9 ns at the slow corner and never lag
them. The lower end of the window is the largest hold requirement less the
smallest clock-to-output, 1.0 - 0.36 = 0.64 ns, with the 50 ps hold uncertainty
and 60 ps in hand, and it does not depend on the period. At the fast corner the
requirement falls to about 0.34 ns. The upper end bounds the spread of the
macro groups. The macros' setup requirement is negative, so at 8.547 ns a lead
of 0.9 ns still leaves the input paths more than 6.5 ns. The read path of
section 9.2 keeps 0.10 ns without a lead and gains the lead as slack. The
window of 0.75 to 0.9 ns therefore holds at both grades.

9.4 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers, as the
following table lists. Every port is driven by ``sg13g2_buf_4``, and every
output drives 20 fF.

========================================= ========== ============================= =============================
Ports                                     Clock      Budget                        Left inside after uncertainty
========================================= ========== ============================= =============================
``fe_valid``, ``fe_data``                 ``fe_clk`` input 15 ns                   23.2 ns
``out_ready``                             ``clk``    input 4.3 ns                  3.9 ns
``out_valid``, ``out_last``, ``out_data`` ``clk``    output 4.8 ns                 3.4 ns
test and BIST pins                        either     4.8 ns in and out, every mode 3.4 ns at 117 MHz
========================================= ========== ============================= =============================

Every output comes straight from a register, and ``out_ready`` reaches only the
enables of the output registers. Synchronizer paths and the asynchronous
resets carry ``set_max_delay`` of one core period rounded down to 0.1 ns
(8.5 ns at 117 MHz) with ``set_false_path -hold``.

10 Floorplan and power
======================

The floorplan follows the data flow. The macros stand in four rows, each with
its pin edge towards a logic band, and data moves from the sample pins on the
west edge through the burst buffers, the detector and equalizer, the
deinterleave banks and the decoder to the output pins on the east edge. Supply
enters only through taps on TopMetal2 along the north and south edges. The
outline, macro rows, pin placement, power grid and its drop budget are derived
in *bdec Physical Design*. *bdec Power Grid* gives the loads that sized the grid and
its drop and current density on both peak workloads, and *bdec Integration
Notes* summarizes the outline and taps seen by the chip.

The first outline was sized for 0.80 mm2 of cells at 56% utilization, counted
as cells and macros over the core. The first placement of the full RTL at four
lanes (*Run record: first placement of the full RTL*) holds 63,474 cells of 1.065
mm2, ties and repair buffers included, and fills 59.2% of that outline. The
outline was therefore derived again at three lanes, and the routed cell area of
the second full pass (1.246 mm2 of cells and 3.696 mm2 of macros,
*Run record: route, ECO and whole sign-off of the second pass*) fills 56.1% of it. The outline is frozen
at a core of 3,756.00 x 2,347.38 um and a die of 3,765.60 x 2,362.50 um
(8,896,230 um2), as *bdec Physical Design* gives it.

The RTL keeps every array read inside its range, because a read past the end
of an array is an unknown value in the RTL and the multiplexer's value in the
netlist. Every such read is listed with Yosys (*bdec Test Plan*, section 10),
and twelve assertions in the RTL, which every bench run judges, check the index
of every read whose range the RTL holds. A register bit that can only ever load
one value is written as that constant, because synthesis makes it a constant
and the register proof then fails. Changes after the RTL freeze need a failing
test, a report or a review finding as their reason.

The releases are listed in the following table. Each sign-off run is ``make
signoff`` in a clean clone with an empty build folder unless the table says
otherwise.

=======  =======  =======  =======  ============================================
Release  Commit   RTL      Clock    Sign-off
=======  =======  =======  =======  ============================================
1.0      67e18f8  67e18f8  104 MHz  run 45, SIGNOFF PASS
1.1      522d0b4  67e18f8  104 MHz  run 48, SIGNOFF PASS; 81 SRAM input diodes
                                    added by ECO on the routed database of 1.0
2.0      cf34ba4  6c7e6f6  117 MHz  run 58, SIGNOFF PASS; the last ECO round run
                                    again on the build of run 56; release bars
                                    in run 59
2.1      aba2c15  712b033  117 MHz  run 66 at 6bd646f, SIGNOFF PASS; the third
                                    ECO round run again on its build (run 68),
                                    SIGNOFF PASS; release bars in run 70
2.2      f7717e4  712b033  117 MHz  run 71, SIGNOFF PASS; TopMetal2 edge straps
                                    drawn as two bars each; release bars in
                                    run 74; extra DRC rules pass in run 73
=======  =======  =======  =======  ============================================

Release 2.2 is release 2.1 with each 40 um TopMetal2 edge strap drawn as two
bars of 17.5 um with a 5 um slot, so that no TopMetal2 shape is wider than the
30 um that the kit allows without slits (*bdec Physical Design*, section 4.1).
Its RTL and every flow script but the power grid's are those of release 2.1,
and its sign-off (run 71) gives release 2.1's timing, power and cell figures.

Release 2.1 cuts the power of the sustained workload by the plan of section
3.4, with the ports, the budgets of section 2 and the timing of the 117 MHz
grade unchanged. It also mends three defects at the ports. A front-end reset
drops the record of a burst that the block tracker has not taken (*bdec
Interface*, section 6.2). The type 3 header takes part in the choice between
CS-4 and MCS-1 to MCS-4 (*Channel decoding*, section 3.1). The block decoder
takes a bank read only with the valid bit of its request, so no power-up value
reaches a bank. The constant bits of the header and GMSK burst positions are
not registered.

11 Test
=======

Every flop is a scan flop except the first stage of each synchronizer. There
are eight chains, seven on ``clk`` (chains 0 to 6) and one on ``fe_clk``
(chain 7), and no chain ends on a synchronizer. The scan ports are unread and
tied off in the RTL, and the flow stitches the chains. Shift runs at 25 MHz on
both clocks.

Memory BIST runs a March C- test on all 14 macros at once through their BIST
ports, from ``bist_start`` to ``bist_done``, with a sticky ``bist_fail`` bit
for each macro. A pass takes 10 operations on each of the 1,024 words. The
controller, the collars and the cycle count of a pass are specified in
*Memories and BIST*, and the BIST is shown by simulation on the final netlist.
The bench runs, the reset tests and the BIST run are listed in *bdec Test
Plan*, section 4.

12 Verification
===============

A bit-exact Python model (``model/``) generates the stimuli (coding, burst
mapping, modulation, a five-tap channel, noise and quantization) and the
expected output records. The self-checking testbench compares every output word
with the model and prints three figures, listed in the following table with
their limits.

===================== ====================================================== =======
Figure                Measured as                                            Limit
===================== ====================================================== =======
``burst_cycles``      longest interval between two burst completions while    5,000
                      bursts wait
``block_cycles``      longest interval between the last words of two records  5,000
                      while further closed blocks wait
``timeslot_cycles``   from the timeslot-end word of a block-ending timeslot   59,904
                      with all 12 carriers in 8PSK and MCS-9 to the last
                      word of the twelfth record
===================== ====================================================== =======

The bench sees bursts only through the output. ``burst_cycles`` is therefore
measured in a segment where only place-3 bursts are sent, so that every burst
closes an incomplete block whose header leaves as soon as the burst completes.
The figure includes the header's way through the tracker and the output stage,
so it slightly overstates the burst interval. ``block_cycles`` is measured on a
sustained run of MCS-9 blocks on four carriers (run ``workload``), which also
gives the switching activity for the power analysis, and ``timeslot_cycles``
on run ``full_load``. The figures come from RTL simulation with ``out_ready``
held high, and they show cycles only. Whether the cycles fit the period is
shown by sign-off timing. Most blocks of the stimuli are sent with noise at
which they decode, and a few with enough noise to leave residual errors. The
bench compares bits, not error rates.

The measured figures are listed in the following table. They come from runs
``workload`` and ``full_load`` of the 117 MHz RTL (commit 6c7e6f6, clock period
8.547 ns) with the stream paced for three lanes, which serves every legal lane
count (*bdec Test Plan*, sections 3 and 9). The four-lane figures come from a
copy of the RTL with ``EQ_LANES`` at 4.

===================== ============ ======================== ============
Figure                Run          Three lanes (default)    Four lanes
===================== ============ ======================== ============
``burst_cycles``      workload     2,938                    2,242
``block_cycles``      workload     2,945                    2,945
``timeslot_cycles``   full_load    39,040                   38,365
===================== ============ ======================== ============

The measured ``timeslot_cycles`` lies 499 cycles above the formula of section
2.4 at three lanes and 520 at four, 8 cycles more than the 104 MHz RTL at both
counts, which the decision cycle of section 6.3 adds. The formula leaves out the handover of the
half and the detection of the first burst, and it counts the whole of D for
every block, although the decoder sets up each block while the record ahead of
it is still being sent. ``block_cycles`` does not depend on the lane count,
because the decoder sets the pace.
