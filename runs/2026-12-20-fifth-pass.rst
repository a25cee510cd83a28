=================================================
Run record: fifth pass, RTL of 18974de to GDS
=================================================

:Date:     2026-12-20
:Commit:   18974de (flow of 7f05b30)
:Stages:   ``make gds FLOW_BUILD=build/flow_next NUM_CORES=8`` from synthesis
           to GDS (run 26), then ``make signoff RECORD=1 NUM_CORES=8`` with
           that folder as ``build/flow`` (run 27)

1 Purpose
=========

Run 25 left one sign-off item open, the RTL proof's random runs. A
differential simulation of the equalizer traced their differences to
``closing_known[1:0]`` and eight ``survivor`` bits, which only ever load 0:
the proof's reading of the RTL holds them constant, while the flow kept them
as flops that start each random run at a value of their own. 18974de stores
only the known phase bit that can be 1, and this pass takes that RTL through
the whole flow for sign-off.

2 Results
=========

+--------------------------+------------------------------------------------+
| Stage                    | Figures                                        |
+==========================+================================================+
| Synthesis                | 48,571 cells, 43,286 logic cells, 9,008 flops  |
|                          | (10 fewer than run 23)                         |
+--------------------------+------------------------------------------------+
| Placement                | 58,712 cells, 54.8%, setup +0.085 ns; 325 s    |
+--------------------------+------------------------------------------------+
| Clock tree               | clk mean 3.183 ns at slow, spread 0.423 ns;    |
|                          | fe_clk 2.260 ns, 0.259 ns; 744 and 11 hold     |
|                          | buffers; all 32 macro groups lead by 0.773 to  |
|                          | 0.890 ns at slow; setup and hold clean; 180 s  |
+--------------------------+------------------------------------------------+
| Global route             | no overflow; setup -0.097 ns (TNS -0.434 ns),  |
|                          | hold -0.480 ns at slow and -0.332 ns at fast   |
|                          | (hold repair stopped with RSZ-0064 at a macro  |
|                          | input); 63,592 cells, 55.8%; 1,712 s           |
+--------------------------+------------------------------------------------+
| Detailed route           | no violation, no antenna net; 1,885 s          |
+--------------------------+------------------------------------------------+
| Routed, sign-off         | setup clean, hold -0.225 ns at slow and        |
| extraction               | -0.188 ns at fast                              |
+--------------------------+------------------------------------------------+
| First ECO round          | 66 port buffers, 89 far clock sinks, 14 macro  |
|                          | outputs buffered at the pin, 23 macro clock    |
|                          | pins trimmed (leads 0.326 to 1.124 ns before), |
|                          | 6 repair and 133 hold buffers; one antenna     |
|                          | round (7 nets, then none); after it setup      |
|                          | clean, hold -0.080 ns at slow and -0.036 ns at |
|                          | fast; 2,142 s                                  |
+--------------------------+------------------------------------------------+
| Second ECO round         | 8 macro clock pins trimmed again, 74 hold      |
|                          | buffers; two antenna rounds, none left; after  |
|                          | it setup and hold clean at slow and fast;      |
|                          | 1,888 s                                        |
+--------------------------+------------------------------------------------+
| Final                    | 64,007 cells, 1.231 mm2, 55.9%; 31 of 36 macro |
|                          | clock pins lead by 0.75 to 0.9 ns at slow      |
+--------------------------+------------------------------------------------+

The final stage's lead report on sign-off's extraction::

    macro clock pins: 31 of 36 lead by 0.75 to 0.9 ns at slow, 0 lag at slow or fast

Outside the window at slow are ``u_bb3`` ``A_CLK`` (0.691 ns; the trim found
no delay cell in front of its pin buffer to take out), the two BIST pins of
``u_bb0`` (0.744 ns), and ``u_di5`` ``A_CLK`` (1.148 ns) and ``A_BIST_CLK``
(0.988 ns), which the second round's trim overshot. Every pin leads by
0.215 ns or more at fast. Hold at the macro inputs is met: the worst is
+0.047 ns at fast (``u_bb3/u_macro/B_ADDR[0]``) and +0.081 ns at slow.

3 Sign-off (run 27)
===================

``make signoff RECORD=1 NUM_CORES=8`` at 8371211 (RTL of 18974de) judged
this GDS::

    FAIL  clocks       21 of 24 items passed, 618 s
            fail slew/func/typ_1p20V_25C: 173.68 ps (at most 150), u_blind_detector/detect_tsc[1]$_DFFE_PP_/CLK; 1 of 8759 pins over
    OPEN  rtl          6 of 7 items passed, 1393 s
            fail random: 138 differences from the RTL in 64 random runs of 20000 cycles: u_equalizer.g_lane[0].u_lane.redundant_i[14] in cycle 619, ...
            note: not a full proof: 1 of 31220 compare points rest on 20000 random cycles (u_softbit_writer.burst_row_base[0])
    PASS  drc          3 of 3 items passed, 1402 s
    PASS  lvs          11 of 11 items passed, 1429 s
    SIGNOFF FAIL bdec (not signed off): 27 passed; failed: clocks; open: rtl

Setup slack is +0.329 ns and hold slack +0.047 ns (fast) and +0.079 ns
(slow); the drop is 7.71 mV (0.64%) at the memory BIST power of 118.80 mW.
All six of the project's own steps passed: the floorplan and scan targets,
the scan shift through all eight chains, the four-state reset check, and the
power, drop and grid checks of both peak workloads (``signoff: 6 passed, 1
failed``, the failure being the sign-off run itself).

4 Not met
=========

- The random runs still differ from the RTL in the same 138 carry-save
  registers, now first in cycle 619. The 10 equalizer registers that the
  differential simulation blamed are gone from the netlist (only
  ``burst_row_base[0]`` is left undecided), so that simulation's explanation
  does not hold at the block level, and the cause is not found.
- One clock pin, ``u_blind_detector/detect_tsc[1]``, has 173.68 ps of clock
  slew at typical against 150 ps; run 25's layout had none. It needs a
  buffer or a resized leaf driver in an ECO round, which was not run.
- Five macro clock pins are outside the lead window (above).
