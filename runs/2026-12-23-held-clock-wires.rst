=============================================================
Run record: held clock wires in the ECO rounds
=============================================================

:Date:     2026-12-23
:Commit:   6c7e6f6+ (the clock wire check and hold of this record)
:Stages:   run 52: clock wiring of run 48's routed stages; runs 53 and 54:
           the first ECO round at 117 MHz on a copy of run 48's routed
           database, three threads

1 Purpose
=========

The antenna ECO of release 1.1 gave new wire to clock nets that it had not
edited, and one macro clock pin (``u_di6`` ``A_CLK``) left the lead window of
review finding R6. The ECO rounds of the flow route the same way. Run 52
measures how many clock nets each round rewired without an edit, and runs 53
and 52 try the round with every unedited clock net held.

2 Run 52: clock wiring of run 48
================================

``make clock-wires FLOW_BUILD=<run 48's flow folder> CLOCK_TABLES=build/clock_wires_release``
wrote a table of every clock net's wire and pins for each routed stage and
compared the stages one after the other. A net counts as edited when it is
new or gone, or when its pins or their cells' masters or places changed. The
command failed, as it should on these databases:

::

   6_3_route to 6_4_eco: 3063 clock nets, 137 edited on purpose (40 of them with new wire), 284 with new wire that were not edited
   FAIL: 6_3_route to 6_4_eco: 284 clock nets changed wire without an edit
   6_4_eco to 6_5_eco: 3067 clock nets, 7 edited on purpose (3 of them with new wire), 244 with new wire that were not edited
   FAIL: 6_4_eco to 6_5_eco: 244 clock nets changed wire without an edit
   6_5_eco to 6_6_eco: 3068 clock nets, 2 edited on purpose (1 of them with new wire), 126 with new wire that were not edited
   FAIL: 6_5_eco to 6_6_eco: 126 clock nets changed wire without an edit
   6_6_eco to 6_final: 3068 clock nets, 0 edited on purpose (0 of them with new wire), 0 with new wire that were not edited
   PASS

The nets that the rounds edited on purpose are the far-sink buffers (78 new
nets in the first round), the lead trims (16, 4 and 1 new delay-cell nets, and
the pin nets that they were put on) and the leaf nets of moved or resized
cells. Of the rewired nets without an edit, 173, 143 and 86 were leaf nets of
the tree (``clknet_*``), and the rest were clock gate outputs, delay-cell nets
of the tree and trunk nets. The path to ``u_di6`` ``A_CLK`` lost
``clock_trunk_B_3_net`` in the second round and ``clock_branch_25_net`` in the
third. The same count gives 107 rewired clock nets between run 48's final
database and the antenna ECO's.

Spot checks of the check itself: a missing table and a table with an
unreadable line each gave FAIL and exit status 1, and the pair of identical
stages (third round to final) gave PASS.

3 Run 53: the held nets stopped the router
==========================================

Every clock net that kept its wire was made a special net, with its wire
copied into special wires and set aside. The repair was the same as in run 54
(section 4). The detailed router read the 2,918 held nets and the two supplies
as 2,920 special nets, ran pin access (18 min 28 s) and then stopped on the
global-route guides of the held nets:

::

   [ERROR DRT-0218] Guide is not connected to design for net bist_clk
   [ERROR DRT-0218] Guide is not connected to design for net clk

It gave this error for 379 nets, after 1,420 s in all. The router joins a
net's guides to its pins, and a special net has none for it. The hold now
clears the guides of every held net.

4 Run 54: the first round with held clock wires
===============================================

The same round again with the guides of the held nets cleared. Before the
round, the extraction of run 48's routed database gave at 117 MHz:

::

   slow setup: worst -1.133 ns, total -65.098 ns
   slow hold: worst -0.031 ns, total -0.057 ns
   fast hold: worst -0.084 ns, total -0.606 ns

The repair made the same edits as in run 53: 63 port buffers, 78 far-sink
buffers, 17 macro output buffers, 17 macro clock pins trimmed, 20 buffers
from repair_design, 132 cells resized with 108 pin swaps, and 146 hold
buffers. Setup repair ended at -0.465 ns with 6 endpoints left on its own
count (``u_equalizer/u_tap_table/entry_i[2]``), hold repair at +0.050 ns.

::

   ECO: 457 new or resized cells, 894 nets touched, 554 wires removed
   held wires of 2918 nets

The router read the held nets without an error this time. Pin access took
15 min 48 s, and the optimization passes left these violation counts, against
run 48's first round on the same database at 104 MHz:

+------------+--------+--------+
| Pass       | Run 54 | Run 48 |
+============+========+========+
| 0          | 5,031  | 3,096  |
+------------+--------+--------+
| 1          | 2,803  | 2,069  |
+------------+--------+--------+
| 2          | 2,775  | 2,037  |
+------------+--------+--------+
| 3          | --     | 14     |
+------------+--------+--------+

The run was stopped by hand after 3,363 s, in the third pass, for lack of
time. It wrote no database, and the clock wire check at the end of the round
did not run. Whether the router keeps the held wires, whether the passes
converge with the held shapes in place (pass 2 removed fewer violations than
in run 48), and the round's timing on extracted wire are therefore not
known. The next step is the same run to its end.

5 Not run
=========

The second and third rounds and the final stage have not run with the hold
or the check. No round of this change has extracted timing after routing, and
sign-off has not run.
