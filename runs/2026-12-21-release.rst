=====================================================================
Run record: closure and release 1.0
=====================================================================

:Date:     2026-12-21
:Commit:   e47de4c (RTL of e1c7627), the release commit
:Stages:   run 39: ``make signoff RECORD=1 RELEASE=1 NUM_CORES=8`` from a
           clean clone at 842dc60, stopped in global routing; run 40: the
           global route stage of 6ec05db on run 39's tree database, stopped;
           run 41: the same command from a clean clone at 6ec05db with 12
           threads, stopped in global routing; run 42: the same from a clean
           clone at b873777 with 12 threads, synthesis to the second ECO
           round and GDS, its sign-off step refused; run 43: the same clone
           fast-forwarded to e47de4c, the third ECO round, the final stage,
           GDS and ``make signoff RECORD=1 NUM_CORES=12``

1 Changes since run 38
======================

The outline, the flow's clock gate clones, the array reads of the RTL, the
continuous integration and the global route stage changed. The changes are
listed in the following table.

+----------+------------------------------------------------------------+
| Commit   | Change                                                     |
+==========+============================================================+
| 1dbe794  | The floorplan places the frozen die (3,765.60 x 2,362.50   |
|          | um) and core (3,756.00 x 2,347.38 um) as literal figures,  |
|          | and the floorplan check fails a database whose die or core |
|          | differs by one database unit. The specification's limits   |
|          | now hold ``die_area_um2`` at most 8,896,230.               |
+----------+------------------------------------------------------------+
| fbf6c6e  | The tree builder's clock gate clone and its net lose the   |
|          | hierarchy divider of their names, so that every timing     |
|          | session finds them in the flow's SPEF.                     |
+----------+------------------------------------------------------------+
| e1c7627  | Five array reads that could leave their range now stay     |
|          | inside it, and twelve assertions in the RTL check the      |
|          | others. The RTL freeze moves here.                         |
+----------+------------------------------------------------------------+
| 321a7a6  | CI runs the function checks, the unit benches and the flow |
|          | to placement side by side.                                 |
+----------+------------------------------------------------------------+
| 6ec05db, | Repair after global routing runs without the incremental   |
| b873777  | router, and the whole design is routed again after it.     |
+----------+------------------------------------------------------------+
| e47de4c  | A third ECO round repairs what the second round's routing  |
|          | left, and ``make signoff`` refuses the release bars in the |
|          | same run as the record.                                    |
+----------+------------------------------------------------------------+

Scripts for the hand-off views (``make handoff``), the grid report of both
peak workloads (``make grid-report``) and the path report (``make
path-report``) were added; they read the results of ``make signoff`` and
build nothing of the flow.

2 Frozen outline
================

The floorplan stage of 1dbe794 on run 38's synthesized netlist wrote a DEF
equal to run 38's byte for byte. The new ``frozen`` target of the floorplan
check passes on run 38's final database and fails on a copy of its floorplan
database whose die is one site (0.48 um) wider::

    frozen         PASS  die 3765.60 x 2362.50 um, core (4.80 7.56) to (3760.80 2354.94) um, frozen die 3765.60 x 2362.50, core 4.80 7.56 3760.80 2354.94
    frozen         FAIL  die 3766.08 x 2362.50 um, core (4.80 7.56) to (3760.80 2354.94) um, frozen die 3765.60 x 2362.50, core 4.80 7.56 3760.80 2354.94

3 Clock gate clone names
========================

The tree builder clones a clock gate whose sinks it clusters apart, and
names the clone after the gate's full hierarchical name with a prefix
(``clone_1_u_softbit_writer/u_burst_clock_gate.u_cell``, net
``clonenet_1_u_softbit_writer/burst_clk``). The database is hierarchical
(39 module instances), and no module instance is called
``clone_1_u_softbit_writer``, so the timing session resolved the SPEF's
name as a path and missed it::

    [WARNING STA-1648] build/flow/6_final_slow.spef line 2590831, instance clone_1_u_softbit_writer/u_burst_clock_gate.u_cell:GCLK not found.
    [WARNING STA-1650] build/flow/6_final_slow.spef line 405069, net clonenet_1_u_softbit_writer/burst_clk not found.

