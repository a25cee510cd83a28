=====================================================
Run record: proof of the netlist against the RTL
=====================================================

:Date:     2026-12-20
:Commit:   885707d, then the synthesis hook and equalizer fix of this record
:Command:  ``signoff run signoff/bdec.toml -j 4 --only rtl
           -D odb=build/flow/4_scan.odb --out ...`` on the scan-inserted
           database, about 8 minutes a run

1 Purpose
=========

The first sign-off run found 101 registers whose next state differed from the
RTL while equivalence with the synthesized netlist and every gate-level bench
run passed. The check was run on the scan database of each synthesis, which
is logically the final netlist, so that a synthesis change could be judged in
minutes.

2 Results before the fix
========================

The run on the synthesis of 95a86f2 reported these lines::

    fail registers: 1092 of 8880 registers' next states differ from the RTL:
         u_block_check.best_distance[0], ... u_block_check.block_pass and 1087 more
    note: 126 registers of the RTL have no partner: u_block_decoder.u_header_address.field[1][4], ...
    note: 27 registers of the final netlist have no partner: u_block_decoder.u_read.place_bank[0][10], ...

3 Diagnosis
===========

Synthesis had changed three things that a register-by-register proof cannot
follow:

- Registers with equal next states were merged. For CS-4 the code type and the
  USF length are both 2, so bit 1 of ``block_code`` and of ``block_usf`` in the
  block decoder always load the same value, and the netlist kept one flop for
  both (``sg13g2_buf_1 _2166_ (.A(block_code[1]), .X(block_usf[1]))``). The
  block check loads ``block_usf`` into ``usf_q``, from which most of its
  registers follow, so they all differed. ``kept_bits[0]`` of the traceback
  (always equal to ``total_steps[0]``) and ``retry`` of the decoder's read
  stage (equal to ``waiting[0]``) were merged the same way.
- Arrays were mapped to memories and widened, so that the netlist's
  ``place_base[0][29]`` stands for the RTL's ``place_base[1][8]``.
- State machines were recoded one-hot.

4 Fix
=====

A hook (``flow/synth_canonicalize.tcl``) runs before ORFS synthesis. It maps
arrays to registers before the memory passes, keeps the RTL state encoding and
sets ``keep`` on every flip-flop, so that registers with equal next states stay
apart. Unused and constant registers are still removed. Equivalence with the
synthesized netlist and gate-level simulation of every bench run pass on the
new netlist.

+---------------------------------+----------------------+----------------------+
| Item                            | Before               | After                |
+=================================+======================+======================+
| Registers with differing next   | 1,092 of 8,880       | none                 |
| state                           |                      |                      |
+---------------------------------+----------------------+----------------------+
| RTL registers without partner   | 126                  | none                 |
+---------------------------------+----------------------+----------------------+
| Points resting on random runs   | 4 undecided          | 11 of 31,245         |
+---------------------------------+----------------------+----------------------+
| Cells after synthesis, logic    | 42,229               | 43,626               |
| cells                           |                      |                      |
+---------------------------------+----------------------+----------------------+

5 Still failing
===============

The random runs that cover the points which the proof leaves open now fail::

    fail random: 138 differences from the RTL in 64 random runs of 20000 cycles:
         u_equalizer.g_lane[0].u_lane.redundant_i[10] in cycle 621 ...

The 138 bits are the carry-save sum registers of the three equalizer lanes,
first seen 621 to 632 cycles into every run. Every register in their cone is
paired and proved. These were tried without effect on the random runs: zero in
place of the X of the three out-of-range reads of the equalizer, the unused
low phase bits of ``known`` and of the survivor slot 0 read as zero (which
took the open points from 11 to 1), and the tap table clocked on ``clk`` with
an enable. None of these changes is kept. The cause is not known, and the row
stays in ``signoff/pending``.

6 Design fault found on the way
===============================

Reading the equalizer's control for this search showed a reachable fault. A
``burst_abort`` during the table build left ``build_index`` part-way, because
the datapath clock stops in the cycle after the abort and the step from idle
into the build is not clocked, so the next burst built its tap table from a
stale index. No bench run aborted a burst in the five cycles of the build. The
index now clears on an abort, like the other datapath registers, and the
equalizer's unit bench gained bursts aborted during the build.
