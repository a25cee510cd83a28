=================================================
Run record: sixth pass, RTL of 657b234 to GDS
=================================================

:Date:     2026-12-21
:Commit:   657b234 (RTL), flow of 43fd636
:Stages:   ``make route NUM_CORES=8`` and ``make gds NUM_CORES=8`` from
           synthesis to GDS in ``build/flow`` (run 29), then
           ``make signoff RECORD=1 NUM_CORES=8`` on it (run 30)

1 Purpose
=========

Run 27 left two sign-off items: the RTL proof's random runs (138
differences in the equalizer lanes' carry-save registers) and the clock slew
of one pin. Reading the RTL through Yosys for unknown values showed that
the equalizer's sample queue (three words, a 2-bit read pointer) and the tap
table's selection (five taps, a 3-bit load index) read past their ends for
the unused codes. The carry-save registers load from the issue registers,
whose next state reads the queue, one edge later. 657b234 reads the last
entry for those codes. 43fd636 adds the clock slew rule of run 28 to both
ECO rounds. This pass takes both through the whole flow for sign-off.

2 Results
=========

+--------------------------+------------------------------------------------+
| Stage                    | Figures                                        |
+==========================+================================================+
| Synthesis                | 48,725 cells, 43,409 logic cells, 9,008 flops; |
|                          | 97 s                                           |
+--------------------------+------------------------------------------------+
| Placement                | 58,872 cells, 54.8%, setup +0.011 ns (worst    |
|                          | ``u_equalizer/u_tap_table/difference[12]``);   |
|                          | 263 s                                          |
+--------------------------+------------------------------------------------+
| Clock tree               | clk mean 2.996 ns at slow, spread 0.750 ns;    |
|                          | fe_clk 2.251 ns, 0.241 ns; 722 and 14 hold     |
|                          | buffers; 30 of 32 macro groups lead by 0.75 to |
|                          | 0.9 ns at slow (``u_di1`` and ``u_di5`` BIST   |
|                          | at 0.905 and 0.902 ns); 188 s                  |
+--------------------------+------------------------------------------------+
| Global route             | no overflow; setup -0.423 ns on estimates      |
|                          | (TNS -3.864 ns, detector to tap table);        |
|                          | 63,510 cells, 55.8%; 630 s                     |
+--------------------------+------------------------------------------------+
| Detailed route           | no violation; 1,591 s                          |
+--------------------------+------------------------------------------------+
| Routed, sign-off         | setup clean, hold -0.257 ns at slow and        |
| extraction               | -0.151 ns at fast                              |
+--------------------------+------------------------------------------------+
| First ECO round          | 65 port buffers, 82 far clock sinks, no clock  |
|                          | pin over 0.2 ns of slew, 12 macro outputs      |
|                          | buffered at the pin, 17 macro clock pins       |
|                          | trimmed, 3 repair and 163 hold buffers; two    |
|                          | antenna rounds, none left; after it setup      |
|                          | clean, hold -0.187 ns at slow and -0.043 ns at |
|                          | fast; 1,830 s                                  |
+--------------------------+------------------------------------------------+
| Second ECO round         | 2 clock pins over 0.2 ns of slew at slow       |
|                          | buffered (``u_di1/read_late`` 0.217 ns and     |
|                          | ``u_di1/write_q`` 0.215 ns), 6 macro clock     |
|                          | pins trimmed again, 57 hold buffers; two       |
|                          | antenna rounds, none left; after it setup and  |
|                          | hold clean at slow and fast; 1,874 s           |
+--------------------------+------------------------------------------------+
| Final                    | 63,939 cells, 1.228 mm2, 55.8%; 35 of 36 macro |
|                          | clock pins lead by 0.75 to 0.9 ns at slow;     |
|                          | 88 s                                           |
+--------------------------+------------------------------------------------+

The first ECO round was started once with a lead trim that timed each pin
again after every change (run 28); it was stopped and started again with the
trim of run 26, and only the second start is counted above.

The final stage's lead report on sign-off's extraction::

    macro clock pins: 35 of 36 lead by 0.75 to 0.9 ns at slow, 0 lag at slow or fast

Outside the window is ``u_bb0`` ``B_CLK`` at 0.503 ns (0.268 ns at fast).
Hold at the macro inputs is met: the worst is +0.038 ns at fast
(``u_di3/u_macro/A_DIN[16]``) and +0.094 ns at slow
(``u_bb3/u_macro/A_DIN[0]``).

The worst path at global route runs from the blind detector's fit decision
through the tap selection of the tap table into ``total[13]``; on sign-off's
extraction after routing it has no violation.

