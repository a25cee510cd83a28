=========
Equalizer
=========

The equalizer turns the derotated samples of one burst into 116 (GMSK) or 348 (8PSK) soft
values of 4 bits. It is an 8-state sequence estimator with per-survivor feedback. The
trellis state covers the newest symbols, and the older symbols that the five-tap channel
still reaches are taken from each survivor's own history. Branch predictions are sums of
entries of a rotated-tap table, and ``EQ_LANES`` lanes evaluate branches in parallel. The
lane count changes the cycle count only, never a soft value. The bit-exact reference is
``model/equalizer.py``.

1 Trellis
=========

1.1 Symbols and states
----------------------

Every symbol is held as a phase index p, standing for exp(j p pi / 4). A GMSK symbol has
p = 4 d, where d is the burst bit, and an 8PSK symbol has p = l from the Gray map. Both
stand for the derotated-domain symbols of *Burst path: reading, derotation, detection, soft
bits*, section 1.2. Tail symbols have p = 0, and training symbols have p = 4 b for
training bit b in both modulations.

The states and branches are listed in the following table.

==========  ============================================  ==========  ==========================
Modulation  State                                         Branches    New state of branch (s, x)
==========  ============================================  ==========  ==========================
8PSK        p of the newest symbol                        8 x 8       x
GMSK        4 d(n) + 2 d(n-1) + d(n-2)                    8 x 2       4 x + (s >> 1)
==========  ============================================  ==========  ==========================

A branch from state s with the new symbol x predicts the sample as

.. math::

   \hat{y} = \sum_{k=0}^{4} T_k[p_{n-k}]

where p_n = x and p_(n-1) to p_(n-4) are the four newest symbols of the survivor of s.
For 8PSK the state itself is p_(n-1) and three symbols are fed back. For GMSK the state
holds p_(n-1) to p_(n-3) and one symbol is fed back. Every survivor keeps its four newest
symbols, and the new survivor of a state is its new symbol followed by the first three
symbols of the winning predecessor's survivor.

1.2 Halves
----------

The two data halves of a burst are equalized one after the other, each from a known start.
The following table lists the steps.

====  ========================================  ===============  ==========================
Half  Start (one valid state)                   Free steps       Known steps
====  ========================================  ===============  ==========================
1     state 0, every survivor symbol p = 0      symbols 3..60    symbols 61..63, training
                                                                 bits 0..2
2     survivor symbols p(86) to p(83) equal     symbols 87..144  symbols 145..147, tail
      to 4 b(25) to 4 b(22), state 4 b(25)                       (p = 0)
      (8PSK) or 4 b(25) + 2 b(24) + b(23)
      (GMSK)
====  ========================================  ===============  ==========================

Step n uses sample n. In the first half the symbols before symbol 0 are taken as p = 0,
the same as the tail. At a half start every path metric is 0 and every state except the
start state is invalid. An invalid state never wins a compare and takes no part in a soft
value.

A known step extends every state by the known symbol without merging. Each state keeps its
number, its survivor takes the known symbol, and its metric grows by the branch metric.
The three known steps bring the samples in which the last data symbols still appear into
the metrics, while all eight alternatives stay alive for the soft values.

1.3 Soft values
---------------

After every step n whose symbol n - 2 is a data symbol, the soft values of symbol n - 2 are
taken from the symbol at depth 2 of the eight survivors. Deeper decisions decoded no more
blocks correctly in the model, and at depth 2 the survivors still differ often, so the
values carry more than a sign. For each coded bit of that symbol, M1 is the smallest
path metric among the valid states whose depth-2 symbol has the bit 1, and M0 the smallest
among those with the bit 0. Bit k of an 8PSK symbol is coded bit 3i + k of 3GPP TS 45.004
"Modulation", section 3.2, and a GMSK symbol carries its bit d.

The soft value is +7 when no valid state has the bit 1, -7 when none has the bit 0, and
otherwise

.. math::

   v = \operatorname{sign}(D) \cdot \min(7, \lfloor |D| / 16 \rfloor), \qquad D = M_1 - M_0

