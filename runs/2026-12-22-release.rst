=====================================================================
Run record: release 1.0
=====================================================================

:Date:     2026-12-21 and 2026-12-22
:Commit:   67e18f8 (RTL of e1c7627), the release commit
:Stages:   run 44: the last ECO round of 7d46084 on run 42's
           second-round database, the final stage, the GDS and ``signoff
           run`` without ``--record``, then the project's own steps, ``make
           path-report``, ``make handoff`` and the routed picture on that
           build; run 45: ``make signoff RECORD=1 NUM_CORES=12`` from a
           clean clone of 67e18f8 with an empty build folder, then ``make
           path-report``, ``make handoff`` and ``make routed-picture`` on
           its build; run 46: ``signoff run --release`` on run 45's build
           at the record commit 3159873

1 Changes since run 43
======================

Two commits change what is built or judged; the commits after 67e18f8
change records, documents and the path summary's reading of sign-off's
pending-list items.

+----------+------------------------------------------------------------+
| Commit   | Change                                                     |
+==========+============================================================+
| 7d46084  | The last ECO round takes no pin swaps, and puts an         |
|          | ``sg13g2_buf_4`` beside the driver of every stage on a     |
|          | path under the setup margin (0.1 ns) whose output slew at  |
|          | slow passes 0.8 ns. The driver then drives the buffer      |
|          | alone, and the buffer drives the old net with its wire.    |
+----------+------------------------------------------------------------+
| 67e18f8  | The two setup rows come off the pending list, since        |
|          | nothing fails under them in run 44.                        |
+----------+------------------------------------------------------------+

Run 43 had left one endpoint, ``u_equalizer/u_tap_table/entry_i[2]``,
0.029 ns short of setup at slow in ``func`` and ``bist``. Its third ECO round
found the endpoint at -0.012 ns on its own extraction of the second round's
layout, swapped the inputs of five gates on the path, and counted +0.106 ns.
A swapped pin keeps the extracted wire of the pin that it replaced until its
net is routed again, and no round follows the last one to time it on fresh
wires. The path's stage report on that extraction (``report_checks -format
json``, slow corner, condensed to one line a pin) shows where the time
went::

    u_equalizer/u_tap_table/_1782_/A2  sg13g2_o21ai_1                arrival 10.91 ns  slew 0.079 ns
    u_equalizer/u_tap_table/_1782_/Y   sg13g2_o21ai_1   80 fF        arrival 11.89 ns  slew 1.210 ns
    u_equalizer/u_tap_table/entry_i[2]$_SDFF_PN1_/D                  arrival 11.91 ns  slew 1.211 ns

The ``o21ai_1``, the cell's only size, drove 80 fF of wire to a flop 400 um
away: 0.98 ns of delay, and a 1.21 ns slew that took the flop's setup time
to 0.596 ns against 0.37 ns at the next endpoints. Sizing cannot help a cell
with one size, and a buffer that repair inserts is timed without the wire
that it drives, so the round now buffers such a stage itself, beside the
driver, where the buffer takes over the old net and its extracted wire. On
the same extraction 987 nets have a slew above 0.6 ns and 188 above 1.0 ns,
nearly all on paths with slack, so the rule is held to paths under the
margin.

2 Run 44: the last round on run 42's second-round database
==========================================================

The ECO script of 7d46084 ran its third round (``ECO_ROUND=3``, twelve
threads) on run 42's second-round database ``6_5_eco.odb`` and its
extraction, in a folder of its own; a clone of 7d46084 then took run 42's
build with that round's output, touched in stage order so that only the
final stage and the GDS were made again (four threads), and ``signoff run
signoff/bdec.toml -j 4`` judged it. The round (2,008 s, against 935 s in run
43, since one antenna repair round and a second detailed route followed)::

    before the ECO
    slow setup: worst -0.012 ns, total -0.012 ns
    ECO: u_di0/u_macro/A_BIST_CLK lead 0.918 ns, 1 delay cells added, 0 removed, -0.047 ns left off the target
    ECO: u_equalizer/u_tap_table/_1782_/Y slew 1.210 ns at slow on a path under the setup margin
    ECO: 1 endpoints under the setup margin, 1 slow stages buffered at the driver
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO: 4 new or resized cells, 8 nets touched, 4 wires removed
    ECO: 1 antenna repair rounds, 0 nets left over their ratio
    eco: 65496 cells, cell area 1240242 um2, macro area 3696131 um2, utilization 56.0%
    after the ECO
    slow setup: no violation
    slow hold: no violation
    fast setup: no violation
    fast hold: no violation

