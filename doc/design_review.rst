==================
bdec Design Review
==================

Before design work, the plan was reviewed with only the requirements and the
plan at hand. Concrete cases were run through it in normal operation, at its
limits, across resets and mode changes, and against its area, timing, power and
throughput budgets, and only faults that a case could show were reported. The
plan was then fixed. A second review of the same kind covered
the burst tracking and reset rules that the first fixes had changed. Each
finding is listed below with its fix and the test or run that covers it.

1 Findings
==========

The findings of both reviews are listed in the following table. R1 to R10 are
from the first review and S1 to S5 from the second. The bench runs are those
of *bdec Test Plan*, section 4, and the netlist simulations those of its
section 8. A check that has not run yet is marked so.

.. list-table::
   :header-rows: 1
   :widths: 5 32 5 45 21

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - A block whose place-3 burst is lost never closes, and its stale flags
       make the next block look complete. A disabled channel's slot still holds
       a burst from an earlier timeslot.
     - serious
     - Burst headers carry a 2-bit block tag. The front end writes every slot's
       header at each timeslot end, marked absent when no burst came. A record
       per slot, closing at place 3 or on a new tag, and decoding only four
       present bursts with one tag.
     - runs ``lost_bursts`` (lost place-3 burst, channel disabled and enabled
       again) and ``fe_reset`` (reset in a block-ending frame)
   * - R2
     - With ``out_ready`` low for over a frame, burst 0 of the next block
       overwrites a queued block, and the mixture leaves as complete.
     - serious
     - A pending flag per channel. Bursts of a channel whose complete block
       waits are dropped and recorded absent.
     - run ``output_stall``, with ``out_ready`` low over two block periods
       in mid-traffic. The stream is compressed in time, so the stall lasts
       about 57,000 core cycles instead of a frame. The outcome depends on
       the order of closing, dropping and sending, not on the length.
   * - R3
     - CS-4 and MCS-1 to MCS-4 share one stealing code, so one of them is
       always decoded wrongly. Trying the EGPRS header first still passes a
       CS-4 block as EGPRS about once in 300.
     - serious
     - The CS-4 CRC-16 on hard decisions is checked first, and the type 3
       header always follows it. After a passed CS-4 check the EGPRS block is
       taken only when its header and data checks pass as well. The longest
       case stays inside a block's share (*bdec Specification*, section 2.3).
     - run ``shared_code``, with a CS-4 block whose coded bits also pass as an
       EGPRS header, and the block decoder bench, with MCS-1 to MCS-4 blocks
       that pass the CS-4 check (*Channel decoding*, section 7)
   * - R4
     - ``bist_en`` can change during a port-A write, and scan shift toggles
       every macro's ``MEN``, both against the macros' rule of no access next
       to a ``BIST_EN`` change. No sign-off check sees it.
     - serious
     - ``bist_en`` changes only with both resets asserted, ``fe_rst_n`` is held
       through the test, wrappers hold the enables low in reset and test mode,
       ``BIST_EN`` has no scan flop, and the controller idles at both ends.
     - the wrapper assertion in run ``bist`` (stream running across both
       ``bist_en`` edges), and the macro enables at every shift cycle of
       ``make scan-sim``
   * - R5
     - At two lanes a block-ending timeslot needs 57,600 cycles of bursts and
       about 2,800 of decoding, over the timeslot. Timeslots of 156 symbols are
       shorter than 60,000 cycles.
     - serious
     - ``EQ_LANES`` is legal from 3 to 8, with 3 as the default, and every
       timeslot budget is held to 59,904 cycles.
     - ``timeslot_cycles`` of run ``full_load`` at three lanes
       (*bdec Specification*, section 12)
   * - R6
     - With a balanced tree about 1,900 registered macro inputs fail hold at
       the slow corner.
     - serious
     - Macro clock pins lead their wrapper registers by 0.75 to 0.9 ns at the
       slow corner and never lag them.
     - hold report at the macro inputs after clock tree synthesis and after
       the final stage. Run 29 in ``runs/`` (the frozen RTL): after the
       tree 30 of 32 macro clock groups lead by 0.75 to 0.9 ns at slow (two
       BIST groups at 0.902 and 0.905 ns). With the ECO trim's delay cells
       behind the pin buffer (run 32), on sign-off's extraction of the final
       database all 36 macro clock pins lead by 0.752 to 0.896 ns at slow
       and none lags at fast (0.241 ns or more). With the trim picking the
       delay cells nearest the window's middle (run 38, the frozen RTL from
       an empty build folder) all 36 lead by 0.762 to 0.897 ns at slow and
       by 0.287 ns or more at fast, and sign-off hold in every mode at both
       corners is met (+0.030 ns at fast, +0.060 ns at slow). With the RTL of e1c7627 a third ECO
       round brought the last pin into the window (run 43): 36 of 36 at slow
       on the final stage's extraction, none lagging, and hold at both
       corners met (+0.050 ns at fast, +0.089 ns at slow). The release from an
       empty build folder (run 45) gives the same: 36 of 36 at slow, none
       lagging, hold +0.050 ns at fast and +0.089 ns at slow. The antenna ECO of
       release 1.1 (run 48) rerouted clock nets beside its diode nets: 35 of
       36 at slow, ``u_di6/A_CLK`` at 0.721 ns, none lagging, and hold
       +0.0498 ns at fast and +0.0875 ns at slow. The finding is open at that
       pin. At 117 MHz
       the window is derived again (*bdec Specification*, section 9.3). In
       release 2.0 (run 58) all 36 macro clock pins lead by 0.75 to 0.9 ns
       at slow and none lags, and hold at every macro input is +0.0513 ns
       or more at fast after the last ECO round.
   * - R7
     - Macro via arrays sized for current density drop 5.6 mV in Via4 and 3.7
       mV in TopVia1, over their share, because the kit's vias are resistive.
     - serious
     - Via arrays are sized for drop, at most 1.5 mV for each via layer, with
       Metal5 straps across every Metal4 supply stripe of a macro.
     - IR run on the BIST workload at 1.25 times peak power with sources at the
       ten taps, and ``scripts/grid_check.py`` on the current of every via.
       On the routed database of run 19 the worst via carries 15% of 70% of
       its limit and the drop at 1.25 times is 9.45 mV of the 24 mV budget.
   * - R8
     - About 57% of the BIST current comes from the north, so two north taps
       per rail carry about 48.5 mA each and the spreading drop exceeds its
       share.
     - serious
     - Each rail gets three north and two south taps, as VDD and VSS pairs, and
       the tap straps are sized for the largest tap current.
     - the same IR run, with the current of each tap: 19.6 to 30.1 mA on
       the routed database of run 19, 125.95 mA in all at 1.25 times BIST
       power
   * - R9
     - The planned cell area leaves 7 um2 for each cell other than a scan flop,
       so the first outline would reach about 59% utilization.
     - moderate
     - The first outline was computed from Liberty areas with the clock tree
       and repair added. It was derived again from the placed area and frozen
       when the routed area of the second full pass filled 56.1% of it.
     - cell area after synthesis and scan, and the utilization check of the
       placed design (``make check-floorplan``) in CI. In the first placement
       at four lanes it failed at 59.2% in the first outline; the present
       outline holds 54.8% placed and 56.3% routed (runs 18 and 19).
   * - R10
     - The clock trunk was to end in the middle of the die, which lies over a
       macro, and the ``clk`` pin broke the east-edge rule.
     - minor
     - ``clk`` and ``rst_n`` sit at the height of the east connector, which
       holds the root buffer and the balance point.
     - clock tree report of run 18 in ``runs/``: root buffer at (3431, 1208) um
       in the east connector, trunks west along both bands, macro clock lead
       as for R6.
   * - S1
     - A burst detected with the wrong modulation leaves part of its slot
       unwritten, and the decoder reads soft bits of an older burst there.
     - serious
     - Each record keeps the detected modulation. The block takes the majority
       of its four, a 2-2 tie makes it incomplete, and a burst detected
       otherwise is read as zero-confidence soft bits. Summing fits was not
       chosen because it would store a fit in each of the 384 records.
     - runs ``lost_bursts`` (2-2 split) and ``psk_schemes`` (MCS-5 block with
       one GMSK burst)
   * - S2
     - A lost last burst leaves its block open until the next block's first
       burst, which closes it and is then lost, so a good block is lost too.
     - serious
     - The timeslot-end word carries place and tag (or the idle mark), absent
       headers take them, and the place-3 slot always closes the block. A burst
       that closes an older block early is kept as the first of the new block.
     - run ``lost_bursts`` (place-3 burst never sent, block closed early by a
       new tag)
   * - S3
     - After a core reset in mid-timeslot, bursts that lost samples to the
       reset are taken as present.
     - serious
     - After either reset the front end discards headers and samples until the
       ring is empty and a timeslot-end word has then passed. Configuration
       words are still taken during a core-only reset.
     - run ``core_reset`` (reset in mid-timeslot, configuration during it, a
       word in the first cycle after release)
   * - S4
     - A long front-end reset lets the 2-bit tags wrap, and bursts from before
       and after the reset join as one block.
     - moderate
     - When the core sees the front end in reset, it closes every partly
       received block as incomplete and clears all records.
     - run ``fe_reset`` (reset held over four block periods, after which the
       same tag returns)
   * - S5
     - One pending flag per channel cannot hold a second block that closes
       during a long output stall.
     - moderate
     - The complete bit is latched with the pending flag, and the header
       carries the block tag. A block that closes while another of its channel
       waits sends no header, and bursts are dropped only behind a complete
       block.
     - run ``output_stall`` (queued blocks intact, skipped tags for the lost
       ones)

