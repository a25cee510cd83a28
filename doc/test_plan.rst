==============
bdec Test Plan
==============

The top-level testbench ``tb/bdec_tb.sv`` checks ``bdec`` at its ports against
the reference model in ``model/``. It is written from *bdec Specification* and
*bdec Interface* and never looks inside the design. It drives the sample
stream, both resets, ``out_ready`` and the BIST pins, compares every output
word and ``out_last`` with the model's records, and prints the throughput
figures of *bdec Specification*, section 12. The bench runs in Verilator
(``--binary --timing``), once for each run listed in section 4, with the top
instantiated once as ``dut`` and ``EQ_LANES`` at its default.

1 Stimuli and expected records
==============================

``tests/gen_cases.py`` builds every run from the model and writes
``tests/cases/RUN/stimulus.hex`` and ``tests/cases/RUN/expected.hex``, which
the bench reads with ``$readmemh``. The files are generated, never edited, and
every random choice comes from a fixed seed per run. The generator codes each
block with the model's channel coder, maps it onto four bursts, modulates them
in GMSK or 8PSK, passes each through its own five-tap channel with Gaussian
noise and quantizes the samples to 12 bits. The model then gives the expected
records for the whole run, including resets and output stalls.

The generator also checks its own intent. Every block meant to be decoded must
come back from the model with its scheme, all checks passed and its own
information bits. A block meant to keep residual errors must come back with
its scheme, its header check passed and its data checks failed. Every coding
scheme and puncturing choice must be decoded somewhere among the runs
(section 5). The generator stops with an error otherwise.

A stimulus entry is 64 bits wide, with the opcode in bits [63:56], an argument
in bits [55:32] and a data word in bits [31:0]. The opcodes are listed in the
following table.

======== ================ ===========================================================
Opcode   Name             Action
======== ================ ===========================================================
``48``   header           first entry, data ``BDEC0001``, argument the watchdog in
                          units of 1,024 core cycles
``01``   send             one stream word in one ``fe_clk`` cycle, and with
                          argument bit 0 set, the start of the timeslot timer
``02``   idle             argument ``fe_clk`` cycles with ``fe_valid`` low and
                          ``fe_data`` changing
``03``   front-end reset  ``fe_rst_n`` takes data bit 0
``04``   core reset       ``rst_n`` takes data bit 0
``05``   ready            ``out_ready`` low, high, or random at a density and seed
``06``   wait records     stream idles until the argument's count of records has
                          left
``07``   BIST enable      ``bist_en`` takes data bit 0 at the next core edge
``08``   BIST start       ``bist_start`` takes data bit 0 at the next core edge
``09``   wait BIST        stream idles, or sends random words, until ``bist_done``,
                          and ``bist_fail`` is then compared with data
``0A``   word limit       ``out_ready`` falls at the edge that takes word number data
``0B``   wait words       stream idles until data words have left and the next
                          word waits
``0C``   mark             prints the simulation time as a figure
``0D``   test mode        ``test_mode`` takes data bit 0
``00``   end              the run ends when every expected word has left
======== ================ ===========================================================

An expected entry holds ``out_data`` in bits [31:0] and ``out_last`` in bit
[32]. Bit [35] marks a record of a group whose order is free, bit [34] the
first entry of such a group, and bits [36] to [38] mark the records that end a
figure interval. Bit [39] ends the list.

Stream words and reset changes are applied 1 ns after a rising edge of
``fe_clk``, so a word sent right after a reset release is taken at the first
edge after it. ``out_ready``, ``bist_en`` and ``bist_start`` change at rising
edges of ``clk``. The first ``fe_clk`` edge comes 7 ns after time zero, so the
two clocks never share an edge.

2 Checks
========

The bench fails a run on any of the conditions in the following table, prints
a ``BENCH FAIL`` line for each (the first 16 in full) and ends with a summary
line. It prints ``BENCH PASS`` as its last line only when none occurred.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - output words
     - every transfer (``out_valid`` and ``out_ready`` high at a ``clk`` edge)
       equals the next expected word and ``out_last``, and a mismatch line
       gives the word index, record index, expected and received values
   * - free order
     - the incomplete headers that one front-end reset closes may leave in any
       order, and each must match one of its group
   * - no extra words
     - no word leaves after the last expected one, within 4,000 cycles of the
       end
   * - no missing words
     - every expected word has left at the end
   * - hold while stalled
     - while ``out_valid`` is high and ``out_ready`` low, ``out_valid`` stays
       high and ``out_data`` and ``out_last`` keep their values
   * - core reset
     - ``out_valid``, ``bist_done`` and ``bist_fail`` are low at every ``clk``
       edge while ``rst_n`` is asserted
   * - BIST outputs
     - ``bist_done`` and ``bist_fail`` are low whenever ``bist_en`` is low
   * - BIST result
     - ``bist_done`` rises after the March test, and ``bist_fail`` is 0, or
       has every bit set in test mode
   * - watchdog
     - the run ends within the cycle count in its stimulus file, about three
       times its expected length
   * - case files
     - both files exist and carry the header entry and the end entry

Outputs are judged only from the first ``clk`` edge at which ``rst_n`` has been
asserted, so a netlist's unknown start values are never read.

3 Pace of the stream
====================

The stream is compressed in time. A timeslot is sent as soon as the core can
have worked through the previous one by the stated throughput, and never
earlier, so the front end never finds both halves taken. The generator
estimates the time of each half from the burst times of *bdec Specification*,
section 2, at three lanes with the allowances in the following table, and
idles the stream before a timeslot-end word until that time has passed. Three
lanes is the default and the slowest legal count, so a design with more lanes
only finds the core idle sooner, and the same cases serve every legal count.

================================== =========
Item                               Cycles
================================== =========
8PSK burst                         2,900
GMSK burst                         1,150
bank conflicts, per burst          22
detection of the first burst       1,000
records, per slot                  128
handing a half over, each way      400
================================== =========

Three more rules keep every outcome independent of the cycle timing of the
design, so that the model can predict it.

- Before a timeslot-end word, the stream waits until every record of an
  earlier block of that timeslot's channels has left, so a burst is dropped
  only where a run means it to be (inside a long stall).
- A reset, the start of a long stall and the BIST entry come only after the
  core has worked through every half handed over and every record has left.
  Two resets are placed otherwise on purpose (section 4). The core reset of
  ``core_reset`` lands in the middle of a record, and the third front-end
  reset of ``fe_reset`` while a burst is in flight.