3 Sign-off (run 30)
===================

``make signoff RECORD=1 NUM_CORES=8`` at 43fd636 (RTL of 657b234) judged
this GDS::

    FAIL  clocks       24 of 25 items passed, 456 s
            fail pending/slew/*: nothing fails under the pending row bdec:clocks:slew/*: remove the row
    OPEN  rtl          6 of 7 items passed, 1414 s
            fail random: 137 differences from the RTL in 64 random runs of 20000 cycles: u_equalizer.g_lane[0].u_lane.redundant_i[10] in cycle 623, ...
            note: not a full proof: 1 of 31220 compare points rest on 20000 random cycles (u_softbit_writer.burst_row_base[0])
    SIGNOFF FAIL bdec (not signed off): 27 passed; failed: clocks; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

The clock slew is met in every mode: the worst register clock pin is
``u_bb1/write_q`` at 109.7 ps at typical against 150 ps, and
``u_blind_detector/detect_tsc[1]`` is no longer over. clocks failed only
because the pending row of run 27 had nothing left under it; the row was
removed, and ``signoff run --only clocks`` on the same database (run 31)
gives the verdict of the check without it.

Setup slack is +0.172 ns in ``func`` and ``bist`` at slow (``u_viterbi_acs``
branch to path metric) and +8.894 ns in ``shift``; hold slack is +0.038 ns
at fast (``u_di3/u_macro/A_DIN[16]``) and +0.061 ns at slow. DRC (590
rules) has no marker, LVS passes with 316,949 instances, and antenna,
routing, electrical, equivalence, gate simulation, coverage (99.2% of
lines, 98.7% of branches), mutants (28 of 30, 16 of 20), crossings,
structure, placement, macros and grid pass. The drop is 7.88 mV (0.66%) on
VSS and 6.40 mV on VDD at the memory BIST power of 118.67 mW.

The project's own steps all passed (``signoff: 6 passed, 1 failed``, the
failure being the sign-off run itself):

- floorplan and scan targets: 55.8% of the core, aspect 1.600, 8 chains
  (7 on ``clk``, 1 on ``fe_clk``), 9,000 scan flops;
- scan shift through all eight chains on the final netlist, 0 errors;
- four-state reset check: 431 cycles of ``out_valid``, ``out_last``,
  ``bist_done`` and ``bist_fail`` with no unknown, on the synthesized and
  the final netlist;
- grid check of memory BIST at 1.25 times 118.67 mW: worst drop 8.00 mV on
  VDD and 9.85 mV on VSS against 24 mV, taps 19.17 to 29.59 mA (123.62 mA
  in all, as from the power), worst wire a Metal1 rail at 65.5% of 70% of
  its limit, worst via 13.7%;
- sustained MCS-9 workload: 27.54 mW, drop 5.79 mV on VSS and 4.23 mV on
  VDD; its grid check at 1.25 times: 7.24 mV on VSS, 5.29 mV on VDD, taps
  3.28 to 7.61 mA.

4 Not met
=========

- The random runs still differ from the RTL in the lanes' carry-save
  registers: 137 differences, first in cycle 623 (138 in runs 25 and 27).
  Holding the queue and tap reads inside their range did not remove them,
  so the reading that led to 657b234 does not hold; the cause is not
  found. In runs 25, 27 and 30 the first difference falls between cycles
  619 and 631, and the registers that the report names differ first in the
  same cycle.
- ``u_bb0`` ``B_CLK`` leads its registers by 0.503 ns at slow, outside the
  R6 window of 0.75 to 0.9 ns (35 of 36 pins inside). The first round
  found it at 0.668 ns and took out one delay cell counted at 0.33 ns; the
  second found it at 1.046 ns and added one, and it ended at 0.503 ns. Both
  changes sit in front of the pin buffer, at the far end of the branch
  wire, where a delay cell's input slew and the wire that a removal hands
  on make the real delay differ from the estimate (as in run 28). A delay
  cell behind the pin buffer, where the slew is sharp, was not tried in
  this pass; run 32 tries it (``2026-12-21-lead-trim-behind.rst``).

5 Clocks alone (run 31)
=======================

``signoff run signoff/bdec.toml --only clocks -j 4 --out
build/signoff/clocks30`` on the same database, with the clock slew row
removed from the pending list::

    PASS  clocks       24 of 24 items passed, 462 s
    SIGNOFF PARTIAL bdec (not signed off): 1 passed; not run: lock, design, ...

With this, rtl's random runs are the only sign-off item left open on this
GDS.
