====================================================
Run record: second pass to global route
====================================================

:Date:     2026-12-20
:Commit:   e90aa55 (flow), synthesis of 95a86f2's RTL with ABC_AREA = 0
:Stages:   synthesis to global route in ``build/flow``, eight threads

1 Purpose
=========

The first sign-off run (``2026-12-20-signoff-first.rst``) read setup 0.46 ns
worse than the flow's own last report and found hold misses of up to 0.31 ns
at the BIST data pins of the macros. This pass times every stage as sign-off
does and rebuilds the clock tree, so that the routed block can be repaired
against the figures that sign-off will give.

2 Diagnosis
===========

Sign-off extracts with the kit's nominal rules and then scales capacitance to
1.12 times at the slow corner and 0.88 times at the fast one. It also gives
every cut the technology LEF's resistance, 20 ohm for Via1 to Via4, where the
platform's estimate file sets 2 ohm. The flow had used nominal capacitance and
the 2 ohm vias at every stage, its final extraction included.

A trial tree built on the new estimates showed the cause of the BIST hold
misses. The BIST clock gate drives every collar on the die through one tree,
whose flip-flops spread over 1.477 ns at the slow corner::

    clock: sink u_bist_clock_gate.u_cell   clk  error -0.037 ns, 1 delay cells, registers 3.967 to 5.457 ns
    u_di0/u_macro/A_BIST_ADDR[1] (RM_IHPSG13_1P_1024x64_c2_bm_bist)    5.15    4.06   -1.10 (VIOLATED)

The early collar flops launch before the macro's late BIST clock, and hold
repair at global route could not follow the moving arrivals.

Two more faults showed in trial trees. Core reset recovery failed by 0.58 ns
behind a chain of seven ``sg13g2_buf_1`` stages of up to 1.02 ns each, which
repair had strung along the reset tree. A macro group that arrived late was
moved to the latest trunk net that was early enough, wherever it was, and
``u_bb0`` then drove its clock pins over a 3 mm branch (3.27 ns).

3 Fix
=====

- Wire estimates carry the capacitance spread for each corner and the LEF's
  cut resistances, and the final stage extracts exactly as sign-off does.
- A clock gate whose flip-flops spread over 1,400 um or more is copied for
  each 700 um tile that holds some of them (28 copies).
- Macro clock groups hang first on the trunks, a late group moves to the
  nearest trunk net that is early enough, and a macro group that stays late
  raises its clock's target by what it lacks.
- ``sg13g2_buf_1`` is kept out of repair.
- The one equalizer net that repair left at 31 loads (5.3 ns of slew at
  sign-off, no timing path through it in the flow's timer) is split by place
  into four groups behind ``sg13g2_buf_4``.

4 Results
=========

The following table sets this pass against the first one. Both are from the
flow's own reports, the first pass with nominal parasitics and this one with
sign-off's corner spread.

+-------------------------------+--------------------------+--------------------------+
| Item                          | First pass (runs 8 to 9) | This pass                |
+===============================+==========================+==========================+
| Placement, setup WNS          | +0.023 ns                | +0.035 ns                |
+-------------------------------+--------------------------+--------------------------+
| ``clk`` register spread, slow | 1.477 ns (mean 4.548 ns) | 0.410 ns (mean 5.097 ns) |
+-------------------------------+--------------------------+--------------------------+
| ``fe_clk`` spread, slow       | 0.397 ns                 | 0.355 ns                 |
+-------------------------------+--------------------------+--------------------------+
| Macro groups with a lead of   | 27 of 32                 | 26 of 32 (0.646 to       |
| 0.75 to 0.9 ns, slow          |                          | 1.022 ns in all)         |
+-------------------------------+--------------------------+--------------------------+
| Macro groups lagging, fast    | 1 (``u_bb3`` fe_clk,     | 2 (``u_bb0`` clk,        |
|                               | -0.186 ns)               | -0.309 ns; ``u_di0``     |
|                               |                          | BIST, -0.109 ns)         |
+-------------------------------+--------------------------+--------------------------+
| Clock tree stage, after       | setup -0.026 ns, hold    | setup clean, hold        |
| repair                        | clean                    | -0.101 ns (slow)         |
+-------------------------------+--------------------------+--------------------------+
| Global route overflow         | 0                        | 0                        |
+-------------------------------+--------------------------+--------------------------+
| Global route, after repair    | setup -0.116 ns, hold    | setup -0.198 ns (TNS     |
|                               | -0.433 ns                | -0.972 ns), hold         |
|                               |                          | -0.009 ns                |
+-------------------------------+--------------------------+--------------------------+
| Cells, utilization at global  | 62,528, 55.3%            | 64,358, 56.0%            |
| route                         |                          |                          |
+-------------------------------+--------------------------+--------------------------+

The worst setup path at global route runs from the blind detector's delay
register into its error register, through a gated branch that carries six
delay cells. The ``clk`` target rose by 0.311 ns in the second balance pass,
so that the registers' mean arrival is 5.1 ns at the slow corner.

5 Not met
=========

Six macro groups lie outside the lead window at the slow corner, and two
lag their registers at the fast corner, where the delay cells of the register
branches shrink more than the buffers and wire of the macro branches. Hold at
those macro inputs is left to repair.