- No timeslot-end word comes within 100 ``fe_clk`` cycles of a reset
  release. The first one after that is the start word. It is sent as a
  non-idle place-3 end, so that a design that wrongly took it would send
  twelve extra headers.

4 Runs
======

The runs are listed in the following table, with the findings of
*bdec Design Review*, section 1, that each covers. Each run is named by its
plusargs (``+test=RUN``) and reads the case files of the same name. Every run
checks every output word, so the subsections below give only the outcome that
each run is built to show.

.. list-table::
   :header-rows: 1
   :widths: 16 50 14 20

   * - Run
     - Content
     - Figures
     - Review findings
   * - ``workload``
     - twelve 8PSK place-3 bursts, then three block periods of back-to-back
       MCS-9 blocks on four carriers of two timeslots
     - ``burst_cycles``, ``block_cycles``
     -
   * - ``full_load``
     - twelve 8PSK MCS-9 blocks in one timeslot
     - ``timeslot_cycles``
     - R5
   * - ``bist``
     - memory BIST between two block periods, stream running, then a pass in
       test mode
     -
     - R4
   * - ``core_reset``
     - ``rst_n`` alone in mid-timeslot, inside a record
     -
     - S3
   * - ``fe_reset``
     - ``fe_rst_n`` alone three times: in a block-ending frame, over four
       block periods, and with a burst in flight
     -
     - R1, S4
   * - ``lost_bursts``
     - lost and faulty bursts, a disabled channel, stream faults
     -
     - R1, S1, S2
   * - ``output_stall``
     - ``out_ready`` low over two block periods
     -
     - R2, S5
   * - ``shared_code``
     - CS-4 beside MCS-1 to MCS-4 in one timeslot, then USF fields with bit
       errors
     -
     - R3
   * - ``psk_schemes``
     - MCS-5 to MCS-8, an 8PSK block with one GMSK burst, a period with
       residual errors, and decoder reads that wait for writes
     -
     - S1

4.1 workload
------------

Timeslot 7 first carries twelve 8PSK bursts, all at place 3, so each closes an
incomplete block and its header leaves when the burst is written. Three block
periods of MCS-9 blocks on carriers 0, 3, 6 and 9 of timeslots 0 and 1 follow
back to back, with ``out_ready`` high, the samples of the carriers interleaved
symbol by symbol and the nine puncturing pairs in turn. The other carriers of
those timeslots send nothing and close an incomplete block in every block
period. This run is the activity for the power analysis, and it prints
``sustained_from_ns`` and ``sustained_to_ns`` around the MCS-9 part.

4.2 full_load
-------------

All twelve carriers of timeslot 4 carry 8PSK MCS-9 blocks with the nine
puncturing pairs, so the last timeslot of the block period closes twelve
complete blocks at once. ``timeslot_cycles`` runs from its timeslot-end word to
the last word of the twelfth record.

4.3 bist
--------

A block period of CS-1, CS-2 and MCS-7 traffic is decoded. Both resets are then
asserted, ``bist_en`` rises, ``rst_n`` is released and ``bist_start`` raised,
while ``fe_rst_n`` stays asserted. Stream words keep coming across both
``bist_en`` edges and during the test, which the front end must ignore. After
``bist_done``, ``bist_fail`` must be 0. ``rst_n`` is asserted, ``bist_en``
falls and both resets are released. The configuration is sent again with new
training-sequence codes, and the next block period must decode. The wrapper
assertions on ``BIST_EN`` run throughout. The bench prints ``bist_from_ns``
when ``bist_start`` rises and ``bist_to_ns`` when ``bist_done`` is seen, which
bound the power analysis window of the test.

Before the configuration is sent again, the same sequence runs once more with
``test_mode`` at 1, set and cleared while both resets are asserted. Every macro
is then disabled, so no March test can pass, and ``bist_fail`` must hold all 14
bits.
A wrapper that lets its macro work in test mode leaves its bit clear. The
block period after this pass shows that the macros work again once
``test_mode`` is 0.

4.4 core_reset
--------------

``rst_n`` is asserted in the middle of a timeslot's samples, while the output
is held after the third word of the last record of the previous block period.
That record must stop without ``out_last``, and no other record may follow it
from before the reset. During the reset, configuration words enable a channel
and change another's training-sequence code, and both must take effect.
``out_ready`` is high from the first ``clk`` edge after the release. The
timeslot that the reset cut leaves no record, so every block of that period
closes incomplete, and the next block period, which uses the new
configuration, decodes. ``out_ready`` is random in the rest of the run.

4.5 fe_reset
------------

The first ``fe_rst_n`` pulse lands in the samples of a block-ending timeslot,
after places 0 to 2 of every block are in. Each of the twelve channels of the
timeslot must send one incomplete header, in any order. The configuration
words at the first and second ``fe_clk`` edge after the release enable two
channels, and they must be ignored, so the later bursts of those channels stay
absent. The word at the third edge enables a third channel and must be taken,
which shows in the modulation bit of that channel's next closed header. The
second reset follows places 0 and 1 of a block and is held while four block
periods of stream words pass, so the tag after it equals the tag before it.
Those words include a configuration word that would enable one of the two
channels above. Places 2 and 3 of that tag must close an incomplete block,
never a complete one built from both sides. The third reset comes 400
``fe_clk`` cycles after a place-1 timeslot ends, while the core equalizes its
bursts. The closed headers are the same wherever the burst path stops, which
was checked by moving the reset from 30 to 1,800 cycles. A complete block
period follows each reset.

4.6 lost_bursts
---------------

In the first block period carrier 0 sends no place-3 burst and carrier 3 sends
only 155 samples at place 3, so the timeslot-end word's place and tag close
both blocks as incomplete, and both channels decode the next block. Carrier 2
sends 157 samples at place 1. Carrier 1 is disabled after place 1 and enabled
again at place 2 of the next block, so both of its blocks close incomplete and
the third decodes. Carrier 4 decodes although it restarts a burst with a second
header, sends samples before a header and sets the spare bits [25:24]. Words
for carriers 12 to 15 appear between the samples. Carrier 6 sends two 8PSK and
two GMSK bursts through a strong, noisy channel, and the 2-2 split must close
incomplete. On timeslot 6, a block gets places 0 and 1, two idle frames follow,
and the next block's place-0 burst closes it early and is kept as the first
burst of a block that decodes. In the second block period a CS-3 and an
MCS-4 block are sent with so much noise that residual errors remain, and their
payloads must match the model bit for bit. ``out_ready`` is random
throughout.

