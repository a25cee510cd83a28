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

Sign-off (2,382 s at twelve threads)::

    SIGNOFF FAIL bdec (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.029277 ns (at least 0), u_blind_detector/detect_fit_8psk[0]$_SDFF_PP0_/Q to u_equalizer/u_tap_table/entry_i[2]$_SDFF_PN1_/D; 1 of 18513 endpoints miss, by 0.02928 ns in all
    hold/bist/fast_1p32V_m40C 0.050173 ns (at least 0), u_di1/u_collar.macro_address[3]$_DFF_P_/Q to u_di1/u_macro/A_BIST_ADDR[3]
    slew/func/typ_1p20V_25C 108.73 ps (at most 150), u_burst_reader/absent_place[0]$_DFF_P_/CLK; 0 of 8759 pins over
    drop/VSS 0.6485 % (at most 1.6), 7.78 mV at clock_branch_125 (3429, 1217.54)
    goals die_area_um2 8.8962e+06 (at most 8.8962e+06)

The lock check is not applicable in the clone, which has no locked limits
beside it; the limits file is the locked one (``lock`` passes in the
project's own checkout). The figures against run 38 are listed in the
following table.

+--------------------------+-----------------------+------------------------+
| Item                     | Run 38 (d1bf73c RTL)  | Run 43 (e1c7627 RTL)   |
+==========================+=======================+========================+
| Setup, slow              | +0.137 ns             | -0.029 ns (1 endpoint) |
+--------------------------+-----------------------+------------------------+
| Hold, fast               | +0.030 ns             | +0.050 ns              |
+--------------------------+-----------------------+------------------------+
| Hold, slow               | +0.060 ns             | +0.089 ns              |
+--------------------------+-----------------------+------------------------+
| Clock slew, typical      | 105.2 ps              | 108.7 ps               |
+--------------------------+-----------------------+------------------------+
| R6 macro clock pins      | 36 of 36              | 36 of 36               |
+--------------------------+-----------------------+------------------------+
| Power, memory BIST       | 119.37 mW             | 119.47 mW              |
+--------------------------+-----------------------+------------------------+
| Drop VSS, VDD            | 7.44, 6.80 mV         | 7.78, 6.69 mV          |
+--------------------------+-----------------------+------------------------+
| Cells, synthesis         | 48,850 (43,560 logic) | 50,251 (44,641 logic)  |
+--------------------------+-----------------------+------------------------+
| Cells, final             | 64,255, 1.234 mm2     | 65,494, 1.240 mm2      |
+--------------------------+-----------------------+------------------------+
| Coverage                 | 99.2%, 98.7%          | 99.18%, 98.73%         |
+--------------------------+-----------------------+------------------------+
| Mutants                  | 28/30, 16/20          | 28/30, 16/20           |
+--------------------------+-----------------------+------------------------+
| DRC, LVS                 | 0 markers, pass       | 0 markers, pass        |
+--------------------------+-----------------------+------------------------+
| RTL proof                | 7 of 7                | 7 of 7 (9,095 of 9,096 |
|                          |                       | registers proved)      |
+--------------------------+-----------------------+------------------------+

The project's own steps were run again by themselves after the stop that
section 13 describes. Floorplan and scan targets pass on the final database
(56.0%, the frozen die and core, 8 chains, 9,000 scan flops); scan shift
passes through all 8 chains on the final netlist; the four-state reset check
passes on the synthesized and final netlists. The grid check at 1.25 times
the memory BIST power (119.47 mW)::

    VDD  worst drop   8.37 mV   taps 19.49 to 28.59 mA, 124.44 mA from 124.45 mA
         worst wire  74.5%  Metal1 (3413.17, 1213.38) 0.229 mA on 0.44 um
         worst via   15.4%  Via4 (3412.58, 1213.38)
    VSS  worst drop   9.73 mV   taps 19.28 to 29.77 mA, 124.45 mA from 124.45 mA
         worst wire  88.9%  Metal1 (3462.34, 1217.16) 0.274 mA on 0.44 um
         worst via   18.8%  Via4 (3491.03, 1217.16)
    grid: 1059168 passed, 0 failed

The worst wire, a VSS Metal1 rail beside the clock root, carries 88.9% of
70% of its limit, against 78.0% in run 38.

The sustained MCS-9 workload on the same database (``signoff run --only
power,ir`` with the workload's window) takes 28.53 mW and drops 5.69 mV on
VSS. The grid check at 1.25 times it gives 7.11 mV on VSS and 5.68 mV on VDD,
taps up to 7.93 mA (29.71 mA a rail, as from the power), and the same VSS
Metal1 rail at 88.8% of 70% of its limit, since that rail feeds the clock
root, whose current both workloads share. All 7 own steps pass
(``signoff: 7 passed, 0 failed``).

8 Worst paths and margins
=========================

``make path-report`` on run 43's final database with sign-off's extraction
(one session a mode and corner, loaded as sign-off loads them) gives the
five worst setup paths of ``func`` and ``bist`` at slow and the worst hold
paths at fast. Its summary first stopped on the failed slack items, whose
text adds the count of missing endpoints after a semicolon; the parser now
takes that form (``scripts/path_summary.tcl``), and the summary was made
again from the same sessions. Excerpt of ``worst_setup.txt`` (times in ns;
skew is the capture clock's arrival less the launch clock's)::

    func at slow
     #    slack levels    cell    wire  launch capture    skew    crpr  uncert   check  ocv
     1  -0.0293     38  8.5272  0.0810  3.3220  3.1040 -0.2180  0.0779  0.3000  0.5960  0.7315  u_blind_detector/detect_fit_8psk[0]$_SDFF_PP0_/Q -> u_equalizer/u_tap_table/entry_i[2]$_SDFF_PN1_/D (setup)
     2   0.2452     42  8.5034  0.0630  3.3220  3.1112 -0.2108  0.0779  0.3000  0.3706  0.7299  u_blind_detector/detect_fit_8psk[0]$_SDFF_PP0_/Q -> u_equalizer/u_tap_table/difference[5]$_DFF_P_/D (setup)
     3   0.3333     36  8.4287  0.0530  3.3220  3.1063 -0.2157  0.0779  0.3000  0.3622  0.7256  u_blind_detector/detect_fit_8psk[0]$_SDFF_PP0_/Q -> u_equalizer/u_tap_table/difference[12]$_DFF_P_/D (setup)
     4   0.3631     33  8.4153  0.1640  3.4720  3.1381 -0.3339  0.3165  0.3000  0.3551  0.7390  u_block_decoder/u_puncture/pattern[0]$_DFFE_PN0P_/Q -> u_block_decoder/u_puncture/left[0]$_DFFE_PN0P_/D (set
     5   0.3675     21  8.0112  0.1150  3.4680  3.0446 -0.4234  0.0820  0.3000  0.4799  0.7123  u_viterbi_traceback/code_k7$_DFFE_PN0P_/Q -> u_viterbi_acs/gen_state[1].odd_metric[6]$_SDFF_PP0_/D (setup)


The setup paths in ``bist`` are the same five. The period is limited by
logic depth, not by an SRAM read or by wire: the three worst paths run from
the detector's 8PSK fit register through 36 to 42 cells of the detector's
decision and the tap table's selection into the tap table (8.4 to 8.5 ns of
cell delay against 0.05 to 0.08 ns of wire), and the capture clock arrives
about 0.22 ns before the launch clock. The worst endpoint pays a further
0.60 ns of setup time for the 1.21 ns slew of its weak driver. For a faster
speed grade the first change would be a register between the detector's
decision and the tap table's selection, which are in different units and
meet in one cycle now, and then the equalizer's modulation select, which
limited run 38 (a registered copy in each lane).

Worst hold paths at fast (``worst_hold.txt``)::

    func at fast
     #    slack levels    cell    wire  launch capture    skew    crpr  uncert   check  ocv
     1   0.0502      1  0.2116  0.0040  1.3170  1.1175 -0.1995 -0.0085  0.0500  0.3233  0.1339  u_di1/address_q[6]$_DFF_P_/Q -> u_di1/u_macro/A_ADDR[6] (hold)
     2   0.0504      0  0.1572  0.0020  1.3130  1.0999 -0.2131 -0.0085  0.0500  0.2804  0.1299  u_di5/address_q[5]$_DFF_P_/Q -> u_di5/u_macro/A_ADDR[5] (hold)
     3   0.0507      0  0.1462  0.0010  0.9963  0.7382 -0.2581 -0.0391  0.0500  0.3437  0.0953  u_bb3/write_data_q[22]$_DFF_P_/Q -> u_bb3/u_macro/A_DIN[22] (hold)
     4   0.0509      1  0.2347  0.0090  1.2740  1.0661 -0.2079 -0.0360  0.0500  0.3867  0.1306  u_tb/write_data_q[31]$_DFF_P_/Q -> u_tb/u_macro/A_DIN[31] (hold)
     5   0.0509      0  0.1462  0.0010  1.3120  1.4643  0.1523 -0.0085  0.0500 -0.0976  0.1465  u_di6/read_data[28]$_DFF_P_/Q -> u_di6/write_data_q[30]$_DFF_P_/SCD (hold)

    bist at fast
     #    slack levels    cell    wire  launch capture    skew    crpr  uncert   check  ocv
     1   0.0502      0  0.1699  0.0010  1.3350  1.1296 -0.2054 -0.0085  0.0500  0.2845  0.1330  u_di1/u_collar.macro_address[3]$_DFF_P_/Q -> u_di1/u_macro/A_BIST_ADDR[3] (hold)
     2   0.0502      1  0.2116  0.0040  1.3170  1.1175 -0.1995 -0.0085  0.0500  0.3233  0.1339  u_di1/address_q[6]$_DFF_P_/Q -> u_di1/u_macro/A_ADDR[6] (hold)

The smallest hold margin rose from +0.030 ns (run 38, ``u_di0``
``A_BIST_ADDR[9]``) to +0.050 ns (``u_di1`` ``A_BIST_ADDR[3]`` in ``bist``,
``u_di1`` ``A_ADDR[6]`` in ``func``). The hold slack at every macro input at
fast is in ``macro_hold.txt``; its minimum per macro in ``func`` is listed
below beside run 38's.

======  ========  ========  ========  ========
Macro   func 38   func 43   bist 38   bist 43
======  ========  ========  ========  ========
u_bb0   +0.054    +0.053    +0.054    +0.053
u_bb1   +0.057    +0.051    +0.057    +0.051
u_bb2   +0.051    +0.068    +0.051    +0.068
u_bb3   +0.052    +0.051    +0.052    +0.051
u_di0   +0.054    +0.056    +0.030    +0.052
u_di1   +0.109    +0.050    +0.109    +0.050
u_di2   +0.099    +0.090    +0.099    +0.054
u_di3   +0.045    +0.059    +0.045    +0.057
u_di4   +0.056    +0.065    +0.056    +0.065
u_di5   +0.050    +0.050    +0.050    +0.050
u_di6   +0.084    +0.102    +0.084    +0.102
u_di7   +0.061    +0.063    +0.052    +0.063
u_di8   +0.058    +0.098    +0.058    +0.061
u_tb    +0.052    +0.051    +0.052    +0.051
======  ========  ========  ========  ========

Every macro's minimum is at least +0.050 ns, the hold repair's margin. Where
a minimum fell (``u_di1`` from +0.109 to +0.050 ns, ``u_bb1`` and ``u_di2``),
the cause is the new tree and routing of the changed netlist: those pins
came near the repair's margin of 0.05 ns, and the repair raises a pin only to
that margin. None is below +0.050 ns.

Clock insertion in ``func`` (``clock_insertion.txt``, for the chip's tree)::

    clock   corner sinks       pins      min     mean      max
    clk     slow  macro         14   2.2579   2.4033   2.5795
    clk     slow  register    7967   2.8465   3.1677   3.5376
    fe_clk  slow  macro          4   1.3886   1.5236   1.6463
    fe_clk  slow  register     792   2.1872   2.2800   2.6398
    clk     fast  macro         14   0.9420   1.0224   1.0987
    clk     fast  register    7967   1.1964   1.3408   1.4797
    fe_clk  fast  macro          4   0.5838   0.6386   0.7030
    fe_clk  fast  register     792   0.9230   0.9621   1.1371

9 The flow's extraction against sign-off's
==========================================

With the clone names mended, no session that reads the final stage's own
extraction misses a name (0 STA-1648 and STA-1650 in each read, against 65
in run 38), and the ECO and final logs hold none. The worst slack of each
mode and corner on the flow's extraction and on sign-off's
(``slack.txt``)::

    mode   corner check       flow   signoff difference    report agreement
    func   slow  setup    -0.0293   -0.0293   +0.0000   -0.0293   -0.0000
    func   slow  hold      0.0894    0.0894   +0.0000    0.0894   -0.0000
    func   fast  setup     3.3500    3.3500   +0.0000    3.3500   -0.0000
    func   fast  hold      0.0502    0.0502   +0.0000    0.0502   -0.0000
    shift  slow  setup     5.2947    5.2947   +0.0000    5.2947   +0.0000
    shift  slow  hold      0.0894    0.0894   +0.0000    0.0894   -0.0000
    shift  fast  setup     7.8616    7.8616   +0.0000    7.8616   +0.0000
    shift  fast  hold      0.0509    0.0509   +0.0000    0.0509   +0.0000
    bist   slow  setup    -0.0293   -0.0293   +0.0000   -0.0293   -0.0000
    bist   slow  hold      0.0894    0.0894   +0.0000    0.0894   -0.0000
    bist   fast  setup     3.3499    3.3499   +0.0000    3.3499   -0.0000
    bist   fast  hold      0.0502    0.0502   +0.0000    0.0502   +0.0000

The two extractions give the same worst slack to 0.1 ps in every mode and
corner, and sign-off's extraction read by the project's sessions agrees with
sign-off's own report to 0.1 ps.

10 CI
=====

``.ci/run`` on a clean clone of e1c7627 with an empty HOME, alone on the
machine, passed in 1,041 s (6 passed, 0 failed), against 1,708 s at d4d3e2b
with the steps one after the other. The three groups ran side by side::

    === test cases equal their generator passed in 47 s
    === lock, design, bench, coverage and mutants passed in 491 s
    === unit benches passed in 317 s
    === synthesis to placement passed in 907 s
    === floorplan and scan targets passed in 33 s
    === early sign-off on the placed database passed in 100 s
    ci: 6 passed, 0 failed in 1040 s

Synthesis to placement sets the time (199 s of it is synthesis on one
thread). The commits after e1c7627 change no file that CI's steps read
except ``scripts/signoff.sh``, which CI does not run, and the flow scripts of
the stages after placement.

11 Hand-off views
=================

``make handoff`` on run 43's results built every view into
``build/handoff/`` and read each back (890 s, exit 0); the manifest lists 40
files at e47de4c, with the sign-off verdict SIGNOFF FAIL. Excerpts of
``readback.log``::

    outline 3765.60 x 2362.50 um, class BLOCK
    supply pin VDD: USE POWER, 5 shapes on TopMetal2
    supply pin VSS: USE GROUND, 5 shapes on TopMetal2
    pins: 109 of 109 ports match the database in use, layer and shape
    abstract LEF: pass
    slow_1p08V_125C max: 66 endpoints timed through u_bdec
    model slow_1p08V_125C: pass
    model typ_1p20V_25C: pass
    model fast_1p32V_m40C: pass
    worst slack max -0.029
    worst slack min 0.050
    netlist and constraints func: pass
    netlist and constraints shift: pass
    netlist and constraints bist: pass

The netlist with the three SPEF files reads with no name missing and gives
sign-off's worst slack in ``func`` (-0.029 ns setup, +0.050 ns hold). Each
mode's standalone SDC reads back and writes again unchanged.

12 Grid report
==============

``make grid-report`` (run by ``make handoff``) gives the headroom of both
workloads on run 43's database::

    grid report bist: 119.47 mW, 24 mV at 1.25 times on VSS at 294.8 mW, 70% on Metal1 (VSS) at 134.4 mW, 0 check item(s) failed
    grid report sustained: 28.53 mW, 24 mV at 1.25 times on VSS at 96.3 mW, 70% on Metal1 (VSS) at 32.1 mW, 0 check item(s) failed

Against run 38 (307.9 mW and 153.1 mW for memory BIST) the first rail
reaches 2% and the first wire 70% at a lower power, because the VSS Metal1
rail beside the clock root carries more of the tree's current. The power
grid document keeps run 38's tables and drop maps, which are signed off.

13 Open and not checked
=======================

- Setup at the slow corner misses by 0.029 ns at
  ``u_equalizer/u_tap_table/entry_i[2]`` in ``func`` and ``bist`` (pending
  rows ``bdec:slack:setup/func/slow_1p08V_125C`` and
  ``bdec:slack:setup/bist/slow_1p08V_125C``). Its driver, an
  ``sg13g2_o21ai_1``, drives 80 fF with a 1.21 ns slew. The ECO rounds time
  a touched net without wire until it is routed, and pin swaps, which touch
  nets without changing their drive, then look better than they are. Sizing
  the driver up is the fix to try next; a trial fourth round with pin swaps
  left out was started on a copy of run 43's third-round database and
  stopped at once with a crash (exit 139) before it had read the database,
  and was not looked into further.
- Run 43 is not a run from an empty build folder at e47de4c (section 7).
  During its own steps, the floorplan check's make, which does not inherit
  ``-o``, began to rebuild the first ECO round because ``flow/eco.tcl`` is
  newer than its output; it was stopped before it wrote a database, and it
  overwrote ``build/flow/logs/6_4_eco.log``. The files of the ECO rounds and
  the final stage were then touched in stage order (contents unchanged), and
  the own steps ran again by themselves. The step that counts STA-1648 and
  STA-1650 had passed on the real logs before that (0 warnings).
- Release 1.0 is not declared, and the bars of ``signoff run --release``
  were not applied.
- The locked planned size still misstates the specification (pending row
  ``lock_cells``).
- Writes whose index can pass the range of their array were not examined.
