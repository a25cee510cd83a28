=====================================================================
Run record: release 2.0
=====================================================================

:Date:     2026-12-23
:Commit:   cf34ba4, the release commit (RTL freeze 6c7e6f6)
:Stages:   run 56: ``make signoff RECORD=1 NUM_CORES=14`` in a clean clone
           with an empty build folder, an empty ``HOME`` and the locked
           limits beside it, at 8796714 to the second ECO round and at
           2284a6f from the third; runs 57 and 58: the same command again
           from the ECO rounds at 140b60a and cf34ba4; then ``make
           clock-wires``, ``make path-report``, ``make handoff`` and ``make
           routed-picture`` on run 58's build; run 59: ``signoff run
           signoff/bdec.toml --release`` on run 58's build at the record
           commit cd4c025

1 Changes since release 1.1
===========================

Release 2.0 is the 117 MHz grade of the block, built again from its RTL in
the same outline. The commits after 522d0b4 that change what is built or
judged are listed in the following table.

+----------+------------------------------------------------------------+
| Commit   | Change                                                     |
+==========+============================================================+
| 6c7e6f6  | Period of ``clk`` from ``design.json`` (8.547 ns) for the  |
|          | constraints and synthesis, the three register stages of    |
|          | the grade, six write assertions and the code-copy          |
|          | assertion. RTL freeze.                                     |
+----------+------------------------------------------------------------+
| acd677c  | SRAM input diodes placed at the end of global routing,     |
|          | where the strict estimate of an input reaches 90; the      |
|          | flow's own final layout is signed off                      |
+----------+------------------------------------------------------------+
| 50ff546  | Clock branch buffers in a column at each trunk repeater    |
+----------+------------------------------------------------------------+
| 4a0049a  | Strict antenna deck and sustained workload power run      |
|          | beside the sign-off run                                    |
+----------+------------------------------------------------------------+
| 8796714  | ECO macro output buffers named by round                    |
+----------+------------------------------------------------------------+
| 0a8916d, | Third ECO round: the clocks' common-period warning kept    |
| 2284a6f  | out of the JSON setup report, and setup repair by sizing   |
|          | alone (section 2.2)                                        |
+----------+------------------------------------------------------------+
| 140b60a  | Antenna repair after every detailed route of a round       |
|          | (section 3.2)                                              |
+----------+------------------------------------------------------------+
| cf34ba4  | Third ECO round: a delay cell in front of each macro input |
| with     | under the hold margin, read on the extraction, and         |
| 16e19d9, | antennas checked against 95% of the cumulative limit       |
| 70323b0  | (section 3.3)                                              |
+----------+------------------------------------------------------------+

2 Run 56: flow from an empty build folder
=========================================

2.1 Stages
----------

The flow ran at 14 threads in a clean clone with an empty build folder. An
earlier start of the same run on another machine was cut off with that
machine in the first ECO round and left no result.
The figures of each stage are listed in the following table. Setup and hold
are at the slow corner on the stage's own estimate, and from the first ECO
round on, on extraction before the round.

+--------------------+-----------------------------------------------+--------+
| Stage              | Figures                                       | Time s |
+====================+===============================================+========+
| Synthesis          | 48,558 cells, 43,317 logic cells              | 117    |
+--------------------+-----------------------------------------------+--------+
| Placement          | 58,532 cells, 54.8%; setup -0.312 ns with     | 451    |
|                    | ideal clocks (SRAM read path of ``u_bb0``)    |        |
+--------------------+-----------------------------------------------+--------+
| Clock tree         | 62,821 cells, 55.7%; setup -0.085 ns          | 300    |
+--------------------+-----------------------------------------------+--------+
| Global route       | no overflow (Metal2 30.0%, Metal3 28.9%);     | 639    |
|                    | 650 SRAM input diodes, worst estimate after   |        |
|                    | them 191.8; setup -0.252 ns, hold -0.828 ns   |        |
+--------------------+-----------------------------------------------+--------+
| Detailed route     | 0 violations; 122 router diodes in two        | 1,360  |
|                    | antenna rounds                                |        |
+--------------------+-----------------------------------------------+--------+
| First ECO round    | in: setup -0.545 ns, hold -0.066 ns (fast     | 1,137  |
|                    | -0.056 ns); 63 port buffers, 60 far-sink      |        |
|                    | buffers, 14 macro output buffers, 13 resized, |        |
|                    | 143 hold buffers, 0 violations                |        |
+--------------------+-----------------------------------------------+--------+
| Second ECO round   | in: setup -0.061 ns, hold -0.306 ns (fast     | 407    |
|                    | -0.205 ns); 6 pin swaps, 51 hold buffers      |        |
+--------------------+-----------------------------------------------+--------+
| Third ECO round    | in: no violation, 3 endpoints under the       | 374    |
|                    | 0.1 ns margin (+0.036 ns); 5 cells resized    |        |
+--------------------+-----------------------------------------------+--------+
| Final              | 64,626 cells, 55.9%; setup +0.118 ns on the   | 57     |
|                    | stage's extraction; 36 of 36 macro clock pins |        |
|                    | in the lead window                            |        |
+--------------------+-----------------------------------------------+--------+