4.7 output_stall
----------------

After a decoded block period, ``out_ready`` falls with the output drained and
stays low for the next two block periods of carriers 0, 3 and 6 of timeslot 1.
The blocks of the first period close complete and must wait intact. The bursts
of those channels in the second period come while their blocks wait, so they
are dropped, and the blocks that close then send no header. The same holds for
the incomplete blocks of the other carriers. When ``out_ready`` rises, the
waiting records leave, and the records of the following period carry a block
tag that skips the lost one.

Finding R2 of *bdec Design Review* states its case as a stall of 600,000
cycles, longer than a frame. The stream of this run is compressed in time
(section 3), so the same two block periods pass under a stall of about 57,000
core cycles. The outcome depends on the order of closing, dropping and
sending, not on the length of the stall, and a longer stall would drop the
bursts of further periods in the same way.

4.8 shared_code
---------------

The twelve carriers of timeslot 0 carry CS-4 twice and MCS-1 to MCS-4 with each
puncturing choice. The coded bits of one CS-4 block also pass as a type-3 EGPRS
header with a valid check and coding field. That block must leave as CS-4,
because the data block of the header's scheme fails its check.

A second block period sends the precoded USF field of every block with bits
inverted, as the following table lists. The CS-4 field is sent uncoded, and
the CS-2 and CS-3 fields are inverted before the convolutional code, so the
decoder delivers exactly these errors to the USF decoding. The 12-bit code
corrects two errors, so every CS-4 block must decode with its own USF. In the
6-bit code the two inverted bits of the last two blocks leave the received
word at distance 2 from three codewords, so the lowest value, 1, is taken.

=============== =================== ========================== =====================
Scheme          USF sent            Inverted precoded bits     Outcome
=============== =================== ========================== =====================
CS-4            0 to 7, one each    one or two                 decoded
CS-2, CS-3      2                   one                        decoded
CS-2            1                   0 and 4 (tie of 1, 2, 4)   decoded as 1
CS-3            2                   1 and 5 (tie of 1, 2, 4)   USF 1, data check fails
=============== =================== ========================== =====================

4.9 psk_schemes
---------------

Two block periods on the twelve carriers of timeslot 2 carry MCS-5 and MCS-6
with both puncturing choices and MCS-7 and MCS-8 with all nine pairs each, with
random ``out_ready``. In the second period, place 2 of an MCS-5 block is sent
as a GMSK burst. It is detected as GMSK, read as zero-confidence soft bits, and
the block must still decode with every check passed. The last carrier of that
period sends an MCS-7 block with noise high enough to leave residual errors.

A third period sends MCS-5 to MCS-9 on all twelve carriers with noise of 50 to
160 LSB per component, so that every data block keeps residual errors while
every header decodes. Its payloads depend on small differences in the soft
values, such as a rotated tap that is one LSB off.

A fourth period sends MCS-5 (P2), MCS-6 (P1) and MCS-6 (P2) on carriers 0, 6
and 1 of timeslot 3 alone, which the core takes as slots 0, 2 and 4 of the
half. Each block closes with its place-3 burst and is decoded while the burst
after next is equalized, because the slot between them is empty. The place-3
slot of carrier 6 lies 27 slots after the place-0 slot of carrier 0, and that
of carrier 1 lies 18 slots before the place-1 slot of carrier 6. Each is
therefore written into a bank that the decoder reads, and reads wait for its
writes (*bdec Interface*, section 5.2). The three blocks must still decode
with every check passed. Place-3 slots of bursts that follow each other in a
half differ by 12 or -32, so a block that is decoded while the next burst is
written never shares a bank with it.

The runs cover the rules of *bdec Interface* as the following table lists.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule (*bdec Interface*, section)
     - Runs
   * - presence of a burst, restart by a second header, samples before a
       header, carriers 12 to 15, spare bits (2.1, 2.3)
     - ``lost_bursts``
   * - configuration by timeslot-end word, table cleared by ``fe_rst_n`` and
       kept through ``rst_n`` (2.4)
     - ``core_reset``, ``fe_reset``, ``lost_bursts``
   * - transfer and hold under back-pressure (3.1)
     - ``core_reset``, ``lost_bursts``, ``output_stall``, ``psk_schemes``
   * - record layout, incomplete headers and their modulation bit (3.2)
     - every run
   * - closing order within and across timeslots (3.3)
     - every run
   * - BIST sequence, ``bist_start`` read from the third edge, every
       macro disabled in test mode (4)
     - ``bist``
   * - a decoder read that meets a write in one deinterleave bank (5.2)
     - ``psk_schemes``
   * - reset release at the third edge, start word, ring empty (6.1)
     - every run, and ``fe_reset`` for the first two edges
   * - one domain alone, record cut by a core reset (6.2)
     - ``core_reset``, ``fe_reset``
   * - closing at place 3 and on a new tag, majority and 2-2 split (7.2)
     - ``lost_bursts``, ``psk_schemes``
   * - pending channel, dropped bursts, lost block (7.3, 7.4)
     - ``output_stall``

5 Coding schemes
================

Every block below is sent through its own five-tap channel (a main path and
two echoes, with a weak far tail on most bursts) and Gaussian noise of 24 LSB
per component for GMSK and 10 LSB for 8PSK, against a main path of about 400
LSB. Three blocks are sent with far more noise (250 LSB for CS-3, 180 for
MCS-4 and 75 for MCS-7), and so is the third period of ``psk_schemes`` (50 to
160 LSB), so that errors remain after decoding. A clean block
would hide a small fault of the equalizer or the Viterbi decoder behind the
error correction, while the payload of such a block depends on every soft
value. Each scheme and puncturing choice is decoded, with every check passed,
in the runs of the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Scheme
     - Puncturing choices
     - Runs
   * - CS-1
     - none
     - ``bist``, ``core_reset``, ``fe_reset``
   * - CS-2
     - none
     - ``bist``, ``core_reset``, ``output_stall``, ``shared_code``
   * - CS-3
     - none
     - ``bist``, ``core_reset``, ``fe_reset``, ``lost_bursts``,
       ``shared_code``
   * - CS-4
     - none
     - ``shared_code``, ``fe_reset``, ``output_stall``
   * - MCS-1
     - P1, P2
     - ``shared_code``, ``lost_bursts``, ``bist``, ``output_stall``
   * - MCS-2
     - P1, P2
     - ``shared_code``, ``core_reset``, ``fe_reset``, ``lost_bursts``
   * - MCS-3
     - P1, P2, P3
     - ``shared_code``, ``core_reset``, ``fe_reset``, ``lost_bursts``
   * - MCS-4
     - P1, P2, P3
     - ``shared_code``, ``fe_reset``, ``lost_bursts``, ``output_stall``
   * - MCS-5
     - P1, P2
     - ``psk_schemes``, ``fe_reset``
   * - MCS-6
     - P1, P2
     - ``psk_schemes``, ``fe_reset``, ``core_reset``
   * - MCS-7
     - all nine pairs
     - ``psk_schemes``, ``bist``, ``core_reset``
   * - MCS-8
     - all nine pairs
     - ``psk_schemes``
   * - MCS-9
     - all nine pairs
     - ``full_load``, ``workload``