2 Points that held
==================

The reviews recomputed the following and found them sound: the memory fills,
the bank map (the four bursts of a block always in four banks), the SRAM read
access, the port budgets, the one-cycle 64-state add-compare-select, the
decoder's time for an MCS-9 block, and the current density of the TopMetal1
and TopMetal2 straps and the Metal1 rails. The figures are derived in the
*bdec Specification* and *bdec Physical Design*.

3 Changes after the reviews
===========================

The changes in the following table were made after both reviews, as the design
was built and measured. They change the plan's sizes and budgets, and they have
not yet been through a review of the kind described above.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Change
     - Effect on the plan
     - Test or run
   * - ``EQ_LANES`` defaults to 3 instead of 4
     - An 8PSK burst and a GMSK burst take longer than the plan's figures for
       four lanes, and the decoder sets the pace of a block-ending timeslot at
       every legal lane count (*bdec Specification*, sections 2.2 and 2.4).
     - ``timeslot_cycles`` of run ``full_load`` and ``burst_cycles`` of run
       ``workload`` at three lanes
   * - the block is about 1.5 times the cell estimate
     - More flip-flops and larger units than planned (*bdec Specification*,
       section 6.2) fill the first outline beyond 56%, so the outline is
       derived again before RTL freeze, and frozen after the second full
       pass.
     - ``make check-floorplan`` on the placed design at three lanes: 54.8% of
       the core, and 56.3% routed (run 18)
   * - the block decoder reads one sent bit a cycle
     - An MCS-9 block and the shared stealing code take longer than the plan's
       estimates and stay inside a block's share (*bdec Specification*,
       section 2.3).
     - run ``single`` of the decoder's unit bench, and ``block_cycles`` of run
       ``workload``
   * - array reads kept inside their range after RTL freeze
     - Run 34 showed that state which RTL and netlist resolve differently
       gives the two different behaviour. Reads past the end of an array are
       of that class: unknown in the RTL, the multiplexer's value in the
       netlist. Of the reads listed in *bdec Test Plan*, section 10, five could
       leave their range (front end carrier tables, detector training
       position, derotator weight, USF code rows, drop flags of the block
       tracker), and the RTL now keeps them inside. Twelve assertions in the
       RTL check the index of every read whose range the RTL holds, three of
       the changed ones among them. The RTL freeze moves to this change.
     - every RTL run of the top-level and unit benches, with the assertions;
       the whole flow and sign-off again from an empty build folder
   * - array writes checked against their range
     - None. Every write whose index could pass the range of its array is
       held inside by the RTL (section 3.1), so RTL and netlist write the
       same entries. The assertions for the six writes that had no check are
       in the RTL of the 117 MHz grade.
     - reading of the RTL, Verilator's parse tree and lint, and Yosys
       (section 3.1). Nine of the ten writes are judged by assertions in
       every RTL run of the bench, and one by its own condition.

