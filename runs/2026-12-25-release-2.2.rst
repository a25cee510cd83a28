======================================================
Run record: release 2.2, slotted TopMetal2 edge straps
======================================================

:Date:     2026-12-25
:Commit:   f7717e4 for the layout (RTL freeze 712b033)
:Stages:   run 71: ``make signoff RECORD=1 NUM_CORES=14`` in a clean clone
           with an empty build folder, an empty ``HOME`` and the locked
           limits beside it; run 72: the kit's DRC decks on nine windows
           cut out of run 71's GDS; run 73: ``signoff run
           signoff/bdec_extra.toml -j 14 --only drc`` on run 71's GDS;
           run 74: ``make signoff RELEASE=1 NUM_CORES=8`` on run 71's build

1 Result
========

Every TopMetal2 edge strap of release 2.1 was a single 40 um shape, wider than
the 30 um that the kit allows TopMetal2 without slits, and the kit's extra
rules flag each of its nine pieces (rule Slt.c.TM2, run 69). Commit f7717e4
draws each strap as two bars of 17.5 um with a 5 um slot inside the same
40 um band. Run 71 builds the block from an empty build folder with it and
gives SIGNOFF PASS with 29 checks. The kit's decks find no TopMetal2, TopVia2
or slit marker in nine windows around every end, notch and tap of the edge
straps (run 72), and sign-off's drc check with the kit's extra rules passes
with no marker on the whole GDS (run 73).

2 Change
========

``flow/pdn.tcl`` draws each edge strap as two stripes of 17.5 um, 22.5 um
apart centre to centre, where it drew one of 40 um. The bars fill the strap's
band (17.5 + 5 + 17.5 = 40 um), so the tap places, the notches in the outer
straps, the mesh and the TopMetal1 straps stay where they were; the script
stops if the bars do not fill the band or are wider than 30 um. The 5 um slot
is the kit's recommended space beside a TopMetal2 line wider than 5 um with a
parallel run over 50 um (TM2.bR). Each tap pin runs across both bars of its
strap and joins them. pdngen puts an array of 40 TopVia2 cuts under each bar
at each TopMetal1 strap (80 a strap, where the 40 um strap had 100).

Signals do not use TopMetal2, so the netlist, placement and routing do not
depend on the change. With the flow at 14 threads, as in runs 66 and 68, every
timing, power, area and clock figure of run 71 equals run 68's.

Before the full run, the top-metal supply shapes of the power grid stage were
written to a GDS and run through the kit's ``run_drc.py`` (main and extra
rules): no marker of Slt.c.TM2 with the bars, and 4 with the same shapes drawn
40 um wide again. The other markers of that probe are density and enclosure
rules of layers that a file of top metal alone does not hold.

3 Run 71: sign-off
==================

The stage times of run 71 are listed in the following table. This machine ran
each stage about 2 to 2.5 times slower than the machine of run 66.