``shared_code`` and ``psk_schemes`` hold every choice of their schemes, and
``full_load`` holds all nine pairs of MCS-9. The generator prints the same
table for each choice on its own and stops if one is missing.

6 Figures
=========

The bench prints the figures of *bdec Specification*, section 12, in the runs
given in the following table. Each of the three cycle figures is an interval
in core cycles between two records whose flags the generator set, measured
with ``out_ready`` high. The marks in simulation time bound the windows of the
power analysis.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Figure
     - Run
     - Records that end an interval
   * - ``burst_cycles``
     - ``workload``
     - the eleven later headers of the twelve place-3 bursts of timeslot 7,
       each of which closes an incomplete block as soon as its burst is
       written
   * - ``block_cycles``
     - ``workload``
     - every record after the first of a block-ending timeslot. The decoder
       takes 2,974 cycles for an MCS-9 block in its unit bench
       (*Channel decoding*, section 4), and an 8PSK burst takes 2,853 cycles
       at three lanes and 2,157 at four (*bdec Specification*, section 2.2),
       so each block has closed and waits when the one before it leaves.
   * - ``timeslot_cycles``
     - ``full_load``
     - the last record of the block-ending timeslot, timed from its
       timeslot-end word. The previous timeslot has been worked through
       before that word comes.
   * - ``sustained_from_ns``, ``sustained_to_ns``
     - ``workload``
     - simulation times that bound the sustained MCS-9 part
   * - ``bist_from_ns``, ``bist_to_ns``
     - ``bist``
     - simulation times that bound the first memory BIST, from ``bist_start``
       to ``bist_done``

7 Running
=========

The cases are rebuilt with ``python3 tests/gen_cases.py`` from the
repository root, which takes about 30 seconds. A single run is rebuilt by
naming it. The bench is run by the sign-off command, which builds it once and
runs every entry of ``bench.plusargs`` in ``design.json``::

    python3 tests/gen_cases.py
    signoff run signoff/bdec.toml --only design,bench

The unit benches under ``tests/unit/`` run with ``make unit``, one ``run.sh`` for
each unit, in about three minutes. Each bench with vectors must pass on them
and fail on altered ones. The equalizer's bench had no ``run.sh`` before the
RTL freeze and so was left out of ``make unit`` and CI. It now runs every lane
count, and its bursts aborted during the table build found the fault that the
last RTL change fixed (*Equalizer*, section 6). The burst-path, tracker and
equalizer benches also cover a front-end loss while a finished burst's record
waits, a record offered during the tracker flush, and a detector result offered
in the abort cycle (*Burst path*, section 6, *Front End and Block Tracking*,
section 6, and *Equalizer*, section 6).

``tests/unit/sync/run.sh`` runs two benches without vectors, one for each
synchronizer wrapper, built alone in Verilator. They judge the wrapper at its
own ports against the rules of *bdec Specification*, sections 3 and 4, and are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bench
     - Expected behaviour and stimulus
   * - ``sync_2ff_tb``
     - ``sync_2ff`` with ``WIDTH`` at 3, as in the top. Each bit of ``q``
       follows ``d`` two rising edges of ``clk`` later, and is 0 while
       ``rst_n`` is asserted and until the second edge after its release.
       ``d`` changes between edges, each bit alone to 1 and to 0, then at
       random for one to four edges. ``rst_n`` is asserted five times in
       this traffic, once with every bit of ``q`` high.
   * - ``reset_sync_tb``
     - ``reset_sync``. With ``test_mode`` at 0, ``reset_n`` falls with
       ``rst_n`` at once and rises at the second rising edge after ``rst_n``
       rises. The release comes at each whole nanosecond between two edges
       of the 10 ns clock, after a pulse of 2 ns, one edge before a new
       assertion, with the clock stopped, and in 40 random pulses. With
       ``test_mode`` at 1, ``reset_n`` equals ``rst_n`` at every instant
       through 50 random changes of ``rst_n``, 10 of them with the clock
       stopped. ``test_mode`` changes only while ``rst_n`` is asserted.

Each bench compares the output with its expected value once every nanosecond,
half a nanosecond away from every stimulus change and clock edge, and prints a
``BENCH FAIL`` line for each of the first ten mismatches. ``sync_2ff_tb`` also
fails if a bit of ``q`` never rose or never fell. The script prints one
``PASS`` or ``FAIL`` line for each bench and exits with 1 on any failure, a
failed build included. The variables ``SYNC_2FF_RTL`` and ``RESET_SYNC_RTL``
replace the two RTL files with copies kept outside the repository. Both
benches pass on the RTL and take about 30 seconds together, nearly all of it
Verilator's build.

Each check was seen to fail on a changed copy. Besides the two survivors of
section 9.1, the copies were a ``sync_2ff`` with bit 2 of ``q`` held at 0,
which also failed the rise and fall check, a ``reset_sync`` that releases at
the first edge, and a copy of each wrapper whose reset acts only at clock
edges.

