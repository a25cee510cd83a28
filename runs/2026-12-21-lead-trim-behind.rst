==============================================================
Run record: lead trim behind the pin buffer, ECO of run 29
==============================================================

:Date:     2026-12-21
:Commit:   2cc8d08 (RTL of 657b234)
:Stages:   both ECO rounds, final stage and GDS (``make gds
           FLOW_BUILD=build/flow_r6b NUM_CORES=8`` on a copy of run 29's
           folder, from its routed database and extraction; run 32), then
           ``make signoff RECORD=1 NUM_CORES=8`` with that folder as
           ``build/flow`` (run 33)

1 Purpose
=========

Run 29 left ``u_bb0`` ``B_CLK`` at a lead of 0.503 ns at slow, outside the
window of review finding R6 (0.75 to 0.9 ns). The first ECO round had found
the pin at 0.668 ns and taken out a tree delay cell; the second found it at
1.046 ns and added a ``sg13g2_dlygate4sd1_1`` counted at 0.25 ns in front
of the pin buffer, at the far end of the branch wire, and the pin came out
0.54 ns later. 2cc8d08 puts the trim's delay cells behind the pin buffer,
between it and the macro pin, where the input slew is the buffer's, and
takes the trim's own cells out there first. Nothing else changed.

2 Results
=========

+--------------------------+------------------------------------------------+
| Stage                    | Figures                                        |
+==========================+================================================+
| First ECO round          | as in run 29: 65 port buffers, 82 far clock    |
|                          | sinks, no clock pin over 0.2 ns of slew, 12    |
|                          | macro outputs buffered, 17 macro clock pins    |
|                          | trimmed (cells now behind the pin buffer), 3   |
|                          | repair and 159 hold buffers; two antenna       |
|                          | rounds; after it setup clean, hold -0.187 ns   |
|                          | at slow and -0.043 ns at fast; 1,624 s         |
+--------------------------+------------------------------------------------+
| Second ECO round         | 2 clock pins over 0.2 ns of slew buffered, 6   |
|                          | macro clock pins trimmed again (``u_bb0``      |
|                          | ``B_CLK`` from 1.046 ns), 77 hold buffers; one |
|                          | antenna round; after it setup and hold clean   |
|                          | at slow and fast; 1,100 s                      |
+--------------------------+------------------------------------------------+
| Final                    | 63,952 cells, 1.228 mm2, 55.9%; 36 of 36 macro |
|                          | clock pins lead by 0.752 to 0.896 ns at slow;  |
|                          | 112 s                                          |
+--------------------------+------------------------------------------------+

The final stage's lead report on sign-off's extraction::

    u_bb0/B_CLK            clk            44      0.805      0.649      0.329      0.265
    macro clock pins: 36 of 36 lead by 0.75 to 0.9 ns at slow, 0 lag at slow or fast

Every pin leads by 0.241 ns or more at fast. Hold at the macro inputs is
met: the worst is +0.021 ns at fast and +0.037 ns at slow, both at
``u_di4/u_macro/A_BIST_ADDR[0]`` (run 29: +0.038 ns at fast).

3 Sign-off (run 33)
===================

``make signoff RECORD=1 NUM_CORES=8`` at 2cc8d08 judged this GDS::

    PASS  clocks       24 of 24 items passed, 754 s
    PASS  lvs          11 of 11 items passed, 1342 s
    PASS  drc          3 of 3 items passed, 1375 s
    OPEN  rtl          6 of 7 items passed, 1382 s
            fail random: 137 differences from the RTL in 64 random runs of 20000 cycles: u_equalizer.g_lane[0].u_lane.redundant_i[10] in cycle 623, ...
    SIGNOFF OPEN bdec (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

Setup slack is +0.172 ns at slow (+8.894 ns in ``shift``). Hold slack is
+0.021 ns at fast and +0.037 ns at slow, both in ``bist`` at
``u_di4/u_macro/A_BIST_ADDR[0]``; in ``func`` +0.025 ns at fast and +0.061
ns at slow. Clock slew is 113.52 ps at worst (``u_bb1/write_q``). DRC has
no marker, LVS compares 316,951 instances. The drop is 7.88 mV (0.66%) on
VSS and 6.41 mV on VDD at the memory BIST power of 118.64 mW; the sustained
MCS-9 workload takes 27.51 mW with 5.79 mV of drop.

The project's own steps all passed (``signoff: 6 passed, 1 failed``, the
failure being the sign-off run itself, whose verdict is OPEN): floorplan and
scan targets (55.9%, 9,000 scan flops in 8 chains), scan shift through all
eight chains, the four-state reset check (431 cycles, no unknown control
output), and the grid checks at 1.25 times both workloads (BIST: 8.01 mV on
VDD and 9.85 mV on VSS, taps 19.17 to 29.58 mA, worst wire 65.6% and via
13.8% of 70% of the limit; sustained: 5.30 and 7.24 mV).

4 Not met
=========

- The random runs of rtl: 137 differences, as in run 30 (the netlist's
  logic is that of run 29 apart from the ECO cells).
- Hold margin at the macro inputs fell from +0.038 ns to +0.021 ns at fast;
  it is met.