fbf6c6e replaces the slashes of such names with underscores right after the
tree is built. A copy of run 38's final database so renamed and extracted
again read back with 0 warnings, where the same session on the original gave
130. The CTS stage of run 42 prints ``clock: 2 clone names without a
hierarchy divider``. ``make signoff`` gains a step that fails when the ECO or
final logs hold either warning; on run 38's logs it failed with 650.

4 Array reads
=============

Every read whose index can pass its array's range was listed with Yosys
(*bdec Test Plan*, section 10). Five of them could leave the range in some
cycle, and the top-level runs on the old RTL showed four of them out of
range in all nine runs (carrier field 15 in idle cycles, training positions
26 to 31 between passes, USF row index 15, derotator weight 7); the fifth
rests on a register without reset. e1c7627 keeps those five inside their
arrays, and twelve immediate assertions in the RTL check the reads whose
range the RTL holds. Each assertion was seen to fail in a build of the
top-level bench with one RTL file changed to force its index out of range,
for example::

    [449000] %Error: fe_ingest.sv:368: Assertion failed in bdec_tb.dut.u_fe_ingest.fe_header_carrier: 'assert' failed.
    [1224093000] %Error: block_decoder_mcs5_address.sv:116: Assertion failed in bdec_tb.dut.u_block_decoder.u_mcs5_address.mcs5_group_symbol: 'assert' failed.

With the committed RTL, ``make bench``, ``make unit`` and ``make function``
pass (coverage 99.18% of lines and 98.73% of branches, mutants 28 of 30 and
16 of 20, the six documented survivors). A synthesis without the assertions
gave nearly the same netlist (three units differ by -392 to +279 um2).
Synthesis of e1c7627 gives 50,265 cells against 48,850 at d1bf73c.

5 Runs 39 to 41: global routing stopped
=======================================

Run 39 (842dc60, eight threads) and run 41 (6ec05db, twelve threads) placed
the same database as CI's clean clone (60,136 cells, 54.9% of the core,
worst setup slack 0.000 ns at placement), and after the tree the slow corner
missed setup by 0.141 ns (0.223 ns in all) at the equalizer's tap table,
against +0.009 ns in run 38. The whole global route ended with no overflow
after one extra iteration (13.57% of the resources), and the slow corner's
setup stood at -0.844 ns on its estimate, against -0.804 ns in run 38.
Repair then stopped at its first move::

    run 39:  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
             Error: grt.tcl, 50 GRT-0232
    run 41:  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (194, 97) usage=65535 limit=3100

The repair moves run inside the incremental router, which reroutes each
repaired net at once. 6ec05db let it pass congestion (``-allow_congestion``)
and routed the whole design again afterwards; on run 39's tree database (run
40, three threads) and in run 41 the reroute of the first repaired net then
gave an edge usage of 65,535, a count that had wrapped below zero. That
points at the incremental router's own bookkeeping rather than at the
placement, since the whole route had ended with no overflow. b873777
repairs on the parasitics of the whole route without the incremental router,
and routes the whole design again after repair with congestion iterations
and without ``-allow_congestion``, so that detailed routing still starts only
from a route with no overflow.


6 Run 42: synthesis to the second ECO round
===========================================

Run 42 is ``make signoff RECORD=1 RELEASE=1 NUM_CORES=12`` from a clean clone
of b873777 with an empty build folder. Synthesis, placement and the tree gave
the same figures as runs 39 and 41. The stages are listed in the following
table.