``tests/unit/top/run.sh`` runs a further bench of the ``bdec`` top,
``bdec_port_tb``, beside the locked one. It drives the ports as the locked
bench does, prints every record with the core cycle of its header word, and
``check_records.py`` judges the records of each part of a run against the
expected ones in order. A record may be required once or allowed at most once.
Headers of blocks without a present burst on channels that a part does not
use are not judged. The bench is built with ``--assert`` in two-state
simulation with random initial values, and any assertion ends the run as a
failure. The stimulus comes from ``make_port_cases.py``, and the expected
payloads are the bits given to the model's encoder. The tests are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Test
     - Expected behaviour and stimulus
   * - ``fe_reset_record``
     - At 3, 4 and 8 lanes. A lone clean 8PSK burst of channel 0 at place 3
       with tag 1, then the same burst with tag 2 and ``fe_rst_n`` asserted
       ahead of the departure of its incomplete header, which a part of the
       same run without a reset measures. The offsets run from 250 to 15
       core cycles in steps of 5 with the reset held for 100 cycles, and from
       250 to 20 in steps of 15 with a pulse of 3 cycles. A third series sends
       place 0 of an MCS-9 block ahead of the reset (250 to 20 in steps of 10)
       and places 1 to 3 after it. The tag-1 header must leave, a tag-2
       header may leave once before the restart, and after the restart only
       an incomplete tag-2 header and then the decoded MCS-9 block of tag 3
       are allowed (*bdec Interface*, section 6.2).
   * - ``false_cs4``
     - One MCS-4, MCS-3, MCS-2 and MCS-1 block on carriers 0, 3, 6 and 9 of
       timeslot 0, each of whose coded bits pass the CS-4 check when read in
       the CS-4 interleaver order, sent clean in one block period. Each must
       leave with its own scheme, its header and data checks passed and its
       payload. A second period of ordinary blocks of the same schemes follows.
       ``find_false_cs4.py`` found the blocks with a fixed seed and wrote
       ``false_cs4_blocks.txt``.
   * - ``power_up``
     - 48 fixed seeds of random initial values. The clocks run for 200 ns
       before both resets fall, because an asynchronous reset acts on an edge
       in simulation and would miss the registers behind a closed clock gate.
       Assertions count from the first release. Channels 0 and 3 of timeslot
       0 are enabled, and an MCS-5 block on carrier 0 and a CS-1 block on
       carrier 3 must leave decoded in that order.

The script prints ``PASS`` or ``FAIL`` for each test with the reasons of
every failing part, and exits with 1 on any failure, a failed build or a run
that does not finish included. The three tests take about 90 seconds on three
threads from an empty build folder.

8 Netlist simulations
=====================

Two short simulations of the flow's netlists cover what the sign-off command
does not trace. Each writes its bench under ``build/dft/`` at run time. The
cells are the functions that Yosys reads from the kit's typical Liberty, with
a latch model for the two clock gate cells, which the Liberty leaves without
one. The SRAM macros are the kit's models compiled with ``FUNCTIONAL``. A
simulation that cannot run (a missing file, port or tool, a failed build or a
missing result) fails with exit code 2.

8.1 Scan shift
--------------

``make scan-sim`` runs ``scripts/scan_shift_sim.py`` in Verilator on the placed
netlist with the chain list of the scan stage (``build/flow/4_scan_chains.txt``).
``test_mode`` and ``scan_en`` are held at 1, both resets are released and every
other input is 0. The chains of one clock are shifted together at 40 ns while
the other clock stands still, so a flop on the wrong clock breaks its chain.
Each chain receives a flush of zeros, a one as marker and then 0011 repeated
over its length. The script prints one line for each chain and one for the
macro enables, and ends with ``scan: N passed, M failed``. The checks are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Rule
   * - chain length
     - the marker reaches ``scan_out`` after exactly the number of shift
       cycles that the chain list states
   * - chain pattern
     - from then on, every bit at ``scan_out`` equals the bit shifted in that
       many cycles earlier
   * - macro enables
     - ``A_MEN``, ``B_MEN``, ``A_BIST_MEN`` and ``B_BIST_MEN`` of every macro
       are low at every shift cycle (finding R4 of *bdec Design Review*)

8.2 Control outputs after reset
-------------------------------

``make xcheck`` runs ``scripts/xcheck_sim.py`` in Icarus Verilog, in
four-state logic, on the synthesized and the placed netlist. Both clocks run
at their functional periods. ``rst_n`` and ``fe_rst_n`` are asserted from time
zero for eight ``fe_clk`` periods and released together. ``out_ready`` is held
at 1 and every other input at 0, so test mode and BIST are off. At every
falling edge of ``clk`` from the first one in reset until 400 cycles after
release, ``out_valid``, ``out_last``, ``bist_done`` and ``bist_fail`` must hold
no X or Z bit. ``scan_out`` is not read, because in functional mode it shows
datapath flops that have no reset.

8.3 Failure on a broken netlist
-------------------------------

Each script can break a copy of its netlist under ``build/dft/``, and must then
fail. The following table gives the result on the placed netlist of about
65,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Command
     - Change in the copy
     - Result
   * - ``scan_shift_sim.py --break``
     - scan input of the middle flop of chain 0 tied low, ``A_MEN`` of the
       first macro tied high
     - chain 0 and the macro enables fail (``scan: 7 passed, 2 failed``)
   * - ``xcheck_sim.py --break bist_done``
     - reset pin of the register behind ``bist_done`` tied high
     - ``bist_done`` unknown in all 431 cycles checked

9 Results
=========

The runs were last made with the sign-off command (``--only
lock,design,bench,coverage,mutants``) on the RTL with ``EQ_LANES`` at 3, its
default, and the bench alone again at 4 with the same cases. Every run passed
at both lane counts. At three lanes the simulation of all nine took 20.5
seconds for about 2.10 million core cycles. The cycles of each run at three
lanes are listed in the following table. At four lanes each run takes up to
2,200 cycles less.

================ ========== ======== ======== ============
Run              Cycles     Records  Words    Result
================ ========== ======== ======== ============
``workload``     411,563    84       1,020    pass
``full_load``    166,289    12       480      pass
``bist``         125,141    24       176      pass
``core_reset``   161,241    35       197      pass
``fe_reset``     277,837    84       265      pass
``lost_bursts``  153,886    60       159      pass
``output_stall`` 124,985    36       132      pass
``shared_code``  158,414    24       306      pass
``psk_schemes``  520,420    48       1,199    pass
================ ========== ======== ======== ============

The figures come from runs ``workload`` and ``full_load`` on the RTL of
commit 95a86f2, with ``EQ_LANES`` at 3 and, in a copy, at 4. They are given in
the following table against the limits of *bdec Specification*, section 12.
The decoder sets the pace of a block-ending timeslot at either lane count, so
``block_cycles`` is the same and ``timeslot_cycles`` grows by only 675 cycles
at three lanes.