The final stage gives 36 of 36 macro clock pins in the R6 window and no
setup or hold miss at slow or fast. Sign-off of run 44's GDS::

    SIGNOFF FAIL bdec (not signed off): 27 passed; failed: slack, record; not applicable: lock, frozen, rebuilt, levels, faults
    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row bdec:slack:setup/func/slow_1p08V_125C: remove the row
    fail pending/setup/bist/slow_1p08V_125C: nothing fails under the pending row bdec:slack:setup/bist/slow_1p08V_125C: remove the row
    fail setup_slack_ns: 0.23735, recorded as -0.029277 (within 0.192)
    setup/func/slow_1p08V_125C 0.23735 ns (at least 0), u_blind_detector/detect_fit_8psk[0]$_SDFF_PP0_/Q to u_equalizer/u_tap_table/difference[5]$_DFF_P_/D
    hold/bist/fast_1p32V_m40C 0.050023 ns (at least 0), u_di1/u_collar.macro_address[3]$_DFF_P_/Q to u_di1/u_macro/A_BIST_ADDR[3]

Every timing item is met. ``slack`` fails only on the two pending rows under
which nothing fails any more, and ``record`` on the setup slack, which moved
from the recorded -0.029 ns by more than 2% of the period; 67e18f8 takes the
rows off, and run 45 records the figures. In sign-off's slow ``func``
session the tap table endpoint has +0.694 ns, 0.723 ns more than in run 43.

3 Run 45: sign-off from an empty build folder
=============================================

``make signoff RECORD=1 NUM_CORES=12`` ran in a clean clone of 67e18f8 with
an empty build folder, from synthesis to the GDS, the whole sign-off and the
project's own steps. The flow took 9,155 s at twelve threads to the final
database (synthesis 221 s, placement 584 s, tree 375 s, global route 1,494
s, detailed route 1,979 s, ECO rounds 1,663, 915 and 1,494 s, final stage
119 s), and sign-off 2,015 s. The stages through the second ECO round
gave run 42's figures (the logs of global routing, detailed routing and both
ECO rounds report the same slack, wire length, via count and violations;
run 42's first-round log had been cut short by the stop that run 43's
record describes, and the lines that it holds agree),
and the third round, the final stage and sign-off gave run 44's. Sign-off::

    SIGNOFF PASS bdec: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  slack        60 of 60 items passed, 350 s
    setup/func/slow_1p08V_125C 0.23735 ns (at least 0), u_blind_detector/detect_fit_8psk[0]$_SDFF_PP0_/Q to u_equalizer/u_tap_table/difference[5]$_DFF_P_/D
    hold/bist/fast_1p32V_m40C 0.050023 ns (at least 0), u_di1/u_collar.macro_address[3]$_DFF_P_/Q to u_di1/u_macro/A_BIST_ADDR[3]
    slew/func/typ_1p20V_25C 108.72 ps (at most 150), u_burst_reader/absent_place[0]$_DFF_P_/CLK; 0 of 8759 pins over
    drop/VSS 0.6485 % (at most 1.6), 7.78 mV at clock_branch_125 (3429, 1217.54)
    drop/VDD 0.55775 % (at most 1.6), 6.69 mV at clock_branch_30 (3438.7, 1212.89)
    goals die_area_um2 8.8962e+06 (at most 8.8962e+06)
    N/A   record       20 figures were written to runs/signoff.csv, not compared

Every figure of the report equals run 44's. The lock check is not
applicable in the clone, which has no locked limits beside it; the limits
file is the locked one.

The figures against run 43 are listed in the following table.