2.2 Stops in the third round
----------------------------

The third round stopped twice before it ran through, and each stop was
mended in the flow before the round was run again from the second round's
database. The first two rounds were not run again, since neither change
touches them (make's ``-o`` for their databases).

- At 117 MHz, OpenSTA finds no common period of ``clk`` and ``fe_clk`` and
  prints STA-1010 ahead of every report. The round reads its setup report
  as JSON text, and the warning came first in that text::

      Error: eco.tcl, 375 missing value to go with key

  The warning is now held out of that report, and any other text ahead of
  the JSON stops the round with its first line (0a8916d). The same guard
  went into the path report. On the second round's database, the guard
  without the suppression stopped as it should::

      Error: json_probe3.tcl, 11 ECO: the setup report is not JSON: [WARNING STA-1010] No common period was found between clocks clk and fe_clk.

- A second start stopped on a SPEF that a probe session had rewritten in
  the same folder while the round read it (STA-1670). The round ran again
  with nothing else in the folder.
- Setup repair then stopped in its first pass::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_block_decoder/u_read/fanout8224/X' and net 'u_block_decoder/u_read/net8223' at grid (1242000, 795600): found route to 1 pins, expected 8

  The last round now repairs setup by sizing alone (2284a6f), as it already
  took no pin swaps. It resized five cells and took its three endpoints to
  +0.118 ns on its own count.


3 Runs 56 and 57: sign-off and two misses
=========================================

3.1 Sign-off of run 56
----------------------

Sign-off of run 56 passed, and the project's own steps passed but one::

    SIGNOFF PASS bdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    antenna-strict: 32 markers over the ratio limit of 200
    === strict antenna deck FAILED in 991 s
    signoff: 8 passed, 1 failed

Sign-off's worst setup slack at slow is +0.0989 ns and its worst hold slack
+0.0286 ns at fast, the latter at ``u_di0/u_macro`` ``A_ADDR[1]`` from
``u_di0/address_q[1]``. Both meet sign-off's bars, but the hold figure is
0.021 ns under the +0.050 ns that the flow's repair keeps at every macro
input. All 36 macro clock pins lead their registers by 0.75 to 0.9 ns at
slow, and none lags at slow or fast (the final stage's report).

The strict deck marked two gates, each on four layers from Metal4 up: the
D pin of ``u_di6/u_collar.macro_address[9]`` (net ``net9708``, the BIST
address to three collars) at a cumulative ratio of 200.9, and the A pin of
``u_di6/wire21687`` (net ``di_address[26]``) at 200.0. Neither net has a
diode. The router's own check reads them at 199.99 and 199.54 against 200.

The floorplan step of the own checks built the three ECO rounds and the
final stage again, because ``flow/eco.tcl`` had changed after the first
round (section 2.2). The rebuilt final database gave a DEF equal to sign-off's
export of the signed-off one line for line, once the escaped slashes that
the export removes were removed. Sign-off's floorplan step now takes the
final database as it stands (e466140).

3.2 Run 57: antenna repair after every route
--------------------------------------------

The rounds repaired antennas only where the router's check failed, so a net
rerouted after the last repair kept no margin. Run 57 ran the three rounds
again with repair after every detailed route (140b60a). Every figure of run
56 came out again, the two markers among them: ``repair_antennas
-ratio_margin 30`` sizes the repair of a net that the check finds over the
limit, and adds nothing to a net just under it.

3.3 Run 58: the third round again
---------------------------------

The third round now makes two more edits (16e19d9, 70323b0 and cf34ba4).

- It reads hold at every macro input on the extraction before any edit and
  puts a ``sg13g2_dlygate4sd1_1`` in front of each input under +0.050 ns.
  The same check placed after the round's hold repair found nothing, since
  that repair times the round's own estimates, and a start of run 58 with it
  there was stopped. On the extraction::

      ECO: u_di0/u_macro/A_ADDR[1] hold 0.0286 ns, setup 7.129 ns on the extraction
      ECO: 1 macro inputs under the hold margin given a delay cell

- It checks and repairs antennas against 95% of each metal layer's
  cumulative limit and puts the technology's limits back before it writes
  the database. On run 57's final database the tightened check finds 11
  nets.

Run 58 ran the third round, the final stage, the GDS and ``make signoff``
again on run 56's build (2,396 s, exit 0). The round added the delay cell,
resized five cells and added 16 and then 1 diode in two antenna rounds, with
no net left over 95% of the limit::

    SIGNOFF PASS bdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    antenna-strict: 0 markers over the ratio limit of 200
    signoff: 9 passed, 0 failed

4 Margins against release 1.1
=============================

The figures of release 1.1 (run 48) and release 2.0 (run 58) are listed in
the following table. Timing is sign-off's, on its own extraction.

+------------------------------+---------------------+---------------------+
| Item                         | Release 1.1, run 48 | Release 2.0, run 58 |
+==============================+=====================+=====================+
| Period                       | 9.615 ns            | 8.547 ns            |
+------------------------------+---------------------+---------------------+
| Setup, slow, ``bist``        | +0.2370 ns          | +0.0989 ns          |
+------------------------------+---------------------+---------------------+
| Hold, fast, every mode       | +0.0498 ns          | +0.0503 ns          |
+------------------------------+---------------------+---------------------+
| Hold at macro inputs, fast   | +0.0498 ns          | +0.0513 ns (``bist``|
|                              |                     | ``u_di4``), +0.0517 |
|                              |                     | ns (``func``)       |
+------------------------------+---------------------+---------------------+
| R6 macro clock pins in the   | 35 of 36            | 36 of 36            |
| window at slow               |                     |                     |
+------------------------------+---------------------+---------------------+
| Clock slew, typical          | 108.72 ps           | 107.55 ps           |
+------------------------------+---------------------+---------------------+
| Power, BIST and sustained    | 119.47, 28.53 mW    | 134.76, 31.18 mW    |
+------------------------------+---------------------+---------------------+
| Drop at 1.25 times, BIST,    | 9.73, 8.37 mV       | 7.55, 6.70 mV       |
| VSS and VDD                  |                     |                     |
+------------------------------+---------------------+---------------------+
| Worst wire, BIST at 1.25     | 88.9% (Metal1 VSS)  | 39.3% (Metal1 VSS)  |
| times, of the 70% target     |                     |                     |
+------------------------------+---------------------+---------------------+
| Strict antenna deck          | 0 markers           | 0 markers           |
+------------------------------+---------------------+---------------------+
| Logic cells, sign-off count  | 44,641              | 43,304              |
+------------------------------+---------------------+---------------------+
| Signal wire                  | 4.662 m             | 4.537 m             |
+------------------------------+---------------------+---------------------+

``make path-report`` on run 58's build (21 sessions) gives sign-off's worst
slack in every mode and corner to 0.1 ps on both extractions. ``make
clock-wires`` fails on the rounds, as on release 1.1's::

    6_3_route to 6_4_eco: 3028 clock nets, 124 edited on purpose (39 of them with new wire), 255 with new wire that were not edited
    6_4_eco to 6_5_eco: 3027 clock nets, 8 edited on purpose (3 of them with new wire), 218 with new wire that were not edited
    6_5_eco to 6_6_eco: 3027 clock nets, 0 edited on purpose (0 of them with new wire), 135 with new wire that were not edited

5 Hand-off
==========

``make handoff`` on run 58's build built every view and read each back
(exit 0, 40 files at cd4c025). Excerpts of ``readback.log``::

    outline 3765.60 x 2362.50 um, class BLOCK
    pins: 109 of 109 ports match the database in use, layer and shape
    model slow_1p08V_125C: pass
    model typ_1p20V_25C: pass
    model fast_1p32V_m40C: pass
    worst slack max 0.098
    worst slack min 0.050
    netlist and constraints func: pass

6 Run 59: the release bars
==========================

``signoff run signoff/bdec.toml --release -j 4 --out
build/signoff/release`` judged run 58's build at the record commit cd4c025::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS bdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The DRC note says that the kit's extra rules were left out at this size.

7 Open and not checked
======================

- The ECO rounds give new wire to clock nets that they did not edit (section
  4). Holding them is written but not in the rounds.
- The stages up to detailed routing ran once, at 8796714, and were not run
  again at cf34ba4.
- The kit's extra DRC rules were not run.
- The locked planned size still misstates the specification (pending row
  ``lock_cells``).