===================== ============= ========== ========== =======
Figure                Run           3 lanes    4 lanes    Limit
===================== ============= ========== ========== =======
``burst_cycles``      ``workload``  2,938      2,242      5,000
``block_cycles``      ``workload``  2,945      2,945      5,000
``timeslot_cycles``   ``full_load`` 39,032     38,357     59,904
===================== ============= ========== ========== =======

Coverage and mutants were measured at three lanes with the present cases. The
runs together reached 99.2% of the RTL's lines and 98.7% of its branches. What
they left out is mainly the front end's overrun path and the core's choice
between two waiting halves, which only an overrun brings (the stream is never
sent faster than the stated throughput), and saturation in the equalizer's tap
table and lanes.

The mutant check caught 28 of 30 mutants over all modules and 16 of 20 in
control logic, against 28 and 15 before the fourth period of ``psk_schemes``
was added. That period caught a mutant in which the bit counter of the MCS-5
and MCS-6 address generator changes in a cycle in which a read waits for a
write, so the decoder reads wrong soft bits from then on. Three earlier
additions were each made for a mutant that the runs before them missed: the
USF period of ``shared_code`` for a USF distance counter that was off by
eight, the noisy 8PSK period of ``psk_schemes`` for a rotated tap that was one
LSB off, and the test-mode pass of ``bist`` for a deinterleave bank that ran
its March test in test mode.

9.1 Mutant survivors
--------------------

Six mutants survived every run of the bench in release 1.0 (run 45) and
release 1.1 (run 48). On the RTL of release 2.1 the sign-off command (run 66)
caught 27 of 30 mutants over all modules and 15 of 20 in control logic, and
eight survived: the six of the releases, the core status synchronizer's change
of the 117 MHz grade, and a change of the burst reader's abort condition. The
half index of the burst handshake was set aside by the command's rule, without
proof, and its row is kept. The front-end reset synchronizer's change of the
117 MHz grade is no longer among the survivors, and its row is kept for its
unit bench.

Each survivor was traced through the RTL from the mutated line to the ports.
Five of the releases' six change no port output under any input sequence that
the interface allows, resets in mid-traffic and lost bursts among them. The
wait constant of the burst reader delays output words by a few cycles and
changes no outcome that the specification defines, so it stays a survivor
with no test. Of the two new ones, the status synchronizer's change can
reach the ports after a core reset, and no run of the top-level bench shows
it. At the block's ports the reset synchronizer's change shows only in scan
shift. The unit benches of section 7 catch both at the synchronizers' own
ports. These arguments rest on reading the RTL, with no proof and no
simulation of the corner sequences they name, beyond the one trial stated in
the table. The survivors are listed with the reason in the following table.

.. list-table::
   :header-rows: 1
   :widths: 27 28 45

   * - Place
     - Change
     - Reason
   * - ``equalizer_acs.sv``, line 76
     - bit 3 of the metric difference stuck at 1
     - A candidate is smaller when the 13-bit difference modulo 8192 is at
       least 4096 (*Equalizer*, section 2.2). That compare reads bit 12 of the
       difference alone. The change holds output bit 3 of the subtractor at 1
       after its carries are formed, so bit 12 keeps its value and every
       compare of two metrics gives the same result. No stimulus can show it,
       whatever the noise or channel.
   * - ``burst_handshake.sv``, line 40
     - the core's half index keeps its value through a reset
     - Set aside by the sign-off command's rule on the RTL of the 117 MHz
       grade.
       The index is read only while the core owns a half or hands one back.
       Both of these states are cleared by the same reset, and the index is
       written in the cycle in which the core takes its next half. After a
       reset the core first acknowledges every requested half unread and
       then starts in half 0 (*bdec Specification*, section 4), so the value
       kept through the reset never reaches a port, whichever half was served
       last and whatever traffic was in flight. ``core_reset`` already
       resets in mid-traffic and reads the output in the first cycle after
       the release, so no run was added.
   * - ``burst_reader.sv``, line 189
     - a wait constant two higher
     - It lengthens the wait for a shared burst buffer. A trial run of four
       block periods with back-to-back bursts in one buffer sent the same
       words, the last one 24 cycles later. The specification gives no
       cycle-exact output schedule, only the limits of ``burst_cycles``,
       ``block_cycles`` and ``timeslot_cycles`` (*bdec Specification*,
       section 12). The measured figures lie at least 2,000 cycles below
       those limits, so a delay of two cycles for each header read breaks
       none of them, and a check tighter than the limits would test the
       implementation instead of the specification.
   * - ``blind_detector.sv``, line 219
     - the training-sequence code taken in every cycle, not only at a start
     - The change loads the reader's code in every step of the slot
       division, which ends at most 42 cycles after a start. The reader
       changes its start information only while the detector is idle
       (*Burst path: reading, derotation, detection, soft bits*, section
       4.2), so during a burst the loaded code is the one taken at its start.
       Only a lost burst returns the detector to idle within those cycles. A
       new header can then change the code while the division still steps,
       but the next start loads the code again before any pass reads it, and
       the equalizer takes the code only at the transfer of a finished
       detection. No port output can change. The same trial, with different
       codes in one buffer, showed no change.
   * - ``sram_2p.sv``, line 95
     - the BIST read enable of a burst buffer no longer off in test mode
     - It acts only with ``bist_en`` and ``test_mode`` both at 1, which the
       test-mode pass of ``bist`` applies. The write enable stays off, so the
       memory keeps its contents through the whole March test. Every word is
       read expecting 0 and later expecting 1, so at least one compare fails
       for each word whether the read returns the contents or the held
       output, and ``bist_fail`` holds every bit with or without the change.
       ``bist_done`` does not depend on the compares. Shift holds ``bist_en``
       at 0.
   * - ``block_check.sv``, line 224
     - precoded USF bits counted in every phase, not only while a block is
       received
     - The traceback sends the bits of a block with a falling index and
       ends on index 0, which moves the check to the search phase. It takes
       the next block only when it is idle, that block clears the counts at
       its start, and its first bit follows a forward pass over the whole
       block, long after the 11 cycles of the search and emit phases. No
       decoded bit arrives outside the receive phase, whatever the
       ``out_ready`` pattern, resets or lost bursts, so the counts and every
       USF keep their values. No run changed a USF, the USF period with a
       random ``out_ready`` included.
   * - ``sync_2ff.sv``, line 19, in ``u_core_status_sync``
     - bit 2 of the first stage stuck at 1, so the front end always sees
       ``core_up`` high
     - The front end never sees a core reset. It keeps writing the timeslot
       that the reset cuts, and at the next timeslot-end word it writes that
       timeslot's headers and requests its half. The interface makes that
       word the start word and writes nothing for the timeslot it ends
       (*bdec Interface*, section 6.1). By then the core has left ``FLUSH``,
       so it reads the cut timeslot. In ``core_reset`` the reset cuts place
       0 of a block period, and place 1 ends 959 ``fe_clk`` cycles after it.
       A trial build with the synchronizer's input tied high and a print at
       each timeslot-end word showed the front end write places 0 and 1 and
       discard place 2, because the core was still reading the half of place
       0. Every block of the period still closed incomplete, so the run
       passed. With place 1 sent late enough for the core to finish place 0,
       the period would decode complete where the specification loses it.
       That case was not simulated. The bench is locked for this release, so
       the change stays a survivor until such a run is added. The unit bench
       ``sync_2ff_tb`` (section 7) catches the change at the synchronizer's
       own ports. On a copy of ``sync_2ff.sv`` with bit 2 of ``stage1``
       forced to 1 in reset and at every edge, bit 2 of ``q`` was high while
       ``d`` held it low from the first edge after the release, and 5,380 of
       10,447 samples failed. The sign-off command judges mutants with the
       top-level bench alone, which still misses the change, so the command's
       count of caught mutants is unchanged.
   * - ``reset_sync.sv``, line 27, in ``u_fe_reset_sync``
     - ``test_mode`` stuck at 0 in the choice of the front-end reset
     - Assertion is asynchronous in both paths, so the change shows only
       while ``test_mode`` is 1 and ``fe_rst_n`` is released, where the
       release comes two ``fe_clk`` edges later. The bench sets and clears
       ``test_mode`` only with both resets asserted, and ``fe_rst_n`` stays
       asserted through the test-mode pass of ``bist`` (section 4.3). The
       interface uses ``test_mode`` at 1 only for scan (*bdec Interface*,
       section 4), and the bypass exists because shift toggles the
       synchronizer flops. The RTL has no chains, so no RTL run of the
       top-level bench can show the change. The scan shift simulation of
       section 8.1 runs on the netlist, and it was not run with this change.
       The unit bench ``reset_sync_tb`` (section 7) catches the change at the
       synchronizer's own ports. On a copy of ``reset_sync.sv`` with
       ``test_mode`` replaced by 0 in the choice of ``reset_n``, ``reset_n``
       stayed low after ``rst_n`` rose in test mode until the second clock
       edge, and 354 of 4,252 samples failed. The sign-off command judges
       mutants with the top-level bench alone, which still misses the change,
       so the command's count of caught mutants is unchanged.
   * - ``burst_reader.sv``, line 171
     - the abort raised whenever the front end goes down, also with the
       reader idle and no half offered
     - The reader then passes through ``LOST`` and its drain while it has no
       burst, and the abort drops a record that waits in the soft-bit writer.
       Without the change that record is an absent slot's, and the block
       tracker takes it during the flush without effect (*bdec Interface*,
       section 6.2), so both drop it. The detector, equalizer and writer are
       idle, so no port output should change, provided that the reader's
       drain ends before the next start word is read. This rests on reading
       the RTL, and no run of that sequence was made.