+--------------------------+-----------------------+------------------------+
| Item                     | Run 43 (e47de4c)      | Run 45 (67e18f8)       |
+==========================+=======================+========================+
| Setup, slow              | -0.029 ns (1 endpoint)| +0.237 ns              |
+--------------------------+-----------------------+------------------------+
| Tap table endpoint       | -0.029 ns             | +0.694 ns              |
| ``entry_i[2]``           |                       |                        |
+--------------------------+-----------------------+------------------------+
| Hold, fast               | +0.050 ns             | +0.050 ns              |
+--------------------------+-----------------------+------------------------+
| Hold, slow               | +0.089 ns             | +0.089 ns              |
+--------------------------+-----------------------+------------------------+
| Clock slew, typical      | 108.7 ps              | 108.7 ps               |
+--------------------------+-----------------------+------------------------+
| R6 macro clock pins      | 36 of 36              | 36 of 36               |
+--------------------------+-----------------------+------------------------+
| Power, memory BIST       | 119.47 mW             | 119.47 mW              |
+--------------------------+-----------------------+------------------------+
| Drop VSS, VDD            | 7.78, 6.69 mV         | 7.78, 6.69 mV          |
+--------------------------+-----------------------+------------------------+
| Cells, final             | 65,494, 1.240 mm2     | 65,496, 1.240 mm2      |
+--------------------------+-----------------------+------------------------+
| Coverage                 | 99.18%, 98.73%        | 99.18%, 98.73%         |
+--------------------------+-----------------------+------------------------+
| Mutants                  | 28/30, 16/20          | 28/30, 16/20           |
+--------------------------+-----------------------+------------------------+
| DRC, LVS                 | 0 markers, pass       | 0 markers, pass        |
+--------------------------+-----------------------+------------------------+
| RTL proof                | 7 of 7                | 7 of 7 (9,095 of 9,096 |
|                          |                       | registers proved)      |
+--------------------------+-----------------------+------------------------+

The project's own steps::

    STA-1648 and STA-1650 warnings in the ECO and final logs: 0
    utilization    PASS  56.0% of the core (cells and macros), target 53.0 to 57.5%
    frozen         PASS  die 3765.60 x 2362.50 um, core (4.80 7.56) to (3760.80 2354.94) um, frozen die 3765.60 x 2362.50, core 4.80 7.56 3760.80 2354.94
    scan           PASS  8 chains (7 on clk, 1 on fe_clk), 9000 flops, 8 synchronizer first stages left out
    FLOORPLAN CHECK PASS (build/flow/6_final.odb)
    scan: 9 passed, 0 failed
    xcheck: build/signoff/bdec/layout/final.v
    xcheck: 431 cycles of out_valid, out_last, bist_done, bist_fail checked, 0 unknown
    grid check at 1.25 times 119.47 mW, supply 1.2 V
    VDD  worst drop 8.37 mV, worst tap 28.59 mA, worst wire 74.5% (Metal1), worst via 15.4% (Via4)
    VSS  worst drop 9.73 mV, worst tap 29.77 mA, worst wire 88.9% (Metal1), worst via 18.8% (Via4)
    grid: 1059182 passed, 0 failed
    figures: power_mw=28.525
    grid check at 1.25 times 28.53 mW, supply 1.2 V
    VDD  worst drop 5.68 mV, worst tap 7.93 mA, worst wire 74.9% (Metal1)
    VSS  worst drop 7.11 mV, worst tap 6.92 mA, worst wire 88.8% (Metal1)
    signoff: 8 passed, 0 failed
    make signoff rc=0 in 12325 s at 2026-12-22T03:30:04Z

The grid lines are condensed from the check's output, one line a rail; the
others are verbatim.

4 Worst paths and margins
=========================

