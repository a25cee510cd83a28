=================================================
Run record: trial of the second ECO round
=================================================

:Date:     2026-12-20
:Commit:   the second round of 0ac1311, run by hand on a copy of run 18's
           ``6_4_eco.odb`` in a build folder of its own, six threads
:Command:  ``flow/extract.tcl``, then ``ECO_ROUND=2 openroad flow/eco.tcl``

1 Purpose
=========

Run 19 left two hold endpoints 1 and 7 ps short and one macro output 3 fF over
its capacitance limit after the first ECO round. The trial shows what the
second round does to them before it is judged by sign-off.

2 Results
=========

The round repaired on its own extraction of the first round's result::

    [INFO RSZ-0036] Found 2 capacitance violations.
    [INFO RSZ-0038] Inserted 2 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 21 hold buffers.
    ECO: 23 new or resized cells, 46 nets touched, 23 wires removed

After rerouting and extracting again, it reported::

    after the ECO
    slow setup: no violation
    slow hold: no violation
    fast setup: no violation
    fast hold: no violation
    u_bb0/u_macro/B_DOUT[12]                0.06    0.07   -0.00 (VIOLATED)
    [INFO ANT-0002] Found 1 net violations.

The round cleared the hold misses in the flow's own timing, which uses
sign-off's extraction. The output of ``u_bb0`` still drives 0.07 pF against
0.064 pF, and the antenna round of the reroute left one net over its ratio.
Extraction and the round took about 25 minutes together.

3 Not done
==========

The trial's database was not taken through the final stage and sign-off. The
capacitance miss needs a buffer next to the macro pin, which the 40 um halo
keeps out, and the antenna net one more repair round.
