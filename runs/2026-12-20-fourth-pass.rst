===================================================
Run record: fourth pass of the frozen RTL to GDS
===================================================

:Date:     2026-12-20
:Commit:   RTL of 82497fc, clock tree of 2a2295c, ECO of 7f05b30
:Stages:   ``make gds FLOW_BUILD=build/flow_new NUM_CORES=8`` from synthesis
           to the routed database (run 23); both ECO rounds, the final stage
           and the GDS with ``NUM_CORES=6`` from a copy of its routed
           database, which then became ``build/flow``

1 Purpose
=========

The run takes the RTL of 82497fc, in which the equalizer's known-step read
stays inside its three bits, through the whole flow with the clock wire
estimate and lead trim of the clock tree (2a2295c) and with both ECO rounds,
macro output buffers and the lead trim on sign-off's extraction (7f05b30).
Its GDS is the one that ``make signoff`` judges in run 25.

The first attempt at the ECO rounds of this routed database stopped at the
end of its first round, with ``Error: eco.tcl, 264 extra characters after
close-quote``: the script had been edited while the stage ran, and OpenROAD
reads its script as it goes. The rounds were run again from the routed
database, with the script unchanged until they had finished.

2 Results
=========

+--------------------------+------------------------------------------------+
| Stage                    | Figures                                        |
+==========================+================================================+
| Synthesis                | 49,037 cells, 43,606 logic cells, 9,018 flops; |
|                          | 124 s                                          |
+--------------------------+------------------------------------------------+
| Placement                | 59,073 cells, 54.8%, setup -0.535 ns (one      |
|                          | puncture path of the block decoder); 1,028 s   |
+--------------------------+------------------------------------------------+
| Clock tree               | clk mean 3.149 ns at slow, spread 0.966 ns;    |
|                          | fe_clk 2.265 ns, 0.266 ns; 756 and 13 hold     |
|                          | buffers; all 32 macro groups lead by 0.785 to  |
|                          | 0.889 ns at slow and 0.302 to 0.401 ns at fast;|
|                          | setup -0.224 ns, hold clean; 1,016 s           |
+--------------------------+------------------------------------------------+
| Global route             | no overflow; setup -0.158 ns (TNS -1.188 ns),  |
|                          | hold -0.147 ns at slow and -0.144 ns at fast;  |
|                          | 63,856 cells, 55.9%; 629 s                     |
+--------------------------+------------------------------------------------+
| Detailed route           | no violation; 31 diodes, 3 antenna nets left   |
|                          | for the ECO; 2,197 s                           |
+--------------------------+------------------------------------------------+
| Routed, sign-off         | setup -0.388 ns (TNS -0.575 ns), hold -0.229 ns|
| extraction               | at slow and -0.158 ns at fast; 20 of 36 macro  |
|                          | clock pins lead by 0.75 to 0.9 ns at slow      |
|                          | (0.457 to 1.141 ns), none lags                 |
+--------------------------+------------------------------------------------+
| First ECO round          | 65 port buffers, 93 far clock sinks, 10 macro  |
|                          | outputs buffered at the pin, 14 macro clock    |
|                          | pins trimmed, 8 repair and 213 hold buffers;   |
|                          | two antenna rounds (8 nets, then 1, then none);|
|                          | after it setup clean, hold -0.014 ns at slow;  |
|                          | 2,231 s                                        |
+--------------------------+------------------------------------------------+
| Second ECO round         | one macro clock pin trimmed again (``u_di4``   |
|                          | ``A_CLK``, 0.745 ns), 39 hold buffers, no      |
|                          | antenna net; after it setup and hold clean at  |
|                          | slow and fast; 944 s                           |
+--------------------------+------------------------------------------------+
| Final                    | 64,323 cells, 1.236 mm2, 55.9%; 35 of 36 macro |
|                          | clock pins lead by 0.75 to 0.9 ns at slow      |
+--------------------------+------------------------------------------------+

The final stage's lead report on sign-off's extraction::

    u_di4/A_CLK            clk           141      0.936      0.809      0.403      0.357
    macro clock pins: 35 of 36 lead by 0.75 to 0.9 ns at slow, 0 lag at slow or fast

