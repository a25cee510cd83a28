=====================================================================
Run record: release 2.1, defects at the ports and a new RTL freeze
=====================================================================

:Date:     2026-12-24
:Commit:   6bd646f (RTL freeze 712b033) for run 66, aba2c15 for run 68,
           the release commit
:Stages:   runs 66 and 68 with ``make signoff RECORD=1 NUM_CORES=14`` in
           clean clones with an empty ``HOME`` and the locked limits beside
           them, run 66 from an empty build folder and run 68 from the third
           ECO round on a copy of run 66's build; runs 67 and 70: ``make
           signoff RELEASE=1`` on the builds of runs 66 and 68; run 69:
           ``signoff run signoff/bdec_extra.toml --only drc`` on run 66's GDS

1 Result
========

The new RTL freeze 712b033 mends four defects at the ports, and its layout
signs off. Run 66, from an empty build folder, gives SIGNOFF PASS with 29
checks, ``rtl`` among them for the first time since release 2.0, but three
write inputs of ``u_bb3`` hold by less than review R6's +0.050 ns. Run 68 runs
the third ECO round again on run 66's build with the hold pick moved after the
clock lead trim: SIGNOFF PASS with 29 checks, setup +0.121 ns at slow, hold
+0.0446 ns at fast at the one macro input still under the margin. The
sustained workload draws 13.78 mW and 52,868 nJ, 44.2% of release 2.0's
figures, and the no-burst stretch 3.07 mW. The bench's cycle counts are
unchanged (2,938, 2,945 and 39,040). The project's own steps pass 10 of 11;
``make clock-wires`` fails as before.

2 Changes since the release 2.1 candidate
=========================================

The commits after 690c0e1 that change what is built or judged are listed in
the following table.

+----------+------------------------------------------------------------+
| Commit   | Change                                                     |
+==========+============================================================+
| 6a206c7, | A front-end abort drops the record that waits for the      |
| 3e28fe9, | tracker, the equalizer starts no burst on a result offered |
| e7bc586  | in the abort cycle, and the tracker takes a record offered |
|          | during the flush without effect                            |
+----------+------------------------------------------------------------+
| 712b033  | The type 3 header takes part in the choice between CS-4    |
|          | and MCS-1 to MCS-4; two payload areas in the traceback     |
|          | store; reference model and decoder cases with it           |
+----------+------------------------------------------------------------+
| d69ae04  | The block decoder takes a bank read only with the valid    |
|          | bit of its request                                         |
+----------+------------------------------------------------------------+
| 90849ce  | The constant bits of the header and GMSK burst positions   |
|          | are not registered                                         |
+----------+------------------------------------------------------------+
| af4bac8  | The third ECO round picks macro inputs under 0.08 ns of    |
|          | hold, not 0.05 ns                                          |
+----------+------------------------------------------------------------+
| aba2c15  | The third ECO round reads that hold after its clock lead   |
|          | trim                                                       |
+----------+------------------------------------------------------------+
| 2ed1622, | Port bench of ``bdec`` (``tests/unit/top``), unit tests of |
| 56ae04d, | the three defects, CI counts its steps by name, and        |
| afed438, | ``make unit`` runs every folder before its verdict         |
| 6bd646f  |                                                            |
+----------+------------------------------------------------------------+

3 Register proof
================

The release 2.1 candidate failed ``rtl`` on 24 bits of
``u_block_decoder.u_read.place_position`` (bits 0 to 7 of each of its three
slots). Every 8PSK header position lies between 153 and 221 and every GMSK
position is at most 129, so bits 8 and 7 of the three header position
registers and bit 8 of the GMSK position register could only ever load one
value. Synthesis made them constants, while the proof started the RTL
registers at either value. Slots 1 and 2 take the header positions alone, and
the 8PSK bit exchange makes bits 0 to 7 of its result depend on every input
bit, which is why those bits and no others differed. With the constant bits
written as constants (90849ce), the check alone on a scan database
(``signoff run --only lock,design,rtl``, about 5 minutes) passes:

+---------------------------------+-------------------------------+
| Scan database                   | ``rtl``                       |
+=================================+===============================+
| 690c0e1                         | 24 of 9,280 registers differ  |
+---------------------------------+-------------------------------+
| 90849ce                         | pass, 6 of 6 items            |
+---------------------------------+-------------------------------+
| 6bd646f (run 66's synthesis)    | pass, 6 of 6 items            |
+---------------------------------+-------------------------------+

In sign-off, six compare points rest on 20,000 random cycles rather than a
proof (``place_base[*][0]`` among them), which the check reports as a note.

4 Run 66: the new freeze from an empty build folder
===================================================

The figures of each stage are listed in the following table, at the slow corner
on the stage's own estimate, and from the first ECO round on, on extraction
before the round.

+--------------------+-----------------------------------------------+--------+
| Stage              | Figures                                       | Time s |
+====================+===============================================+========+
| Synthesis          | 48,703 cells (sign-off's count), 43,510       | 99     |
|                    | logic cells                                   |        |
+--------------------+-----------------------------------------------+--------+
| Placement          | done                                          | 351    |
+--------------------+-----------------------------------------------+--------+
| Clock tree         | 63,781 cells, 56.0%; setup -0.402 ns          | 196    |
+--------------------+-----------------------------------------------+--------+
| Global route       | 633 SRAM input diodes, worst estimate after   | 457    |
|                    | them 156.3; setup -0.426 ns                   |        |
+--------------------+-----------------------------------------------+--------+
| Detailed route     | done                                          | 1,574  |
+--------------------+-----------------------------------------------+--------+
| First ECO round    | in: setup -0.630 ns, hold -0.164 ns at fast;  | 632    |
|                    | 198 hold buffers, 12 macro output buffers, 51 |        |
|                    | far-sink buffers, 6 diodes; out: -0.006 ns    |        |
+--------------------+-----------------------------------------------+--------+
| Second ECO round   | in: no violation; 25 hold buffers             | 393    |
+--------------------+-----------------------------------------------+--------+
| Third ECO round    | 140 macro inputs given a delay cell, 27       | 914    |
|                    | router diodes in two antenna rounds           |        |
+--------------------+-----------------------------------------------+--------+
| Final              | 65,791 cells, 56.2%; setup +0.121 ns          | 75     |
+--------------------+-----------------------------------------------+--------+

The whole command took 6,127 s. At the tree stage the worst path, from
``u_block_decoder/step[4]`` to ``walking``, ran through a chain of 28
``rebuffer`` cells (``sg13g2_buf_2``, fan-out 1, about 0.11 ns each) that the
tree stage's setup repair had strung on it. The first ECO round's repair
removed the shortfall (-0.630 to -0.006 ns), so no change was made for it.

Sign-off gives SIGNOFF PASS with 29 checks, ``rtl`` among them. Setup is
+0.121 ns at slow in ``func`` and ``bist``, hold +0.0324 ns at fast. That hold
is at ``u_bb3/u_macro/A_DIN[3]``, and ``A_DIN[8]`` and ``A_DIN[1]`` follow at
+0.0397 and +0.0443 ns, under the +0.050 ns of review R6. The third round
had read hold at the macro inputs before it trimmed the macro clock leads,
and then put a ``sg13g2_buf_2`` behind ``u_bb3``'s ``A_CLK``, which made that
macro's clock later. ``A_DIN[1]`` was read at +0.058 ns and given a delay
cell; ``A_DIN[3]`` and ``A_DIN[8]`` were read above 0.08 ns and given none.
Commit aba2c15 moves the pick after the trim.

The own steps pass 10 of 11. ``make clock-wires`` fails: the rounds gave new
wire to 328, 254 and 172 clock nets that they did not edit.

5 Run 68: the third round again
===============================

Commit aba2c15 reads the macro input hold after the trim. Run 68 copied run
66's build, marked the stages up to the third round's extraction as current
and ran ``make signoff RECORD=1 NUM_CORES=14`` from the third round on. Rounds
1 and 2 take no path that the change touches. The round read the inputs of
``u_bb3``'s write port at +0.017 to +0.072 ns after the trim (``A_DIN[3]``
+0.052 ns, ``A_DIN[1]`` +0.023 ns) and gave 146 macro inputs a delay cell,
against 140 in run 66. The results are listed in the following table.

+-------------------------------------+---------------+---------------+
| Figure                              | Run 66        | Run 68        |
+=====================================+===============+===============+
| Verdict                             | PASS, 29      | PASS, 29      |
+-------------------------------------+---------------+---------------+
| Setup at slow                       | +0.121 ns     | +0.121 ns     |
+-------------------------------------+---------------+---------------+
| Hold at fast                        | +0.0324 ns    | +0.0446 ns    |
+-------------------------------------+---------------+---------------+
| Macro inputs under +0.050 ns        | 3 (u_bb3)     | 1 (u_bb3      |
|                                     |               | ``A_DIN[1]``) |
+-------------------------------------+---------------+---------------+
| Macro clock pins in the lead window | 35 of 36      | 35 of 36      |
+-------------------------------------+---------------+---------------+
| Cells placed                        | 65,791        | 65,795        |
+-------------------------------------+---------------+---------------+
| BIST and sustained power            | 118.27, 13.78 | 118.27, 13.78 |
|                                     | mW            | mW            |
+-------------------------------------+---------------+---------------+
| Strict antenna deck                 | 0 markers     | 0 markers     |
+-------------------------------------+---------------+---------------+
| Time                                | 6,127 s       | 3,073 s       |
+-------------------------------------+---------------+---------------+

``A_DIN[1]`` keeps its delay cell (0.096 ns at fast) and ends at +0.0446 ns,
so sign-off's extraction reads that path about 0.07 ns shorter than the
flow's did before routing. Its cause was not found. The one pin outside the
lead window is ``u_tb`` ``A_BIST_CLK`` at 0.749 ns in both runs.

6 Release bars and extra rules
==============================

The release bars (``make signoff RELEASE=1 NUM_CORES=12``) ran on each
build after its record was committed: run 67 on run 66's build at 94e37e5 and
run 70 on run 68's build at f79ba30. Both give SIGNOFF PASS with 30 checks,
``record`` among them, and the own steps pass 10 of 11 in both, with
``make clock-wires`` failing as in the record runs. The bars leave out the
kit's extra DRC rules above 10,000 cells.

Run 69 is ``signoff run signoff/bdec_extra.toml -j 2 --only drc`` on run 66's
GDS, started beside the sign-off steps. It took 9,895 s and failed on 9 markers, all of rule Slt.c.TM2
(TopMetal2 wider than 30 um with no slit), the first three at y 27.56 um on
the south edge straps (x 666.8, 1,838.6 and 3,093.8 um). The edge straps are
40 um wide and the same in runs 45 and 58 (*bdec Power Grid*, section 1), so
every release would break this rule. The main rules give no marker. Run 68 changes only the
cells and wires of the third round, and its GDS was not judged with the extra
rules.

7 Open points
=============

The points that stay open are listed below.

- Hold at ``u_bb3`` ``A_DIN[1]``, +0.0446 ns at fast, and ``u_tb``
  ``A_BIST_CLK``, 1 ps under the lead window (review R6).
- ``make clock-wires``: 328, 254 and 172 clock nets with new wire and no edit.
- The extra DRC rules (run 69): 9 markers of Slt.c.TM2 on the 40 um TopMetal2
  edge straps; no slit or narrower strap was made.
- The SRAM diode threshold and the 95% antenna limit were not derived again.
- Mutant 109, a new survivor in the burst reader's abort condition, has a
  reason from reading the RTL and no run (*bdec Test Plan*, section 9.1).
- The stages before the third round of run 68 were run once, in run 66.
