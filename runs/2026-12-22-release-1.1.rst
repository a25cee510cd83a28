=====================================================================
Run record: release 1.1
=====================================================================

:Date:     2026-12-22 and 2026-12-23
:Commit:   522d0b4 (RTL of e1c7627), the release commit
:Stages:   run 48: ``make signoff RECORD=1 NUM_CORES=12`` in a clean clone
           of 522d0b4 with an empty build folder, an empty ``HOME`` and the
           locked limits beside it, then ``make path-report``, ``make
           handoff`` and ``make routed-picture`` on its build; run 49:
           ``signoff run signoff/bdec_eco.toml --release`` on run 48's build
           at the record commit 84a6f02

1 Changes since release 1.0
===========================

Release 1.1 is the layout of release 1.0 with a diode at 81 SRAM inputs. The
RTL, constraints and flow of release 1.0 are unchanged, so ``make`` builds the
release 1.0 database first, and the antenna ECO (``eco/``) starts from it. The
commits after 67e18f8 that change what is built or judged are listed in the
following table.

+----------+------------------------------------------------------------+
| Commit   | Change                                                     |
+==========+============================================================+
| e939e91  | Antenna ECO stage on the routed database, sign-off of its  |
|          | result (``signoff/bdec_eco.toml``, with the release layout |
|          | frozen), and the strict antenna deck as a Makefile target  |
|          | and an own step of ``make signoff``                        |
+----------+------------------------------------------------------------+
| 7966ab2  | Frozen table without an exception for the diodes (an      |
|          | exception that matches no change fails), cumulative ratios |
|          | in the deck's markers, routed picture of the ECO           |
+----------+------------------------------------------------------------+
| 494045d, | Path report: clock arrival at register and macro clock     |
| 0281580, | pins in every mode at slow, typical and fast, read from    |
| fe3a98f  | the ECO's final database                                   |
+----------+------------------------------------------------------------+
| 47c63f8, | Six assertions for array writes added to the RTL and taken |
| 522d0b4  | out again, since they change the synthesized netlist       |
|          | (*bdec Design Review*, section 3.1). The RTL at 522d0b4 is |
|          | that of e1c7627.                                           |
+----------+------------------------------------------------------------+

2 Run 48: sign-off from an empty build folder
=============================================

The flow took 8,488 s at twelve threads to the release 1.0 database
(synthesis 183 s, placement 552 s, tree 316 s, global route 1,250 s,
detailed route 2,177 s, ECO rounds 1,452, 857 and 1,370 s, final stage
108 s). Its signal wire (4,660,778 um) and via count (471,097) are those of
run 45. The antenna ECO took 634 s and its final stage 111 s, and sign-off
2,395 s. Sign-off::

    SIGNOFF PASS bdec-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 538 s
    PASS  slack        60 of 60 items passed, 401 s
    PASS  rtl          7 of 7 items passed, 2135 s
    PASS  drc          3 of 3 items passed, 2381 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared

The lock check, not applicable in run 45's clone, compared the limits with
the locked ones and passed. Every figure of the ECO stage equals run 47's:

    ECO: 81 cells added, 0 removed, 0 resized, 0 moved
    eco_compare: signal wire 4660778 um to 4661508 um (+730 um)
    eco_compare: signal vias 471097 to 471326 (+229)

The wire of 200 nets changed: the 79 nets with a new diode, 103 clock nets
(the clock roots and branches of the macro wrappers among them) and 18
others. The detailed router reroutes the neighbours of the ripped-up nets in
its repair, and sign-off's frozen check counts 219 rerouted nets.

The project's own steps (condensed; the grid lines give one line a rail)::

    STA-1648 and STA-1650 warnings in the ECO and final logs: 0
    FLOORPLAN CHECK PASS (build/eco/6_final.odb)
    scan: 9 passed, 0 failed
    xcheck: build/signoff/bdec/layout/final.v
    xcheck: 431 cycles of out_valid, out_last, bist_done, bist_fail checked, 0 unknown
    grid check at 1.25 times 119.47 mW, supply 1.2 V
    VDD  worst drop 8.37 mV, worst tap 28.59 mA, worst wire 74.5% (Metal1), worst via 15.4% (Via4)
    VSS  worst drop 9.73 mV, worst tap 29.77 mA, worst wire 88.9% (Metal1), worst via 18.8% (Via4)
    antenna-strict: 0 markers over the ratio limit of 200
    figures: power_mw=28.528
    grid check at 1.25 times 28.53 mW, supply 1.2 V
    VDD  worst drop 5.68 mV, worst tap 7.94 mA, worst wire 74.9% (Metal1)
    VSS  worst drop 7.11 mV, worst tap 6.92 mA, worst wire 88.8% (Metal1)
    signoff: 9 passed, 0 failed