with D taken as a signed 13-bit difference. A positive value means coded bit 0, and 0 means
no information. Values leave in soft-bit index order. Symbols 3 to 60 give j = 0 to 57
(GMSK) or 0 to 173 (8PSK), and symbols 87 to 144 give the rest.

2 Arithmetic
============

2.1 Samples and the rotated-tap table
-------------------------------------

All quantities are two's complement integers. Samples and taps are scaled by 1/8, as the
following table lists.

==================  ============================================================  =========
Quantity            Definition                                                    Range
==================  ============================================================  =========
sample r            (y + 4) >>> 3 per component, y the 13-bit derotated sample    -360..360
entry, phase 0      limit((h + 4) >>> 3) per component, h the 13-bit tap          -255..255
entry, phase 1      limit((181 (hI - hQ) + 1024) >>> 11),                         -255..255
                    limit((181 (hI + hQ) + 1024) >>> 11)
entry, phase p      j^(p >> 1) times the entry of phase p & 1, exact              -255..255
==================  ============================================================  =========

Here >>> is an arithmetic shift (floor), and limit() saturates to -255..255. The factor
181/256 stands for 1/sqrt(2), so phase 1 is the tap times (1 + j)/sqrt(2). A quarter turn
swaps and negates components, and because the limit is symmetric it never overflows. The
table thus holds the 5 x 8 entries T_k[p] as 5 x 2 stored entries.

2.2 Branch and path metrics
---------------------------

The branch metric and the candidate path metric of a branch are formed as the following
table lists.

=====================  ===================================================  ===========
Quantity               Definition                                           Range
=====================  ===================================================  ===========
error e                r - sum of the five entries, per component, exact    -1,635..1,635
magnitude a            e if e >= 0, else -e - 1, limited to 255             0..255
branch metric          aI + aQ                                              0..510
candidate metric       (M(s) + branch metric) mod 8192                      13 bits
=====================  ===================================================  ===========

The magnitude is e XOR its sign, one below the absolute value for a negative error, which
saves an incrementer. Path metrics wrap modulo 8192, and a < b means
(a - b) mod 8192 >= 4096.
The metrics of the valid states never lie more than 3,060 apart, because three free steps
of at most 510 reach every GMSK state from the best one and the three known steps add at
most 510 each. Candidates therefore lie within 3,570 of each other, and every comparison
is exact.

The new metric of a state is the smallest of its candidates from valid predecessors. A
later candidate in branch order replaces an earlier one only when it is strictly smaller,
so a tie goes to the lower predecessor (8PSK) or to the predecessor with oldest bit 0
(GMSK). This rule depends on the order of the branches only, never on how they are spread
over lanes and cycles.

3 Architecture
==============

3.1 Units
---------

The equalizer consists of the modules listed in the following table.

======================  ===============================================================
Module                  Job
======================  ===============================================================
equalizer               burst control, sample requests and queue, branch issue, clock gate
equalizer_tap_table     phase-0 and phase-1 entries of the five taps
equalizer_lane          tap sum, distance and candidate metric of one branch per cycle
equalizer_acs           compare, best metric and predecessor of each state, survivors
equalizer_soft          soft values over the eight states, output one value per cycle
======================  ===============================================================

3.2 Pipeline
------------

A group of up to ``EQ_LANES`` branches passes the stages listed in the following table, one
cycle each.

========  ==========================================================================
Stage     Work
========  ==========================================================================
issue     predecessor and new symbol of every lane, the lanes of each of the two new
          states and the states one-hot
tap sum   predecessor's four survivor symbols, five table entries, error in carry-save
          form
distance  error, magnitudes, branch metric, plus the predecessor's path metric
compare   every pair of candidates at once, best metric and predecessor of up to two
          new states
exchange  path metrics, validity and survivors of all eight states, one cycle after the
          last compare of a step
========  ==========================================================================

The per-survivor loop is tap sum, distance, compare and exchange. The next step reads the
exchanged survivors and metrics through a bypass while the exchange is due, so its first
tap sum can follow the last compare, and the loop is held within four cycles.

3.3 Branch order and issue
--------------------------

Branches are issued in a fixed order, w of them in each cycle, as the following table
lists. L is ``EQ_LANES``.