+--------------------+-----------------------------------------------+--------+
| Stage              | Figures                                       | Time s |
+====================+===============================================+========+
| Synthesis          | 48,703 cells (sign-off's count)               | 244    |
+--------------------+-----------------------------------------------+--------+
| Power grid         | two bars per edge strap                       | 20     |
+--------------------+-----------------------------------------------+--------+
| Placement          | done                                          | 593    |
+--------------------+-----------------------------------------------+--------+
| Clock tree         | done                                          | 373    |
+--------------------+-----------------------------------------------+--------+
| Global route       | done                                          | 939    |
+--------------------+-----------------------------------------------+--------+
| Detailed route     | done                                          | 4,020  |
+--------------------+-----------------------------------------------+--------+
| First ECO round    | 198 hold buffers; out: setup -0.006 ns        | 1,505  |
+--------------------+-----------------------------------------------+--------+
| Second ECO round   | done                                          | 981    |
+--------------------+-----------------------------------------------+--------+
| Third ECO round    | 146 macro inputs given a delay cell           | 2,167  |
+--------------------+-----------------------------------------------+--------+
| Final              | done                                          | 120    |
+--------------------+-----------------------------------------------+--------+

The whole command took 13,907 s. Its figures are listed in the following
table against run 68 (release 2.1).

+-------------------------------------+-----------------+-----------------+
| Figure                              | Run 71          | Run 68          |
+=====================================+=================+=================+
| Verdict                             | SIGNOFF PASS,   | SIGNOFF PASS,   |
|                                     | 29 checks       | 29 checks       |
+-------------------------------------+-----------------+-----------------+
| Setup at slow, hold at fast         | +0.1213 ns,     | +0.121 ns,      |
|                                     | +0.0446 ns      | +0.0446 ns      |
+-------------------------------------+-----------------+-----------------+
| Cells: synthesis, logic, placed     | 48,703, 43,510, | same            |
|                                     | 65,795          |                 |
+-------------------------------------+-----------------+-----------------+
| Memory BIST, sustained, no-burst    | 118.27, 13.78,  | same            |
| power                               | 3.07 mW         |                 |
+-------------------------------------+-----------------+-----------------+
| Drop at 1.25 times, memory BIST     | 5.58 mV VDD,    | 5.47 and        |
|                                     | 6.23 mV VSS     | 6.12 mV         |
+-------------------------------------+-----------------+-----------------+
| Drop at 1.25 times, sustained       | 2.05 and        | 2.03 and        |
|                                     | 2.72 mV         | 2.70 mV         |
+-------------------------------------+-----------------+-----------------+
| Largest tap, memory BIST at 1.25    | 29.43 mA        | 29.50 mA        |
+-------------------------------------+-----------------+-----------------+
| Worst TopMetal2, memory BIST        | 3.0% of the DC  | 2.6%            |
|                                     | limit           |                 |
+-------------------------------------+-----------------+-----------------+
| Macro clock lead                    | 35 of 36;       | same            |
|                                     | ``u_tb``        |                 |
|                                     | 0.749 ns        |                 |
+-------------------------------------+-----------------+-----------------+
| Clock nets rewired without an edit  | 328, 254, 172   | same            |
+-------------------------------------+-----------------+-----------------+
| Strict antenna deck                 | 0 markers       | 0 markers       |
+-------------------------------------+-----------------+-----------------+
| Own steps                           | 10 of 11        | 10 of 11        |
+-------------------------------------+-----------------+-----------------+

``runs/signoff.csv`` came out of the run unchanged. Sign-off's drc check
passed with 0 markers of the main rules, and noted that the extra rules were
not run, since the design has over 10,000 cells. ``make grid-report`` on the
run's sign-off folders wrote the tables of *bdec Power Grid*, section 5.8, and
``runs/routed.png`` is drawn from its final database.

4 Runs 72 and 73: the kit's extra rules
=======================================

4.1 Run 72: nine windows of the edge straps
-------------------------------------------

``scripts/clip_gds.py`` cut nine windows out of run 71's GDS, each holding the
clipped top cell with its cells as instances. The windows, in die coordinates
(um), are listed in the following table.

=========== ================================= ====================================
Window      x0, y0, x1, y1                    Holds
=========== ================================= ====================================
s_west      100, 0, 400, 140                  west ends of both south straps
                                              (marker place 155.3, 73.6 of the
                                              release 2.1 GDS)
s_tap13     1100, 0, 1450, 140                south tap pair at 1/3 and its notch
s_tap23     2350, 0, 2700, 140                south tap pair at 2/3 and its notch
s_east      3450, 0, 3765.6, 140              east ends of both south straps
n_west      100, 2200, 400, 2362.5            west ends of both north straps
                                              (233.6, 2,268.9)
n_tap16     480, 2200, 800, 2362.5            north tap pair at 1/6 and its notch
n_tap12     1750, 2200, 2100, 2362.5          north tap pair at 1/2 and its notch
                                              (2,037.7, 2,314.9)
n_tap56     3000, 2200, 3300, 2362.5          north tap pair at 5/6 and its notch
n_east      3450, 2200, 3765.6, 2362.5        east ends of both north straps
=========== ================================= ====================================

On each window the kit's ``run_drc.py`` ran with ``--mp=1 --no_density``,
which runs ``ihp-sg13g2.drc`` (the main rules, recommended rules included) and
then ``sg13g2_maximal.drc`` (the extra rules). Density was left out, since it
is judged over the chip. The commands were::

    klayout -b -r scripts/clip_gds.py -rd gds=build/flow/6_final.gds \
        -rd out=CLIPS/gds -rd windows="s_west:100,0,400,140 ..."
    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
        --path=CLIPS/gds/NAME.gds --topcell=bdec_NAME --run_dir=CLIPS/drc_NAME \
        --mp=1 --no_density

No window gave a marker of any slit (Slt), TopMetal1 or TopMetal2 rule. The
nine windows gave 9,013 markers of 53 other rules (Act, Cnt, CntB, Gat, M1 to
M5, NW, pSD, V1 to V4, TV1 and TV2), and every one lies within 0.5 um of a
window's edge, where the cut leaves parts of cells, vias and via arrays
behind. None lies further inside a window. In the first pass the extra-rule step of window
s_tap13 ended with signal 11 after its log had reported the deck complete;
that window was run again alone and finished without a fault, and its second
report is the one counted.

The same s_west window with its two 5 um slots filled in with TopMetal2 gives
2 markers of Slt.c.TM2, so the rule reads these shapes.

A window of TopMetal1, TopVia2 and TopMetal2 around the north taps at 1/2 is
drawn in ``runs/edge_straps.png`` by ``scripts/clip_picture.py``: the VDD tap
lands on the end of an outer VDD piece, and the VSS tap passes through the
notch to the inner VSS bars.

4.2 Run 73: sign-off's extra rules on the whole GDS
---------------------------------------------------

Run 73, ``signoff run signoff/bdec_extra.toml -j 14 --only drc --out
build/signoff/extra`` on run 71's build, started as soon as run 71 ended. Its
drc check passed with no marker in 9,008 s, with the kit's main and extra
rules over the whole GDS; it noted that density was not checked and that the
SRAM macros are black boxes. On release 2.1's GDS the same check gave 9
markers of Slt.c.TM2 (run 69). Beside it, the kit's extra-rule deck was
started on twelve tiles of the whole GDS, each with 60 um of overlap, and
stopped after 24 minutes without a result, so that sign-off's run, which
splits the extra rules into parts of its own, got the cores.

5 Release bars, hand-off and CI
===============================

Run 74, ``make signoff RELEASE=1 NUM_CORES=8`` on run 71's build at f7717e4,
gives SIGNOFF PASS with 30 checks, ``record`` among them, in 3,185 s beside
run 73 and CI. The release bars leave the extra rules out, as for every design
of over 10,000 cells. The project's own steps pass 10 of 11; ``make
clock-wires`` fails on the same 328, 254 and 172 nets.

CI (``bash .ci/run`` in a clean clone of 2aa33ac with an empty ``HOME``)
passed 7 of 7 steps in 1,591 s, beside runs 73 and 74.

``make handoff`` on run 71's build wrote 40 files and read each back
(1,128 s). Its abstract closes TopMetal2 along the straps from y 2.56 to
98.56 um and from 2,243.94 to 2,339.94 um, and to the die edge at the taps,
the 5 um slots included, which leaves the chip the same TopMetal2 as in
run 66.