The whole ``make signoff`` took 15,076 s and ended with exit 0. The strict
antenna deck, a new own step, took 2,132 s on the ECO's GDS. On the release
1.0 GDS of the same flow it fails with 20 markers up to a cumulative ratio of
274.0 (*Run record: antenna ECO on the release 1.0 layout*, section 2, run
47), so the step was seen to fail once on a bad input. That release 1.0 GDS
was built again here and not judged again by the deck.

3 Margins against release 1.0
=============================

The figures of release 1.0 (run 45) and release 1.1 (run 48) are listed in
the following table. Timing is sign-off's, on its own extraction.

+------------------------------+---------------------+---------------------+
| Item                         | Release 1.0, run 45 | Release 1.1, run 48 |
+==============================+=====================+=====================+
| Setup, slow, ``func``        | +0.2373 ns          | +0.2370 ns          |
+------------------------------+---------------------+---------------------+
| Setup, slow, ``bist``        | +0.2373 ns          | +0.2370 ns          |
+------------------------------+---------------------+---------------------+
| Setup, slow, ``shift``       | +5.2947 ns          | +5.2904 ns          |
+------------------------------+---------------------+---------------------+
| Hold, fast, ``func``         | +0.0500 ns          | +0.0498 ns          |
+------------------------------+---------------------+---------------------+
| Hold, fast, ``bist``         | +0.0500 ns          | +0.0498 ns          |
+------------------------------+---------------------+---------------------+
| Hold, fast, ``shift``        | +0.0509 ns          | +0.0503 ns          |
+------------------------------+---------------------+---------------------+
| Hold, slow, every mode       | +0.0894 ns          | +0.0875 ns          |
+------------------------------+---------------------+---------------------+
| Macro input pins under       | none                | ``u_di1`` ``A_ADDR  |
| +0.050 ns hold, fast         |                     | [6]`` +0.0498,      |
|                              |                     | ``u_di0`` ``A_ADDR  |
|                              |                     | [7]`` +0.0499       |
+------------------------------+---------------------+---------------------+
| Clock slew, typical          | 108.72 ps           | 108.72 ps           |
+------------------------------+---------------------+---------------------+
| R6 macro clock pins in the   | 36 of 36            | 35 of 36            |
| window at slow               |                     | (``u_di6/A_CLK``    |
|                              |                     | 0.721 ns)           |
+------------------------------+---------------------+---------------------+
| Drop VSS, VDD, memory BIST   | 7.78, 6.69 mV       | 7.78, 6.69 mV       |
+------------------------------+---------------------+---------------------+
| Drop at 1.25 times, BIST     | 9.73, 8.37 mV       | 9.73, 8.37 mV       |
+------------------------------+---------------------+---------------------+
| Drop at 1.25 times,          | 7.11, 5.68 mV       | 7.11, 5.68 mV       |
| sustained workload           |                     |                     |
+------------------------------+---------------------+---------------------+
| Taps, BIST at 1.25 times     | 19.29 to 29.77 mA   | 19.29 to 29.77 mA   |
+------------------------------+---------------------+---------------------+
| Worst current density, BIST  | Metal1 88.9%, vias  | Metal1 88.9%, vias  |
| at 1.25 times                | 18.8%               | 18.8%               |
+------------------------------+---------------------+---------------------+
| Power, BIST and sustained    | 119.47, 28.53 mW    | 119.47, 28.53 mW    |
+------------------------------+---------------------+---------------------+
| Placed cells, cell area      | 65,496, 1.240 mm2   | 65,577, 1.241 mm2   |
+------------------------------+---------------------+---------------------+
| Signal wire, vias            | 4,660,778 um,       | 4,661,508 um,       |
|                              | 471,097             | 471,326             |
+------------------------------+---------------------+---------------------+
| DRC, LVS                     | 0 markers, pass     | 0 markers, pass     |
+------------------------------+---------------------+---------------------+
| Strict antenna deck          | 20 markers, worst   | 0 markers           |
|                              | 274.0               |                     |
+------------------------------+---------------------+---------------------+