============  =================================================  ==============  ========  ==========
Step          Order                                              w               Groups G  Spacing P
============  =================================================  ==============  ========  ==========
8PSK, free    new state 0..7, then predecessor 0..7              L               64 / L,   G + 2
                                                                                 rounded
                                                                                 up
GMSK, free    bits d(n-1), d(n-2) of the new state, then new     4, or 2 at      16 / w    G + 1
              bit x, then oldest bit of the predecessor          L = 3
known         state 0..7                                         2               4         6
============  =================================================  ==============  ========  ==========

The spacing P is the number of cycles from the first group of a step to the first group of
the next. In every order a group holds branches of at most two new states, and the first
of them is the only one that can have begun in an earlier group. A GMSK step may start one
cycle before the exchange of the previous one, because its first two groups read only
states that the previous step finished in its first three groups.

3.4 Cycle count
---------------

A half takes 58 free and 3 known steps. From the cycle in which detect_valid is first seen
to the cycle of the last soft value, a burst takes

.. math::

   T = 2 (58 P + 18) + c

cycles, with P the free-step spacing, c = 24 for GMSK and c = 33 for 8PSK. The constant
covers the table load (6 cycles), the first sample, the pipeline, the last soft values and
the change of halves. The following table lists T for every legal lane count, as the unit
bench measured it.

=====  =========  =========  =========  =========
Lanes  GMSK P     GMSK T     8PSK P     8PSK T
=====  =========  =========  =========  =========
3      9          1,104      24         2,853
4      5          640        18         2,157
5      5          640        15         1,809
6      5          640        13         1,577
7      5          640        12         1,461
8      5          640        10         1,229
=====  =========  =========  =========  =========

At four lanes both burst times meet the limits that the requirements state for four lanes
(*bdec Specification*, section 2.2).

3.5 Sample reads
----------------

The equalizer requests samples 3 to 63 and 87 to 147 in order, and keeps up to three of
them (requested or held) in a queue. A step takes the oldest queued sample, and the next
request goes out once a step has taken its sample. Samples answer 7 cycles after the
request for GMSK and 13 cycles for 8PSK. 8PSK requests are kept at least 7 cycles apart.
A free 8PSK step takes at least 10 cycles, and the queue covers the three known steps of
6 cycles.

4 Ports
=======

The ports are listed in the following table. All of them are on the core clock.

=====================  ===  ==========  ===========================================================
Port                   Dir  Width       Meaning
=====================  ===  ==========  ===========================================================
clk                    in   1           core clock
rst_n                  in   1           core reset, asynchronous, active low
scan_en                in   1           test enable of the clock gates
detect_valid           in   1           detector result held
detect_ready           out  1           result taken, high for one cycle, 6 cycles after
                                        detect_valid is first seen
detect_modulation      in   1           0 GMSK, 1 8PSK
detect_tap_i, _q       in   5 x 13      taps h_0 to h_4, two's complement
detect_tsc             in   3           training-sequence code
sample_read_valid      out  1           sample request, from a register
sample_read_symbol     out  8           symbol n of the request, from a register
sample_valid           in   1           answer, 7 (GMSK) or 13 (8PSK) cycles after the request
sample_i, sample_q     in   13          derotated sample, two's complement
burst_abort            in   1           drop the burst in work
soft_valid             out  1           soft value present, from a register
soft_index             out  9           soft-bit index j
soft_value             out  4           soft value, two's complement -7..+7
soft_last              out  1           with the last value of the burst (j = 115 or 347)
=====================  ===  ==========  ===========================================================

The taps are read in the 6 cycles up to the transfer, and the modulation and the
training-sequence code at the transfer, while the detector holds them. Soft values have no
back-pressure. They come in increasing j, every j exactly once, at most three in any four
cycles. The equalizer takes the next detector result only after soft_last, and it requests
no sample after soft_last. The parameter ``EQ_LANES`` sets the lane count, from 3 to 8. The
module's default is 4, and ``bdec`` sets 3.

5 Clocks, reset and abort
=========================

The datapath runs on the core clock gated by ``clock_gate`` while a burst is in work. The
tap table has its own gate, open during the 6 cycles of its load, and the path metrics,
validity and survivors have one open only in a half start and an exchange, so none of
them needs a hold path. The burst control stays on the ungated clock.

