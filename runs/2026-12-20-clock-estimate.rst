=================================================
Run record: clock wire estimate and lead trim
=================================================

:Date:     2026-12-20
:Commit:   2a2295c (clock tree of 2a2295c on run 18's ``5_place.odb``)
:Stages:   ``make cts FLOW_BUILD=build/flow_r6``, four threads (run 22)

1 Purpose
=========

Review finding R6 asks for macro clock pins that lead their wrapper
registers by 0.75 to 0.9 ns at the slow corner and never lag. The tree of
run 18 met that for 20 of 32 groups in its own report, but its routed
database read quite other leads on sign-off's extraction. The run tests a
clock wire estimate taken from the routed layers, and a trim of the macro
groups after hold repair.

2 Diagnosis
===========

The final stage's lead report (66af125), run on run 18's final database
with its extraction, gave leads of 0.68 to 3.16 ns at slow::

    u_bb0    clk     B_CLK           45      3.163    ...
    u_di0    clk     A_CLK          142      1.643    ...
    macro clock pins: 10 of 36 lead by 0.75 to 0.9 ns at slow, 0 leads below zero

The tree had not changed between the clock tree and the final database:
``u_bb0`` ``B_CLK`` hangs on ``clock_branch_1`` at the root, (3,436, 1,209) um,
through one delay cell to its pin buffer at (331, 438) um. Its arrival was
4.37 ns with the clock tree's estimate and 1.61 ns on the extraction. The
branch net is 3.9 mm long; the extraction gives it 0.332 pF and 1.9 kohm,
about 0.49 ohm and 0.085 fF a micron, while the platform's clock figure is
2.49 ohm and 0.145 fF a micron. The router laid the 98 mm of branch wire 51%
on Metal5, 24% on Metal4, 18% on Metal3, 4% on Metal2 and 3% on TopMetal1.
So every long branch was estimated far too slow, and the balancing added
delay to the registers' trees that the routed macro branches did not have.

Legalization and hold repair after the tree also moved the leads: 30 of 32
groups were in the window before repair in run 18, 20 after it.

3 Fix
=====

The clock tree stage sets the clock wire estimate to the platform's Metal5
figures, 0.684 ohm and 0.0857 fF a micron with the corner's capacitance
scale, after each reading of the constraints. After hold repair the macro
groups are trimmed once more with the same delay cells, legalized, and hold
is repaired again.

4 Results
=========

+---------------------------+--------------------------+--------------------------+
| Figure                    | Run 18                   | Run 22                   |
+===========================+==========================+==========================+
| clk target                | about 5.2 ns             | 3.001 ns                 |
+---------------------------+--------------------------+--------------------------+
| clk registers at slow     | mean 5.235 ns, spread    | mean 2.986 ns, spread    |
|                           | 1.043 ns                 | 0.738 ns                 |
+---------------------------+--------------------------+--------------------------+
| Hold buffers              | 2,328                    | 685 and 9 after the trim |
+---------------------------+--------------------------+--------------------------+
| Macro groups at 0.75 to   | 20 of 32 (0.668 to       | 32 of 32 (0.786 to       |
| 0.9 ns at slow            | 0.952 ns)                | 0.882 ns)                |
+---------------------------+--------------------------+--------------------------+
| Lead at fast              | three groups lag, to     | 0.304 to 0.396 ns, none  |
|                           | -0.298 ns                | lags                     |
+---------------------------+--------------------------+--------------------------+

The trim changed one group in its first round and none in its second. These
are the tree's own estimates; the routed leads of the same code are those of
run 23.