Setup changes by 0.3 ps at the same endpoint. Every hold figure that got
worse did so because the ECO's detailed route rerouted clock nets beside the
diode nets (103 clock nets changed wire). The data nets of the two macro pins
under +0.050 ns were not rerouted, and their capture clocks were. Hold at
``u_di1`` ``A_ADDR[6]`` fell from +0.0500 ns to +0.0498 ns, and at ``u_di0``
``A_ADDR[7]``, which was not among run 45's five worst hold paths (the fifth
at +0.0509 ns), it is now +0.0499 ns. Both stay above sign-off's bar of 0 with the 50 ps hold uncertainty
inside. The lead of ``u_di6/A_CLK`` fell from 0.772 ns to 0.721 ns when its
clock root was rerouted, so it falls 0.029 ns short of the window at slow, and
no macro clock pin lags its registers at slow or fast. A lead trim in the ECO
stage or routing that leaves clock nets untouched would mend both, and
neither was made for this release. The ECO's final-stage report of the
leads::

    u_di6/A_CLK            clk           141      0.721      0.598      0.302      0.281
    macro clock pins: 35 of 36 lead by 0.75 to 0.9 ns at slow, 0 lag at slow or fast

``make path-report`` on run 48's build (21 sessions) agrees with sign-off
within 0.005 ns, and the final stage's extraction gives sign-off's worst
slack in every mode and corner::

    mode   corner check       flow   signoff difference    report agreement
    func   slow  setup     0.2370    0.2370   +0.0000    0.2370   +0.0000
    func   fast  hold      0.0498    0.0498   +0.0000    0.0498   +0.0000
    shift  fast  hold      0.0503    0.0503   +0.0000    0.0503   +0.0000
    bist   fast  hold      0.0498    0.0498   +0.0000    0.0498   +0.0000

Hold at the macro inputs at fast, smallest per macro in ``bist``::

      u_bb0    A_DIN[12]            0.0525
      u_bb1    A_DIN[2]             0.0509
      u_bb2    A_DIN[13]            0.0695
      u_bb3    A_DIN[22]            0.0508
      u_di0    A_ADDR[7]            0.0499
      u_di1    A_ADDR[6]            0.0498
      u_di2    A_BIST_ADDR[1]       0.0530
      u_di3    A_DIN[11]            0.0585
      u_di4    A_ADDR[9]            0.0720
      u_di5    A_ADDR[6]            0.0510
      u_di6    A_ADDR[4]            0.0622
      u_di7    A_ADDR[4]            0.0726
      u_di8    A_BIST_ADDR[3]       0.0609
      u_tb     A_DIN[31]            0.0508

The clock arrivals of every mode at slow, typical and fast (``make
path-clock-report``) are given in *bdec Integration Notes*, section 5.2.

4 Hand-off views and grid report
================================

``make handoff`` on run 48's build built every view into ``build/handoff/``
and read each back (exit 0). The manifest lists 40 files built at 522d0b4,
with the run's own changes to ``runs/signoff.csv`` and ``runs/routed.png``
in the clone. Excerpts of ``readback.log``::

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

The read-back prints slack to 1 ps, so sign-off's +0.0498 ns shows as
0.050. The pin table of *bdec Integration Notes*, printed again on run 48's
database, is unchanged. The grid report (``make grid-report``, run by
``make handoff``) gives the tables of *bdec Power Grid*, section 5, which
differ from run 45's by 0.01 mA in two taps and 0.1 uA in one via, and the
drop maps in ``runs/``.

5 Run 49: the release bars
==========================

After run 48's record was committed (84a6f02), ``signoff run
signoff/bdec_eco.toml --release -j 4 --out build/signoff/release`` judged
run 48's build from a clean clone of that commit, whose changes to 522d0b4
are the record alone (3,816 s, at four threads while run 48's own steps and
reports ran beside it)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 557 s
    PASS  slack        60 of 60 items passed, 1032 s
    PASS  drc          3 of 3 items passed, 3575 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS bdec-eco: 31 passed; not applicable: rebuilt, levels, faults

The DRC note says that the kit's extra rules were left out at this size;
they were not run by other means.

6 Open and not checked
======================

- The kit's extra DRC rules, which the release bars leave out for a block of
  over 10,000 cells, were not run.
- ``u_di6/A_CLK`` is outside review R6's window by 0.029 ns at slow, and two
  macro address inputs hold by less than the flow's repair margin of
  +0.050 ns (section 3).
- The locked planned size still misstates the specification (pending row
  ``lock_cells``).
- Six array writes have no simulation check, since their assertions change
  the synthesized netlist (*bdec Design Review*, section 3.1).
- No test catches the six mutant survivors. Their reasons rest on reading
  the RTL (*bdec Test Plan*, section 9.1).
- The strict deck was not run again on the release 1.0 GDS of this build.

