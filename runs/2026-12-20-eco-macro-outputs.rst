=====================================================
Run record: both ECO rounds with macro output buffers
=====================================================

:Date:     2026-12-20
:Commit:   66d6260 (ECO of 66d6260 on the routed database of run 18, RTL of
           5c6fbc3); sign-off of the result at 82497fc
:Stages:   ``make gds`` from run 18's ``6_3_route.odb``, eight threads (run 21),
           then ``signoff run signoff/bdec.toml -j 6 --out build/signoff/run21``
           (run 24)

1 Purpose
=========

Run 19 left one macro output 3 fF over its capacitance limit and two hold
endpoints a few picoseconds short, and the trial of the second ECO round
(run 20) left the macro output at 0.07 pF and one antenna net. Run 21 takes
run 18's routed database through both ECO rounds of 66d6260: a buffer on the
nearest row outside the halo for every macro output above 75% of its 64 fF
limit, and antenna repair repeated until no net breaks the ratio. Run 24
judges the result.

2 Diagnosis
===========

In run 20 the net of ``u_bb0/u_macro/B_DOUT[12]`` went from the pin at
(219.4, 392.8) um to a single ``sg13g2_buf_8`` (``u_bb0/wire13529``) at
(421.5, 436.8) um, 202 um along the macro edge::

    net cap 6.724879848948526e-14
    pin cap 8.160439927691176e-15

Of the 67.25 fF, 59 fF was wire. Repair had buffered the net, but the halo
rows above the pin were full and legalization moved the buffer along the edge,
so every round left the long wire on the macro pin. Of the 768 macro outputs,
five drove over 80% of the limit and ten over 75%.

3 Results
=========

+--------------------------+------------------------------------------------+
| Stage                    | Figures                                        |
+==========================+================================================+
| First round, before      | setup -0.474 ns, hold -0.429 ns at slow and    |
|                          | -0.159 ns at fast                              |
+--------------------------+------------------------------------------------+
| First round              | 61 port buffers, 51 far clock sinks, 12 macro  |
|                          | outputs buffered at the pin, 7 repair buffers, |
|                          | 278 hold buffers; 1,216 s                      |
+--------------------------+------------------------------------------------+
| First round, after       | setup clean, hold -0.003 ns at slow and        |
|                          | -0.007 ns at fast, no capacitance miss         |
+--------------------------+------------------------------------------------+
| Second round             | no macro output over 75%, 13 hold buffers; two |
|                          | antenna rounds (1 net, then none); 1,866 s     |
+--------------------------+------------------------------------------------+
| Second round, after      | setup and hold clean at slow and fast          |
+--------------------------+------------------------------------------------+
| Final                    | 66,490 cells, 1.267 mm2, 56.3%                 |
+--------------------------+------------------------------------------------+

The second round reported ``43 nets touched, 0 wires removed``: the nets on
its new hold buffers had no wire when the loop reached them, and the router
routed them from their new guides.

Run 24, the whole sign-off of the result, gave::

    PASS  drc          3 of 3 items passed, 1643 s
    PASS  lvs          11 of 11 items passed, 1461 s
    PASS  antenna      1 of 1 items passed, 178 s
    FAIL  electrical   28 of 29 items passed, 517 s
            fail pending/capacitance/*: nothing fails under the pending row bdec:electrical:capacitance/*: remove the row
    FAIL  slack        60 of 61 items passed, 520 s
            fail pending/hold/*: nothing fails under the pending row bdec:slack:hold/*: remove the row
    FAIL  rtl          5 of 7 items passed, 1753 s
            fail registers: 44 of 9033 registers' next states differ from the RTL: u_equalizer.issue_known[2], u_equalizer.issue_phase[2], ...
            fail pending/random: nothing fails under the pending row bdec:rtl:random: remove the row
    SIGNOFF FAIL bdec (not signed off): 27 passed; failed: rtl, slack, electrical

Setup slack is +0.105 ns and hold slack +0.042 ns (shift and functional modes
at fast), the worst of every mode and corner. The capacitance and hold misses
of run 19 are gone; their pending rows now fail only because nothing fails
under them. The netlist is run 18's, synthesized from the RTL before 82497fc,
while the register proof compares it with the RTL of 82497fc. Its
``points.txt`` lists 4 registers that differ (``issue_known[2]`` and
``issue_phase[2]``, ``[5]`` and ``[8]``, the registers behind the changed
read, which differ in states that the step count never reaches), the 40
``read_address_q`` registers of the four burst buffers as unmatched, and
``u_burst_reader.detector_base[0]`` and ``equalizer_base[0]`` as present only
in the RTL. Why the burst buffers' read addresses lost their partners was not
found. The random runs no longer differ from the RTL.

4 Not used
==========

This database does not carry the RTL of 82497fc, so its result is not the
release candidate. Run 23 takes that RTL through the whole flow.