The leads at slow run from 0.762 to 0.890 ns, apart from ``u_di4`` ``A_CLK``,
which the second round's trim took from 0.745 ns to 0.936 ns (one delay
cell out, one in); the lead at fast is 0.294 ns or more. Hold at the macro
inputs, the five worst of each clock::

    hold at the macro inputs, slow corner
    u_tb/u_macro/A_DIN[26] (RM_IHPSG13_1P_1024x64_c2_bm_bist)    3.322    3.456    0.134 (MET)
    u_bb1/u_macro/A_DIN[20] (RM_IHPSG13_2P_1024x32_c2_bm_bist)    2.476    2.568    0.093 (MET)
    hold at the macro inputs, fast corner
    u_di7/u_macro/A_BIST_ADDR[4] (RM_IHPSG13_1P_1024x64_c2_bm_bist)    1.369    1.420    0.051 (MET)
    u_bb0/u_macro/A_DIN[16] (RM_IHPSG13_2P_1024x32_c2_bm_bist)    0.990    1.043    0.053 (MET)

3 Sign-off (run 25)
===================

``make signoff RECORD=1 NUM_CORES=8`` at 7f05b30 judged this GDS::

    FAIL  rtl          6 of 7 items passed, 1412 s
            fail random: 138 differences from the RTL in 64 random runs of 20000 cycles: u_equalizer.g_lane[0].u_lane.redundant_i[14] in cycle 631, ...
            note: not a full proof: 11 of 31245 compare points rest on 20000 random cycles (u_equalizer.u_acs.closing_known[0], u_equalizer.u_acs.closing_known[1], u_equalizer.u_acs.survivor[0] and 8 more)
    PASS  drc          3 of 3 items passed, 1419 s
    PASS  lvs          11 of 11 items passed, 1446 s
    SIGNOFF FAIL bdec (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record
    signoff: 6 passed, 1 failed

Every other check passed: setup +0.146 ns (``func`` and ``bist`` at slow),
hold +0.040 ns (fast) and +0.060 ns (slow) in every mode, capacitance and
slew, antenna, clocks, IR drop (8.39 mV, 0.70%, at the memory BIST power of
118.85 mW), equivalence with the synthesis netlist, and the register proof
(every register's next state, clock and reset). The project's own steps
passed: floorplan and scan targets (55.9%), scan shift through all eight
chains, the four-state reset check, and the grid check at 1.25 times both
peak workloads:

+------------------------+---------------------+---------------------+
| Figure                 | Memory BIST         | Sustained MCS-9     |
+========================+=====================+=====================+
| Power                  | 118.85 mW           | 27.76 mW            |
+------------------------+---------------------+---------------------+
| Drop (sign-off ``ir``) | 8.39 mV             | 6.27 mV             |
+------------------------+---------------------+---------------------+
| Drop at 1.25 times,    | 8.65 mV, 10.49 mV   | 5.94 mV, 7.84 mV    |
| VDD and VSS            |                     |                     |
+------------------------+---------------------+---------------------+
| Taps                   | 19.17 to 29.63 mA   | 3.30 to 7.66 mA     |
+------------------------+---------------------+---------------------+
| Worst wire, via        | 74.8%, 15.8% of 70% | 75.1%, 15.8% of 70% |
|                        | of the limit        | of the limit        |
+------------------------+---------------------+---------------------+

4 Not met
=========

The random runs of the RTL proof still differ from the RTL in the lanes'
carry-save registers, now first in cycle 631, although 82497fc removed the
unknown bit that every lane loaded in the drain of a first half. Run 24,
which compared run 18's netlist with the RTL of 82497fc, had no random-run
difference, but its register proof failed on 44 registers and it did not
pair 40 others, so it does not show which runs the two cases share. The
proof leaves 11 registers undecided (``closing_known[1:0]``, eight
``survivor`` bits and ``burst_row_base[0]``), whose only value once loaded
is 0; the flow keeps every flop, so they start each random run at a value of
their own. That they feed the differences is the likely cause, not yet
shown by sign-off. A differential simulation of the equalizer alone, with
the RTL read as the proof reads it and the netlist from the flow's synthesis,
traced the lanes' differences to ``survivor[0]`` and ``survivor[1]`` starting
at 1, and found none once these flops start at 0; it did not reproduce the
cycle, 631, at which sign-off saw the first difference. 18974de stores only the
bit of ``closing_known`` that can be 1 and writes the constant phase bits as
constants; in the same simulation no netlist flop then sits on an RTL
constant and no difference is left. ``burst_row_base[0]`` is not covered by
that change and was not simulated. Its pass and sign-off (runs 26 and 27) removed those
registers from the netlist, but the same 138 differences stayed.