+--------------------------+------------------------------------------------+
| Stage                    | Figures                                        |
+==========================+================================================+
| Synthesis                | 50,265 cells (48,850 in run 38); 199 s         |
+--------------------------+------------------------------------------------+
| Placement                | 60,136 cells, 54.9% of the core, setup slack   |
|                          | 0.000 ns at slow; 522 s                        |
+--------------------------+------------------------------------------------+
| Tree                     | 64,415 cells, 55.8%; setup -0.141 ns at slow   |
|                          | (tap table), hold clean; 285 s                 |
+--------------------------+------------------------------------------------+
| Global route             | no overflow before or after repair (13.57% and |
|                          | 13.59% of the resources); setup -0.844 ns      |
|                          | before repair and -0.526 ns after it on the    |
|                          | router's estimate, hold -0.793 ns at slow;     |
|                          | 1,333 s                                        |
+--------------------------+------------------------------------------------+
| Detailed route           | 0 violations; 90 antenna nets after the main   |
|                          | pass, 0 after repair and a second routing;     |
|                          | 2,072 s                                        |
+--------------------------+------------------------------------------------+
| First ECO round          | on extraction before it: setup -0.065 ns, hold |
|                          | -0.031 ns at slow and -0.084 ns at fast; 78    |
|                          | far clock sinks and 17 macro outputs buffered, |
|                          | 16 macro clock pins trimmed, 146 hold buffers, |
|                          | 343 new or resized cells; 1,775 s              |
+--------------------------+------------------------------------------------+
| Second ECO round         | on extraction before it: setup -0.038 ns, hold |
|                          | -0.015 ns at slow; 3 macro clock pins trimmed, |
|                          | 42 hold buffers, 47 new or resized cells;      |
|                          | 966 s                                          |
+--------------------------+------------------------------------------------+
| Final (after round two)  | 65,491 cells, 1,240,181 um2, 56.0%; setup      |
|                          | -0.012 ns at slow on the final extraction; 35  |
|                          | of 36 macro clock pins in the R6 window        |
+--------------------------+------------------------------------------------+

Repair at global routing now works on the whole route's estimate, so it left
the slow corner at -0.526 ns against run 38's -0.318 ns, and the ECO rounds
on extracted parasitics took up the rest. No stage printed STA-1648 or
STA-1650 (0 in the ECO and final logs, against 650 in run 38).

The endpoint that the second round left, and the pin outside the R6 window::

    u_equalizer/u_tap_table/_1782_/Y (sg13g2_o21ai_1)   cap 0.080   slew 1.210   delay 0.989
    library setup time -0.596   slack -0.012 (VIOLATED)
    u_di0/A_BIST_CLK       clk            14      0.918      0.866      0.396      0.333

The sign-off step then stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release bars compare the run's figures with ``runs/signoff.csv``, so they
cannot run in the run that writes it. e47de4c adds a third ECO round for the
two misses, and ``make signoff`` now refuses ``RECORD=1`` with
``RELEASE=1``.

7 Run 43: the third ECO round and sign-off
==========================================

Run 42's clone was fast-forwarded to e47de4c, and ``make -o
build/flow/6_4_eco.odb -o build/flow/6_5_eco.odb signoff RECORD=1
NUM_CORES=12`` rebuilt the third ECO round, the final stage and the GDS and
ran the sign-off. The ``-o`` options keep the first two rounds of run 42: the
ECO script of e47de4c differs from b873777's only in a comment and in the
third round's database names, which rounds one and two do not read. This is
therefore not a run from an empty build folder at e47de4c. The stages before
the third round read no file that changed since b873777, and runs 39, 41 and
42 (eight and twelve threads, three commits) gave equal figures through
global routing.

The third round found the slow corner 0.012 ns short at the tap table
endpoint, swapped the inputs of five gates on the path, which its estimate
put at +0.106 ns, trimmed ``u_di0`` ``A_BIST_CLK`` (0.918 ns) with one delay
cell and added two hold buffers (935 s). On its own extraction after routing
the endpoint stood at -0.029 ns: the swapped nets had been timed without
their wires, as the round's estimate of every touched net is. The final
stage gave the same figure, with all 36 macro clock pins in the R6 window::

    slow setup: worst -0.029 ns, total -0.029 ns
    macro clock pins: 36 of 36 lead by 0.75 to 0.9 ns at slow, 0 lag at slow or fast
    final: 65494 cells, cell area 1240222 um2, macro area 3696131 um2, utilization 56.0%