A core reset returns the equalizer to idle with no soft value pending. Registers of the
datapath have no reset and are loaded for every burst before their results are used,
except the path state: survivors, path metrics and path flags are reset. The lanes load
on every datapath edge, also in the build and accept cycles before the first start, and
read the survivors there. Eight survivor bits only ever load 0 and are constants in the
netlist, and the reset makes the RTL agree with them before the first start.

burst_abort in any cycle of a burst returns the equalizer to idle in the next cycle. No
further soft value follows, and answers to requests made before the abort are ignored.
A detector result offered in the abort cycle starts no burst, because the detector drops
it at the same edge. The next detector result may come in the cycle after the abort.

6 Verification
==============

The unit bench ``tests/unit/equalizer`` runs the RTL against vectors from
``gen_vectors.py``, which draws bursts with ``modem.burst_samples``, detects and derotates
them with the burst path's model, and takes the expected soft values from
``model/equalizer.py``. It compares every soft value, its index and soft_last, checks the
spacing of 8PSK requests and the 6 cycles from detect_valid to detect_ready, and prints
the cycle count of every burst. The twenty-eight bursts are listed in the following table.

======  ===================================================================
Bursts  Content
======  ===================================================================
10      GMSK and 8PSK through random five-tap channels (power profile 1, 0.5,
        0.3, 0.15, 0.1), gain 0.3 to 3.5, noise 5 to 150 LSB per component
2       one of each modulation aborted after 300 and 700 cycles, the next
        burst offered in the following cycle
6       three of each modulation aborted in the table build, 1, 3 and 5
        cycles after detect_valid, in the first, third and fifth of the 6
        cycles of the table load, before detect_ready
6       one after each abort in the table build, offered in the following
        cycle, of the other modulation, gain 1 and noise 30 LSB
2       one of each modulation stopped by a core reset after 200 and 1,000
        cycles, no output active in reset, the next burst offered in the
        first cycle after the release
2       one of each modulation with random taps and samples over their full
        ranges, so that every limit is reached
======  ===================================================================

After the last burst the bench offers a result in the cycle of an abort and requires
that no request, transfer or soft value follows in 200 cycles.

``make -C tests/unit/equalizer`` runs the bench for 3, 4, 5, 6, 7 and 8 lanes, and
``make unit`` runs it through ``tests/unit/equalizer/run.sh``, which also runs it on vectors
with one expected value altered and requires that run to fail. Every run passed with every
soft value equal to the model, and the cycle counts are those of section 3.4. With one
expected value altered, the run reported the mismatch and failed, and with the 8PSK request
spacing cut to 6 cycles in a copy of the RTL, the spacing check failed. With the build
index not cleared on an abort, every burst after an abort in the table build took the
result 2 to 5 cycles after detect_valid and failed on its soft values at every lane count.
``verilator --lint-only -Wall`` reports one warning, SYNCASYNCNET on ``rst_n``, because
the simulation-only checks read the asynchronous reset as a condition.

No gate-level simulation or timing sign-off of the equalizer alone was run. The equalizer
is covered at the top by the runs of *bdec Test Plan*, section 4.

7 Size and timing
=================

A synthesis of the equalizer alone with Yosys against the typical SG13G2 library gives the
figures in the following table. They are estimates before scan insertion, placement and
sizing. The flow's synthesis of the whole block is given in *bdec Specification*, section
6.1.

=====  ======  ==========  =====================
Lanes  Cells   Flip-flops  Cell area (um2)
=====  ======  ==========  =====================
3      8,765   1,162       141,724
4      10,170  1,237       159,252
8      15,500  1,537       233,924
=====  ======  ==========  =====================

At four lanes the lanes take 1,167 cells each, the compare and survivors 1,989, the soft
values 1,302, the tap table 991 and the control 938. A quick placement at the slow corner
(1.08 V, 125 C) with ideal clocks, fanout repair and no sizing left a worst setup slack of
0.46 ns at 9.615 ns with 0.3 ns uncertainty, in the distance stage. Sizing closed every
path. Scan, clock tree, OCV and wires after routing were not part of this check.