``make path-report`` on run 45's final database and sign-off's extraction
(249 s; every file equal to run 44's). The five worst setup paths at slow, the same in ``func``
and ``bist``::

    func at slow
     #    slack levels    cell    wire  launch capture    skew    crpr  uncert   check  ocv
     1   0.2373     42  8.5222  0.0520  3.3220  3.1112 -0.2108  0.0779  0.3000  0.3706  0.7302  u_blind_detector/detect_fit_8psk[0]$_SDFF_PP0_/Q -> u_equalizer/u_tap_table/difference[5]$_DFF_P_/D (setup)
     2   0.3255     36  8.4375  0.0520  3.3220  3.1063 -0.2157  0.0779  0.3000  0.3622  0.7259  u_blind_detector/detect_fit_8psk[0]$_SDFF_PP0_/Q -> u_equalizer/u_tap_table/difference[12]$_DFF_P_/D (setup)
     3   0.3631     33  8.4153  0.1640  3.4720  3.1381 -0.3339  0.3165  0.3000  0.3551  0.7390  u_block_decoder/u_puncture/pattern[0]$_DFFE_PN0P_/Q -> u_block_decoder/u_puncture/left[0]$_DFFE_PN0P_/D (setup)
     4   0.3675     21  8.0112  0.1150  3.4680  3.0446 -0.4234  0.0820  0.3000  0.4799  0.7123  u_viterbi_traceback/code_k7$_DFFE_PN0P_/Q -> u_viterbi_acs/gen_state[1].odd_metric[6]$_SDFF_PP0_/D (setup)
     5   0.3766     39  8.3787  0.0520  3.3220  3.1076 -0.2144  0.0779  0.3000  0.3713  0.7232  u_blind_detector/detect_fit_8psk[0]$_SDFF_PP0_/Q -> u_equalizer/u_tap_table/difference[10]$_DFF_P_/D (setup)

The five worst hold paths at fast in ``bist``::

    bist at fast
     #    slack levels    cell    wire  launch capture    skew    crpr  uncert   check  ocv
     1   0.0500      0  0.1699  0.0010  1.3350  1.1297 -0.2053 -0.0085  0.0500  0.2846  0.1331  u_di1/u_collar.macro_address[3]$_DFF_P_/Q -> u_di1/u_macro/A_BIST_ADDR[3] (hold)
     2   0.0500      1  0.2116  0.0040  1.3170  1.1177 -0.1993 -0.0085  0.0500  0.3233  0.1339  u_di1/address_q[6]$_DFF_P_/Q -> u_di1/u_macro/A_ADDR[6] (hold)
     3   0.0504      0  0.1572  0.0020  1.3130  1.0999 -0.2131 -0.0085  0.0500  0.2804  0.1299  u_di5/address_q[5]$_DFF_P_/Q -> u_di5/u_macro/A_ADDR[5] (hold)
     4   0.0507      0  0.1462  0.0010  0.9963  0.7382 -0.2581 -0.0391  0.0500  0.3437  0.0953  u_bb3/write_data_q[22]$_DFF_P_/Q -> u_bb3/u_macro/A_DIN[22] (hold)
     5   0.0509      1  0.2347  0.0090  1.2740  1.0661 -0.2079 -0.0360  0.0500  0.3867  0.1306  u_tb/write_data_q[31]$_DFF_P_/Q -> u_tb/u_macro/A_DIN[31] (hold)

Hold at the macro inputs at fast, smallest per macro in ``bist``::

    bist: 1988 of 4124 input pins of 14 macros timed
    Minimum per macro
      macro    pin                   slack
      u_bb0    A_DIN[12]            0.0534
      u_bb1    A_DIN[2]             0.0514
      u_bb2    A_DIN[13]            0.0683
      u_bb3    A_DIN[22]            0.0507
      u_di0    A_BIST_ADDR[1]       0.0519
      u_di1    A_BIST_ADDR[3]       0.0500
      u_di2    A_BIST_ADDR[1]       0.0541
      u_di3    A_BIST_ADDR[7]       0.0566
      u_di4    A_ADDR[9]            0.0650
      u_di5    A_ADDR[5]            0.0504
      u_di6    A_ADDR[4]            0.1019
      u_di7    A_ADDR[4]            0.0631
      u_di8    A_BIST_ADDR[3]       0.0607
      u_tb     A_DIN[31]            0.0509

Every macro's smallest hold slack is at least +0.050 ns, the repair margin.
The period is still limited by logic depth: the worst paths run from the
detector's 8PSK fit register through 36 to 42 cells of the detector's
decision and the tap table's selection, and the worst endpoint no longer
pays for a slow stage. The first change for a faster speed grade stays a
register between the detector's decision and the tap table's selection
(*Run record: closure and release 1.0*, section 8).
The flow's own extraction and sign-off's give the same worst slack in every
mode and corner::

    mode   corner check       flow   signoff difference    report agreement
    func   slow  setup     0.2373    0.2373   +0.0000    0.2373   -0.0000
    func   slow  hold      0.0894    0.0894   +0.0000    0.0894   -0.0000
    func   fast  setup     3.3500    3.3500   +0.0000    3.3500   -0.0000
    func   fast  hold      0.0500    0.0500   +0.0000    0.0500   -0.0000
    shift  slow  setup     5.2947    5.2947   +0.0000    5.2947   +0.0000
    shift  slow  hold      0.0894    0.0894   +0.0000    0.0894   -0.0000
    shift  fast  setup     7.8616    7.8616   +0.0000    7.8616   +0.0000
    shift  fast  hold      0.0509    0.0509   +0.0000    0.0509   +0.0000
    bist   slow  setup     0.2373    0.2373   +0.0000    0.2373   -0.0000
    bist   slow  hold      0.0894    0.0894   +0.0000    0.0894   -0.0000
    bist   fast  setup     3.3499    3.3499   +0.0000    3.3499   -0.0000
    bist   fast  hold      0.0500    0.0500   +0.0000    0.0500   -0.0000

5 Hand-off views
================

``make handoff`` on run 45's results built every view into
``build/handoff/`` and read each back (913 s, exit 0). The manifest lists 40 files; it was written again
after the run with the clone at 67e18f8, since the clone had been moved on
to the record commit during the run and the first manifest named that
commit. Excerpts of ``readback.log`` and of the manifest::

    outline 3765.60 x 2362.50 um, class BLOCK
    supply pin VDD: USE POWER, 5 shapes on TopMetal2
    supply pin VSS: USE GROUND, 5 shapes on TopMetal2
    pins: 109 of 109 ports match the database in use, layer and shape
    abstract LEF: pass
    model slow_1p08V_125C: pass
    model typ_1p20V_25C: pass
    model fast_1p32V_m40C: pass
    worst slack max 0.237
    worst slack min 0.050
    netlist and constraints func: pass
    netlist and constraints shift: pass
    netlist and constraints bist: pass
    Built at commit 67e18f81f07e54a0de01d74dd09bcf48acd9b7ed.
    Sign-off verdict of the database: SIGNOFF PASS

The netlist with the three SPEF files reads with no name missing and gives
sign-off's worst slack in ``func`` (+0.237 ns setup, +0.050 ns hold).

6 Grid report
=============

``make grid-report`` (run by ``make handoff``)::

    grid report bist: 119.47 mW, 24 mV at 1.25 times on VSS at 294.8 mW, 70% on Metal1 (VSS) at 134.4 mW, 0 check item(s) failed
    grid report sustained: 28.53 mW, 24 mV at 1.25 times on VSS at 96.3 mW, 70% on Metal1 (VSS) at 32.1 mW, 0 check item(s) failed

The tables equal run 44's. The power grid document's section 5 tables and
the drop maps in ``runs/`` are those of run 45.

7 Antenna rule with diodes held to the metal that reaches them
==============================================================

``signoff help closing`` gives a stricter copy of the kit's antenna deck,
which counts a diode only where the metal up to the layer being judged
reaches it. It was run by hand on the GDS of run 44 (1,937 s, 3.7 GB) and of
run 45 (1,724 s), with the same 20 markers on both. It is not part of the sign-off, and signoff's
antenna check and the kit's deck pass. It marks two gates inside SRAM
macros, each on every layer from Metal3 up (a cumulative ratio)::

    Ant.b_Metal3  u_bb0 (322.06 to 322.19, 338.82 to 341.41) um   cumulative ratio to Metal3 273.97 (limit 200)
    Ant.b_Metal3  u_di1 (1453.31 to 1453.44, 2061.23 to 2063.81) um cumulative ratio to Metal3 206.97 (limit 200)

The nearest input pins are ``u_bb0`` ``B_ADDR[2]`` (53 um away) and
``u_di1`` ``A_ADDR[6]`` (44 um away); which pin reaches each gate was not
traced. The help allows a ratio up to 220 to stand; ``u_bb0``'s 274 does
not. A diode beside those macro inputs before global routing is the fix, and
it was not made, since it would change the layout after the release run.

8 Run 46: the release bars
==========================

After run 45's record was committed (3159873), the clone was moved on to
that commit, whose changes to 67e18f8 are records, documents and the path
summary, and ``signoff run signoff/bdec.toml -j 12 --release --out
build/signoff/bdec-release`` judged run 45's build against the new record
(about 2,160 s, the last check ending at 2,153 s)::

    PASS  slack        60 of 60 items passed, 428 s
    PASS  drc          3 of 3 items passed, 2153 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS bdec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The DRC note says that the kit's extra rules were left out at this size;
they were not run by other means.

On run 44's build, before the pending rows came off and the record was
renewed, the release bars (three threads, about 72 minutes) had failed on
the same items as the plain run (the two pending rows and the record's
setup slack) and on nothing else.

9 Open and not checked
======================

- The kit's extra DRC rules, which the release bars leave out for a block of
  over 10,000 cells, were not run.
- The strict antenna deck of section 7 marks one gate inside ``u_bb0`` at a
  ratio of 274 against 200; it is not signed off by any check of the
  project and is listed as a weakness.

- The locked planned size still misstates the specification (pending row
  ``lock_cells``).
- Writes whose index can pass the range of their array were not examined.
- The arrivals of ``clk`` in mode ``bist`` and the derated extremes of the
  clock arrivals, which the integration notes gave for run 38, are not
  reported for run 45.