Each check of section 2 was seen to fail once on a bad input: a changed
expected word, a removed expected record (extra words), missing case files, a
wrong expected ``bist_fail``, a stand-in for the design that changed a word
while stalled or raised ``out_valid`` in reset, a free-order group with a wrong
member, and a hang caught by the watchdog. A stimulus that raises ``bist_en``
with both resets released made the assertion of a burst-buffer wrapper fail
the run. The generator stopped on a block whose noise was set too high to
decode, and on a noisy 8PSK block whose noise was set so low that its data
check passed. The four additions of section 9 each failed their run on the
mutant named there, the test-mode pass with ``bist_fail`` at ``3eff`` and
the fourth period of ``psk_schemes`` with wrong payloads and failed data checks
in its MCS-5 and first MCS-6 record.

10 Array index ranges
=====================

A read whose index passes the declared range of its array or vector gives an
unknown value in RTL simulation, while the netlist gives whatever its
multiplexer gives there. Every such read of the RTL was found with Yosys
(``read_slang`` and ``proc``, then each multiplexer that Yosys pads with
unknown values and each computed part select) and read in the RTL. Verilator's
lint (``-Wall``) reports none of them. The reads are listed in the following
table. Where the RTL holds the index in range, an assertion checks it. Where
the index can leave the range in any cycle, even one whose result is not used,
the RTL was changed so that the read stays inside the array.

.. list-table::
   :header-rows: 1
   :widths: 17 11 14 9 35 14

   * - Array
     - Unit
     - Index
     - Range
     - Why in range, or the change
     - Assertion
   * - ``carrier_active``, ``carrier_count`` (12)
     - front end
     - ``word_carrier`` (4 bits)
     - 0 to 11
     - The field of any word, and of idle cycles, can be 12 to 15. The RTL
       now reads an entry only for carriers 0 to 11, and gives 0 otherwise.
     - none
   * - ``header_pending`` (12 bits)
     - front end
     - ``word_carrier``
     - 0 to 11
     - Read only with a header or configuration word, which the front end
       takes only for carriers 0 to 11.
     - ``fe_forced_carrier``
   * - ``header_present``, ``carrier_place``, ``carrier_tag`` (12),
       ``table_tsc`` (8 by 12)
     - front end
     - ``header_carrier`` (4 bits)
     - 0 to 11
     - The lowest pending carrier or the forced carrier, both below 12.
     - ``fe_header_carrier``
   * - ``training`` (26 bits)
     - detector
     - 25 less the training position (5 bits)
     - 0 to 25
     - The position is not reset and leaves the sequence between passes. The
       RTL now gives the sign 0 for a position past 25. The assertion holds
       the position below 26 in every step.
     - ``detector_training_position``
   * - cosine and sine digit tables (7 bits)
     - derotator, both copies
     - ``weight`` (3 bits)
     - 0 to 6
     - The weight wrapped to 7 after every 8PSK sample and was read while
       idle. It now stays at 0 between samples.
     - ``derotator_weight``
   * - ``opening`` (3 bits)
     - equalizer
     - ``known_index`` (2 bits)
     - 0 to 2
     - Read only in steps 58 to 60 of the first half.
     - ``equalizer_opening_step``
   * - ``SYMBOL`` (104)
     - MCS-5 address
     - ``group`` (7 bits)
     - 0 to 103
     - Reset to 0, and back to 0 after 103.
     - ``mcs5_group_symbol``
   * - punctured offsets (12 groups of 3 bits)
     - puncturing
     - ``group`` (4 bits)
     - 0 to 11
     - Set to 0 at every pass start and back to 0 after the pattern's last
       group, which is at most 11. It steps only during a walk, which starts
       after the pattern is loaded.
     - ``puncture_period_group``
   * - ``bank_value`` (9)
     - deinterleave read
     - ``answer_bank`` of each of the three slots (4 bits)
     - 0 to 8
     - Read only for a slot that read a bank.
     - ``read_answer_bank0`` to ``read_answer_bank2``
   * - ``usf_value`` (3 bits)
     - block check
     - ``emit_left`` (2 bits)
     - 0 to 2
     - Read only in the emit phase, which counts 2 down to 0.
     - ``check_usf_bit``
   * - USF code rows (3 of 12 bits)
     - block check
     - ``decoded_index[3:0]``
     - 0 to 11
     - The index passes 11 while no precoded bit is received. The rows are
       now padded with zeros to 16 bits. The assertion holds every precoded
       bit below 12.
     - ``check_row_bit``
   * - ``blocked`` (96 flags)
     - block tracker
     - ``drop_query_channel`` (7 bits)
     - 0 to 95
     - The query channel is not reset and can hold 96 to 127 until the first
       header. The RTL now reads a flag only below 96, and gives 0 otherwise.
     - none