3.1 Array writes whose index can pass the range
-----------------------------------------------

A write whose index passes the end of its array changes nothing in RTL
simulation, while the netlist can decode fewer index bits and write another
entry there. Reads of this kind were examined before (*bdec Test Plan*,
section 10). The writes were found in Verilator's parse tree of the design
(``verilator --json-only`` over the design's files with top ``bdec``), as the
117 assignments whose target selects an array element or a vector bit by an
index that is not a constant. Most of them index by a loop or generate
variable within the array's bounds. The request flags and buffer enables of
the front end and the taken-block pair of the block tracker have an index
whose width covers the array exactly. Verilator's lint (``-Wall``) reports no
range or width fault in the RTL. Yosys (``read_slang`` and ``proc``) splits
every unpacked array into registers, and its 32 memory write cells all have
constant addresses. The macros take 10-bit addresses into 1,024 words, so
their writes cannot pass the range either.

The ten writes whose index can pass the range are listed in the following
table, with the values that the index width allows and the reason why the
RTL holds the index inside.

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 7 37 14

   * - Array
     - Unit
     - Index
     - Values
     - Why in range
     - Assertion
   * - ``table_tsc``, ``table_enable`` (8 by 12)
     - front end
     - ``word_carrier`` (4 bits)
     - 0 to 15
     - Written only at a configuration word that the front end takes, and it
       takes one only for carriers 0 to 11. The timeslot index covers the 8
       rows exactly.
     - ``fe_forced_carrier``
   * - ``carrier_active``, ``carrier_count``, ``carrier_place``,
       ``carrier_tag`` (12)
     - front end
     - ``word_carrier`` (4 bits)
     - 0 to 15
     - Written at a header word that the front end takes, which is only for
       carriers 0 to 11.
     - ``fe_forced_carrier``
   * - ``carrier_count`` (12)
     - front end
     - ``word_carrier`` (4 bits)
     - 0 to 15
     - The carrier clock runs without an end or header word only for a
       counted sample, and a sample is counted only for carriers 0 to 11.
     - ``fe_counted_carrier``
   * - ``header_pending`` (12 bits)
     - front end
     - ``header_carrier`` (4 bits)
     - 0 to 15
     - The lowest pending carrier, or the carrier of a header or
       configuration word that the front end takes, both below 12.
     - ``fe_header_carrier``
   * - ``queue_i``, ``queue_q`` (3)
     - equalizer
     - ``write_pointer`` (2 bits)
     - 0 to 3
     - Reset to 0, set to 0 at every abort and burst start, and back to 0
       after 2.
     - ``equalizer_queue_entry``
   * - store bank write enables (9 banks)
     - soft-bit writer
     - ``burst_bank`` (4 bits)
     - 0 to 15
     - The detector subtracts 9 from the 9-bit slot until it is below 9, at
       most 56 times, while its four passes take five cycles for each
       training sample. Each burst takes the bank when its detection is
       accepted, and a soft value follows only an accepted detection.
     - ``softbit_store_bank``
   * - ``blocked`` (96 flags), cleared
     - block tracker
     - ``taken_channel[0]`` (7 bits)
     - 0 to 127
     - Loaded only from the closing channel, which is the ring position of
       the block, and reset to 0.
     - ``tracker_cleared_channel``
   * - ``blocked`` (96 flags), set
     - block tracker
     - ``position`` (7 bits)
     - 0 to 127
     - Reset to 0 and back to 0 after 95.
     - ``tracker_closed_channel``
   * - ``cps`` (5 bits)
     - block decoder
     - ``cps_offset[2:0]`` (3 bits)
     - 0 to 7
     - The write's own condition holds the offset below 5.
     - none
   * - ``check_flags`` (3 bits)
     - block check
     - ``slot_q`` (2 bits)
     - 0 to 3
     - Loaded only from the decoder's block slot, which is 0, 1 or 2, and
       reset to 0.
     - ``check_flag_slot``

No input sequence that the interface allows drives one of these indices out
of range. That includes a reset of either domain at any time, lost bursts and
output stalls, because every index above is either a register that its own
reset returns to a value in range or a function of a word that the front end
has already checked.

Three of the writes are judged by front-end assertions that were in the RTL
before this list (*bdec Test Plan*, section 10). ``fe_forced_carrier``
checks the carrier of every configuration and header word, and
``fe_header_carrier`` checks the header carrier in every cycle. The bench
cannot check the other writes, because the design check of the sign-off
command counts a ``bind`` into any module of the design, and any hierarchical
name below ``dut``, as reaching inside the design. Six assertions therefore
stand in the RTL beside the writes, in the style of the existing index checks.
Each holds the index in range at its write. The write of the CPS field is
guarded in its own statement, so an assertion there could only repeat the
guard.

The six assertions were held out of release 1.1, because an added assertion
changes the synthesized netlist, and the release changed its layout only by
ECO. The RTL of the 117 MHz grade is synthesized and laid out again in any
case, so the assertions are in it. Every run of the top-level bench passes
with them. Each was seen to fail the bench once with its bound lowered in the
checked-out RTL, which was then restored from the repository (*bdec Test
Plan*, section 10). The conditions and the lowered bounds are listed in the
following table.

=========================== ======================================= ==========
Assertion                   Condition at the write                  Lowered to
=========================== ======================================= ==========
``fe_counted_carrier``      carrier of a counted sample below 12    below 11
``equalizer_queue_entry``   queue entry below 3 at an arrival       below 2
``softbit_store_bank``      bank below 9 at a word written without  below 8
                            abort
``tracker_cleared_channel`` cleared channel below 96                below 40
``tracker_closed_channel``  closed channel below 96                 below 40
``check_flag_slot``         check slot below 3 when a block's check below 2
                            finishes
=========================== ======================================= ==========

In a trial for release 1.1 the two tracker assertions still passed with the
bound at 90, so the runs close and release blocks only on channels below 90.

The same RTL adds ``acs_code_copy`` to the Viterbi array. Each ACS state that
both codes share keeps its own copy of ``code_k7``, loaded at the start of a
block, and the assertion holds the copy equal to its source whenever a step is
in work. It failed the bench with the copy never loaded.

4 Review of the 117 MHz grade
=============================

The change to the 117 MHz grade was reviewed in the same manner, with only the
requirements and the changed plan at hand: the specification of the grade and
the RTL of its three new stages with the units they talk to. The review worked
the cases of latency against the budgets and the ports, the add-compare-select
at 8.547 ns with its code copies, a reset of each domain alone in mid-traffic,
the peak current at the taps and the clock root, the port budgets, the crossing
bound, the synchronizer MTBF, the macro clock lead and the SRAM read path. Its
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 5 38 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - G1
     - Memory BIST and the clock tree draw 117 / 104 = 1.125 times their
       current at the faster clock, so a grid that met 24 mV above 21.3 mV, or
       a wire above 62.2% of the LEF limit at 104 MHz, fails at 117 MHz. The
       plan did not say that the loads were derived again.
     - serious
     - Both peak workloads are simulated at 8.547 ns and the drop and current
       density are judged on the 117 MHz layout (*bdec Power Grid*). The
       Metal1 rail beside the clock root, the wire with the least margin at
       104 MHz, is mended at its cause.
     - sign-off ``ir`` and the grid check at 1.0 and 1.25 times both
       workloads on the routed 117 MHz layout (run 58): 7.55 mV on VSS
       and 6.70 mV on VDD at 1.25 times memory BIST power, worst wire at
       39.3% of the 70% target; closed
   * - G2
     - The decision cycle ends each burst one cycle later. A front-end reset
       that the core sees in that one cycle finds the burst in flight and
       closes its block as incomplete, where the 104 MHz RTL had written the
       burst and sent the whole record.
     - moderate
     - The specification (section 6.3) limits the claim of unchanged output
       to a stream without a reset and states the case. *bdec Interface*,
       section 6.2, defines the outcome by the burst in flight, so both
       outcomes are allowed, and the reference model is not cycle-exact.
     - run ``fe_reset`` passes on the changed RTL. A run that sweeps the
       reset across the end of a burst is not in the bench, which is held
       unchanged for this release, and the case stays open.
   * - G3
     - The specification's section 12 still gave the bench figures of the
       104 MHz RTL.
     - minor
     - Section 12 gives the figures of the changed RTL at three and four
       lanes.
     - runs ``workload`` and ``full_load`` at three and four lanes
   * - G4
     - The margin of the 104 MHz budgets was stated as 12.5% of the 117 MHz
       budgets, which is 11.1% (7,488 of 67,392 cycles).
     - minor
     - Section 2.1 gives 11.1% of the 117 MHz budgets.
     - none needed
   * - G5
     - Section 9.3 said that the read path needs a lead of 0.1 ns, while
       section 9.2 gives it 0.10 ns of slack without a lead.
     - minor
     - Section 9.3 states that the read path keeps 0.10 ns without a lead
       and gains the lead as slack.
     - sign-off setup at slow on the macro read-data registers

5 Review of the power plan of release 2.1
=========================================

The power plan of release 2.1 (*bdec Specification*, section 3.4) was reviewed
in the same manner, with only the requirements, the specification, *bdec
Physical Design* and *bdec Interface* at hand, and no RTL. The review worked a
gate that stops a unit while a request reaches it from the other domain, the
decoder or the output stream; a reset of each domain alone with a unit's clock
stopped; scan shift and memory BIST through every new or moved gate; the
enable's setup and hold at a gate at the head of its branch; the macro clock
lead through the new gates; and the power window. Its findings are listed in
the following table. Each was checked against the RTL before its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 32 5 38 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - P1
     - The plan moved the Viterbi code copies behind the metric gate and named
       its enable "an accepted step". The copies load at the block start, in a
       cycle with no step, so they would keep the previous code, and a CS-1
       block after an MCS-9 block would be decoded with the 64-state code.
     - serious, in the plan's text
     - The RTL's enable is a registered step or the block start, as release
       2.0's was, so the copies load. The plan's table now says so.
     - runs ``shared_code`` and ``psk_schemes`` decode GMSK and 8PSK blocks
       in one run and pass on the RTL of release 2.1; the assertion on the
       copies is judged in builds with assertions
   * - P2
     - A front-end reset while the soft-bit writer's gate is closed in the
       middle of a burst: no soft value follows, so the partial word, the
       slot and a pending record keep the dropped burst's values. A reader in
       a wait would miss the reset unless every exit from a wait opens its
       gate.
     - serious, in the plan's text
     - In the RTL the partial word sits behind the packing gate, which opens
       on a burst abort, and the writer's unit gate covers only write enables
       and records, which change only with a soft value, an absent slot or a
       record. The reader's enable names every exit from a wait and the front
       end going down. The plan's table now names both.
     - runs ``fe_reset`` and ``core_reset`` pass. A cycle-by-cycle trace of
       every port of the changed units, compared with release 2.0 in all nine
       bench runs, was equal; it was run in a working copy and is not part of
       the repository. A formal check of each unit against itself with every
       gate open was not run.
   * - P3
     - The plan's 5 ns for an enable at the head of a branch took the mean
       register arrival. Against the latest derated arrival of 3.73 ns it is
       about 4.6 ns, and an enable that crosses the die, such as a
       deinterleave bank's input enable from the decoder, may not fit.
     - moderate
     - The budget is corrected. The tree keeps at its registers every gate
       whose enable has less than 3.5 ns of setup slack with ideal clocks at
       placement, besides those fed by an input port. In a trial tree on the
       2.1 placement, the deinterleave input gates came out at +0.14 ns
       before this rule.
     - setup at every gate enable in each stage and at sign-off (``slack``);
       the release run
   * - P4
     - The window holds a compressed stream, about four times the four-carrier
       rate on the air, and its bounds come from the run, so a window that
       grew into the no-burst stretch would lower the mean power. The
       no-burst stretch is 33 us with no timeslot-end word.
     - moderate
     - The window's bounds are the bench's figures, 78,101 to 3,914,563 ns
       in both releases, and the plan states them, so power and energy are
       judged on one interval. The plan names the load a dense sustained
       load. The no-burst stretch is kept as the bench gives it, which is
       locked for this release, and its limit is stated.
     - sign-off's ``workload_ns`` of both releases; open as to an air-paced
       run, which the locked bench does not hold
   * - P5
     - With the port clock gated by the macro enable, sign-off's SRAM figure,
       which counts enables as independent pins, may fall without any change
       in energy per access.
     - minor
     - The SRAM power counted by access is given for both releases beside
       sign-off's figure, as an estimate (*bdec Power Grid*). The target is
       judged on sign-off's figure, as the job states.
     - the release run's power report
   * - P6
     - The plan counted 14 BIST clock pins; the two-port macros have two each,
       so there are 18, in 14 groups.
     - minor
     - The counts are corrected, and each macro's BIST group has one gate
       copy.
     - the final stage's lead report of all 36 macro clock pins
   * - P7
     - The front end's gates were not in the plan's table, and a copy of a
       spread gate had two stated places.
     - minor
     - The front end's row is added. A copy heads its own branch, and its pin
       buffer stands at its tile's registers.
     - ``make gate-activity``; the tree stage's report
   * - P8
     - A load-enable gate opened by the valid flag that guards the read opens
       one cycle late after an idle cycle.
     - minor, in the plan's text
     - The plan's wording is the valid that is loaded with the data, which is
       what the RTL uses.
     - all nine bench runs pass