Every other variable index of the RTL covers its array exactly. Examples are
the burst reader's buffer select (2 bits, four buffers), the configuration
table's timeslot (3 bits, eight), the USF distance search (3 bits, eight
counters), the nibble of a deinterleave word (4 bits, 16 nibbles of 64 bits)
and the Viterbi path metrics (6 bits, 64 states).

In the top-level runs of section 4 on the RTL before the change, the carrier
field reached 15 in idle cycles, the training position left the sequence, the
USF row index reached 15 and the derotator's weight sat at 7 while idle, in
all nine runs. The query channel stays in range there, because the bench
starts from zeros, and its change rests on the register having no reset.

The assertions are immediate assertions in the RTL of each unit, in a
section headed "Index range checks", in the same way as the BIST_EN rule of
the deinterleave memory wrapper. They judge every clock edge with the unit's
reset released, so every RTL run of the top-level bench (section 4) and of the
unit benches (section 7) carries them, and a failure stops the run. Synthesis
removes them. A synthesis of the same RTL without them gave nearly the same
netlist: three units differ by -392 to +279 um2 of cell area, and the whole by
-149 um2.

Each assertion was seen to fail once. A copy of one RTL file with the index
forced out of range, listed in the following table, made the assertion fail
in a build of the top-level bench with that copy in place of the committed
file.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Assertion
     - Change in the copy
   * - ``fe_header_carrier``
     - the carrier chosen with nothing pending set to 12
   * - ``fe_forced_carrier``
     - every carrier field raised by 4 and taken, the forced header carrier
       lowered by 4 again
   * - ``detector_training_position``
     - the training position raised by 7
   * - ``derotator_weight``
     - the weight wrapping to 7 again, as before the change
   * - ``equalizer_opening_step``
     - the opening index raised by 1
   * - ``mcs5_group_symbol``
     - the group returning to 0 after 104 instead of 103
   * - ``puncture_period_group``
     - the group set to 12 at a pass start
   * - ``read_answer_bank0`` to ``read_answer_bank2``
     - the answer bank of the one slot raised by 7
   * - ``check_usf_bit``
     - the emit count starting at 3
   * - ``check_row_bit``
     - 13 precoded bits for the 12-bit USF code

The scan with Yosys was made at three lanes only, so reads that other lane
counts would add were not listed.

Writes whose index can pass the range are listed in *bdec Design Review*,
section 3.1. The RTL of the 117 MHz grade checks six of them with assertions
in the same sections, and the Viterbi array adds ``acs_code_copy``. Each ACS
state that both codes share keeps its own copy of ``code_k7``, loaded at the
start of a block, and that assertion holds the copy equal to its source
whenever a step is in work. Each of the seven was seen to fail once. The
change listed in the following table was made in the checked-out RTL, the
sign-off command was run with ``--only design,bench``, and the file was then
restored from the repository. Every change failed the named assertion in the
runs given, and the first line is quoted from run ``workload`` or
``full_load``.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Assertion
     - Change
     - Failed runs and first line
   * - ``fe_counted_carrier``
     - bound lowered from 12 to 11
     - six of nine, ``[5949000] %Error: fe_ingest.sv:373: Assertion failed
       in bdec_tb.dut.u_fe_ingest.fe_counted_carrier``
   * - ``equalizer_queue_entry``
     - bound lowered from 3 to 2
     - all nine, ``[83202000] %Error: equalizer.sv:649: Assertion failed in
       bdec_tb.dut.u_equalizer.equalizer_queue_entry``
   * - ``softbit_store_bank``
     - bound lowered from 9 to 8
     - all nine, ``[304296000] %Error: softbit_writer.sv:170: Assertion
       failed in bdec_tb.dut.u_softbit_writer.softbit_store_bank``
   * - ``tracker_cleared_channel``
     - bound lowered from 96 to 40
     - five of nine, ``[1242020000] %Error: block_tracker.sv:339: Assertion
       failed in bdec_tb.dut.u_block_tracker.tracker_cleared_channel``
   * - ``tracker_closed_channel``
     - bound lowered from 96 to 40
     - five of nine, ``[1215769000] %Error: block_tracker.sv:342: Assertion
       failed in bdec_tb.dut.u_block_tracker.tracker_closed_channel``
   * - ``check_flag_slot``
     - bound lowered from 3 to 2
     - five of nine, ``[1369471000] %Error: block_check.sv:332: Assertion
       failed in bdec_tb.dut.u_block_check.check_flag_slot``
   * - ``acs_code_copy``
     - copy never loaded (it keeps its reset value)
     - all nine, ``[1345297000] %Error: viterbi_acs.sv:149: Assertion failed
       in bdec_tb.dut.u_viterbi_acs.gen_state[0].gen_code.acs_code_copy``

A copy loaded one cycle after the start passed every run. The assertion
judges the copy only in a cycle with a step in work, and in these runs no such
cycle came directly after the start of a block whose code differs from the
code of the block before.
