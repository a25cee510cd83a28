===============
bdec Power Grid
===============

The supply of bdec enters at five taps per rail on TopMetal2, three on the north edge and
two on the south edge, and reaches the cells and the 14 SRAM macros through a TopMetal2
mesh, north-south TopMetal1 straps, Metal5 macro grids and the Metal1 row rails. The
grid is built by ``flow/pdn.tcl``, and its structure and hand sizing are given in
*bdec Physical Design*, section 4. This document gives the loads of the two peak
workloads and the static drop and current density that they cause in the grid.

Section 5 gives the figures of the final layout from the sign-off power and IR checks
of both workloads. Section 5.7 holds those of release 2.1 at 117 MHz (sign-off run 66,
commit 6bd646f), the block as delivered now, section 5.0 those of release 2.0 at 117 MHz
(sign-off run 58, commit cf34ba4), and sections 5.1 to 5.6 those of release 1.1 at
104 MHz (sign-off run 48, commit 522d0b4). They replace the figures of sections 2 to 4, which are estimates on
the placed database of the first full netlist in the first outline, before clock tree
synthesis and routing, with the SRAM power taken from access counts. Section 6 gives the
cause and fix of the rail at the clock root for the 117 MHz grade and their result.

1 Grid
======

The grid that ``flow/pdn.tcl`` builds on the present outline, a die of
3,765.60 x 2,362.50 um, is listed in the following table for each rail. Every figure is
measured on the database of the flow's power grid stage with OpenROAD queries of the
special wires, vias and supply pins of VDD and VSS.

+------------------+-----------+-------------------------------+------------------------------+
| Element          | Layer     | Size                          | Cuts                         |
+==================+===========+===============================+==============================+
| Tap pin          | TopMetal2 | 30 um wide, five per rail,    | none                         |
|                  |           | from the die edge across its  |                              |
|                  |           | own edge strap (47.56 to      |                              |
|                  |           | 113.56 um long)               |                              |
+------------------+-----------+-------------------------------+------------------------------+
| Edge strap       | TopMetal2 | 40 um, one on each edge,      | 40 TopVia2 under each bar at |
|                  |           | 6 um from the other rail's;   | each TopMetal1 strap, 80 a   |
|                  |           | two bars of 17.5 um with a    | strap                        |
|                  |           | 5 um slot                     |                              |
+------------------+-----------+-------------------------------+------------------------------+
| Mesh             | TopMetal2 | 21 straps of 20 um at         | 50 TopVia2 at each           |
|                  |           | 100 um pitch, VDD and VSS     | TopMetal1 strap              |
|                  |           | alternating 50 um apart       |                              |
+------------------+-----------+-------------------------------+------------------------------+
| Transport        | TopMetal1 | 24 (VDD) and 23 (VSS) straps  | see the macro grids and rows |
|                  |           | of 10 um at 156.90 um pitch,  |                              |
|                  |           | VDD 112.88 um and VSS         |                              |
|                  |           | 191.33 um from the west core  |                              |
|                  |           | edge                          |                              |
+------------------+-----------+-------------------------------+------------------------------+
| Macro grid, 1P   | Metal5    | 6 (VDD) and 5 (VSS) straps of | 29,376 (VDD) and 24,480      |
|                  |           | 6 um, pitch 59.53 um          | (VSS) Via4, 1,980 to 2,376   |
|                  |           |                               | and 1,650 to 1,980 TopVia1   |
|                  |           |                               | per macro                    |
+------------------+-----------+-------------------------------+------------------------------+
| Macro grid, 2P   | Metal5    | 7 and 6 straps of 6 um, pitch | 28,224 and 24,192 Via4,      |
|                  |           | 56.39 um                      | 1,848 to 2,310 and 1,584 to  |
|                  |           |                               | 1,980 TopVia1 per macro      |
+------------------+-----------+-------------------------------+------------------------------+
| Row rails        | Metal1    | 0.44 um, 7.56 um pitch        | 4 cuts per via layer from    |
|                  |           |                               | Metal1 to TopMetal1 at each  |
|                  |           |                               | crossing with a strap of its |
|                  |           |                               | own rail (3,806 on VDD and   |
|                  |           |                               | 3,477 on VSS)                |
+------------------+-----------+-------------------------------+------------------------------+

Each tap pair stands on two neighbouring TopMetal1 straps, and its centre lies on its
nominal place (*bdec Physical Design*, section 4.1). Every TopMetal2 strap of a rail runs
from the outer side of the rail's first TopMetal1 strap to the outer side of its last, from
x 112.68 to 3,731.38 um on VDD and from 191.13 to 3,652.93 um on VSS. Apart from the edge
straps, the strap and via counts equal those of the databases of sign-off runs 45 and 58
(sections 5.4 and 5.0), whose edge straps were single 40 um shapes with 100 TopVia2 cuts at
each TopMetal1 strap. None of the figures of sections 2 to 4 has been measured on this
grid.

The kit allows TopMetal2 no wider than 30 um without slits (rule Slt.c.TM2), so each edge
strap is two bars of 17.5 um inside its 40 um band. The 5 um slot between them is the kit's
space beside a wide line with a long parallel run (rule TM2.bR). The tap pins cross both
bars of their own strap and join them, and the TopMetal1 straps join them through their
TopVia2 arrays.

The outer edge strap of each edge (VDD on the north edge, VSS on the south edge) is cut
where a tap of the other rail passes. ``pdngen`` ends each piece flush with the last
TopMetal1 strap of its own rail before the tap, so each gap is 146.9 um long, not the tap
width and two gaps (42 um). The north VDD strap is therefore split into four pieces and
the south VSS strap into three, which join only through the TopMetal1 straps and the mesh.
Each of their taps lands on the end of one piece over 20 um of its 30 um width.

The macro grids hold far more cuts than the drop requires (171 Via4 for 1.5 mV and 52
TopVia1 for 1 mV at the 12.8 mA of a 1P macro), because ``pdngen`` fills every crossing
of a Metal5 strap with a Metal4 supply stripe. The TopVia1 count of a macro depends on how
many TopMetal1 straps of the rail cross its Metal5 straps, five or six over a 1P macro and
four or five over a 2P macro.

2 Load
======

2.1 Workloads
-------------

The two peak workloads are bench runs on the placed netlist. Their power is listed in
the following table at the typical corner (1.2 V, 25 C), without the clock tree.

+-----------------+------------------+--------------------+---------+---------+---------+------------------+
| Workload        | Bench run        | Window             | Logic   | SRAM    | Total   | Current per rail |
|                 |                  |                    |         |         |         | at 1.25 times    |
+=================+==================+====================+=========+=========+=========+==================+
| Sustained MCS-9 | ``test=workload``| 78.1 to 3,412.5 us | 13.97 mW| 3.84 mW | 17.81 mW| 18.6 mA          |
| on 4 carriers   |                  |                    |         |         |         |                  |
+-----------------+------------------+--------------------+---------+---------+---------+------------------+
| Memory BIST on  | ``test=bist``    | 473.2 to 571.0 us  | 11.02 mW| 127.72  | 138.74  | 144.5 mA         |
| all 14 macros   |                  |                    |         | mW      | mW      |                  |
+-----------------+------------------+--------------------+---------+---------+---------+------------------+

Memory BIST is the peak, at 7.8 times the sustained workload, so it is the sign-off
workload. During the test every macro is accessed in every cycle (``MEN`` high, half
writes and half reads), which gives 10.5 mW for each 1P macro and 5.6 mW for each 2P
macro (writes on port A, reads on port B). The grid was sized for 185 mW with 12.3 mW
and 11.2 mW (*bdec Physical Design*, section 4.2).

The SRAM figures count accesses, not Liberty states. The kit's SRAM Liberty gives the
energy of a clock edge for each state of ``MEN``, ``WEN`` and ``REN``, and STA weights
these states as if the three pins were independent, which undercounts accesses by the
reciprocal of the ``MEN`` duty (up to 50 times in the sustained workload). Each port's power
is therefore taken as its clock frequency times the duty of ``WEN`` and of ``REN`` times
the Liberty energy of a write (110.9 pJ on 1P, 58.9 pJ on 2P) and of a read (91.8 pJ and
48.3 pJ), plus leakage.

The window of the BIST run covers the first test, from ``bist_start`` to ``bist_done``
in the netlist run (``bist_done`` at cycle 59,421), and was given to the run as times. The
bench now prints ``bist_from_ns`` and ``bist_to_ns`` at these two points
(*bdec Test Plan*, section 6), and the sign-off configuration takes its window from them.

2.2 Taps
--------

The tap currents are listed in the following table for memory BIST at 1.25 times. Each
is the current through the part of its pin between the die edge and its edge strap.

+-------+----------+--------------+--------------+
| Edge  | Position | VDD tap, mA  | VSS tap, mA  |
+=======+==========+==============+==============+
| North | 1/6      | 23.2         | 30.3         |
+-------+----------+--------------+--------------+
| North | 1/2      | 25.6         | 32.5         |
+-------+----------+--------------+--------------+
| North | 5/6      | 32.7         | 28.5         |
+-------+----------+--------------+--------------+
| South | 1/3      | 32.0         | 29.2         |
+-------+----------+--------------+--------------+
| South | 2/3      | 31.0         | 24.0         |
+-------+----------+--------------+--------------+
| Total |          | 144.5        | 144.5        |
+-------+----------+--------------+--------------+

The north taps carry 56% (VDD) and 63% (VSS) of the current, against the 57% planned. The
largest tap current is 32.7 mA, under the 45 mA that the tap straps were sized for. In
the sustained workload no tap carries more than 4.8 mA.

3 Static drop
=============

The specification's limit is 24 mV on each rail at 1.25 times the peak
(*bdec Physical Design*, section 4.3). The worst drop at any cell or macro pin is listed
in the following table, with the grid fed only at the ten taps.

+------------------+------+---------------+-----------------------------------+-----------+
| Workload         | Rail | Drop at 1.25  | Place                             | Share of  |
|                  |      | times         |                                   | 24 mV     |
+==================+======+===============+===================================+===========+
| Memory BIST      | VDD  | 6.28 mV       | block tracker, band A             | 26%       |
|                  |      |               | (2,101.0, 1,666.5 um)             |           |
+------------------+------+---------------+-----------------------------------+-----------+
| Memory BIST      | VSS  | 7.86 mV       | BIST clock gate, east end of band | 33%       |
|                  |      |               | A (3,578.3, 1,851.8 um)           |           |
+------------------+------+---------------+-----------------------------------+-----------+
| Sustained MCS-9  | VDD  | 3.61 mV       | burst reader, band B              | 15%       |
|                  |      |               | (1,698.6, 563.1 um)               |           |
+------------------+------+---------------+-----------------------------------+-----------+
| Sustained MCS-9  | VSS  | 3.65 mV       | equalizer clock gate, band B      | 15%       |
|                  |      |               | (1,699.2, 566.7 um)               |           |
+------------------+------+---------------+-----------------------------------+-----------+

The macro pins in the middle rows see 5.2 mV (DI5, DI7 and TB) at 1.25 times in memory
BIST. That is the drop of the TopMetal2 spreading and the TopMetal1 transport together,
against the 14 mV that the drop budget of *bdec Physical Design*, section 4.3, gives these
two parts. The worst VSS drop lies 94 um along a Metal1 rail from the last VSS TopMetal1
strap of the first outline (x 3,484.8 um), which ended 105 um short of its east core edge.
Before the clock tree a single clock gate drives the whole BIST clock there, so this figure
will move once the tree is built.

4 Current density
=================

The specification's limit is 70% of the DC limit of the technology LEF on every wire and
via at 1.25 times the peak (*bdec Physical Design*, section 4.4). The worst element of
each layer in memory BIST is listed in the following table, as a share of that 70%.

+-----------+------------------------------------------+----------------+----------+
| Layer     | Worst element                            | Current        | Share    |
+===========+==========================================+================+==========+
| Metal1    | rail beside the BIST clock gate          | 0.120 mA on    | 39%      |
|           |                                          | 0.44 um        |          |
+-----------+------------------------------------------+----------------+----------+
| Metal4    | macro supply stripe, DI0                 | 0.65 mA on     | 17%      |
|           |                                          | 2.81 um        |          |
+-----------+------------------------------------------+----------------+----------+
| Metal5    | macro strap, DI3                         | 1.88 mA on     | 22%      |
|           |                                          | 6 um           |          |
+-----------+------------------------------------------+----------------+----------+
| TopMetal1 | strap under the south VSS tap at 1/3     | 12.5 mA on     | 12%      |
|           |                                          | 10 um          |          |
+-----------+------------------------------------------+----------------+----------+
| TopMetal2 | VDD tap pin at 5/6, north                | 32.7 mA on     | 10%      |
|           |                                          | 30 um          |          |
+-----------+------------------------------------------+----------------+----------+
| Via1 to   | rail stack of 4 cuts at the east end     | 0.022 mA a cut | 8%       |
| Via4      |                                          |                |          |
+-----------+------------------------------------------+----------------+----------+
| TopVia1   | macro grid array of 66 cuts, DI3         | 0.064 mA a cut | 7%       |
+-----------+------------------------------------------+----------------+----------+
| TopVia2   | edge strap array of 100 cuts at the VDD  | 0.127 mA a cut | 2%       |
|           | tap at 5/6                               |                |          |
+-----------+------------------------------------------+----------------+----------+

In memory BIST no wire or via exceeds 39% of the allowed current. The sustained workload
reaches 53%, on the VSS Metal1 rail beside the equalizer's clock gate (1,686.2, 567.0 um).

5 Sign-off Results
==================

The figures of this section are those of sign-off run 48 at commit 522d0b4, the sign-off of
release 1.1 from an empty build folder, on the final layout with extracted parasitics. The
antenna ECO of release 1.1 leaves the grid as it was, and every figure below equals that of
release 1.0 (run 45) or differs from it by 0.01 mA in a tap or a via. Memory
BIST is the workload of the sign-off power and IR checks. The sustained MCS-9 workload on
four carriers is judged by the same two checks on the same layout
(``signoff run --only power,ir``), with the bench's ``sustained_from_ns`` and
``sustained_to_ns`` as its window. The power is that of the typical corner (1.2 V, 25 C),
with the activity of the netlist simulation over each window, and the solver feeds each
rail only at its five taps. ``scripts/grid_check.py`` judges the solver's tables, and
``make grid-report`` writes the tables of this section and the drop maps of section 5.6
to ``build/handoff/grid``.

5.0 Release 2.0 at 117 MHz
--------------------------

The tables of this section were written by ``make grid-report`` from the sign-off tables of
run 58 (release 2.0 at 8.547 ns), on the same grid, with the same workloads, windows and
corner as below. Memory BIST draws 134.76 mW (119.47 mW at 104 MHz) and the sustained
MCS-9 workload 31.18 mW (28.53 mW). Every drop stays under a third of the 24 mV limit at
1.25 times, and the worst wire carries 39.3% of the 70% target, against 88.9% in release
1.1, because the clock branch buffers now stand in columns (section 6). The worst via is
at 10.1% (Via4 at a VSS Metal1 rail, memory BIST at 1.25 times), and every tap carries
33.6 mA or less.

Sign-off's power treats the SRAM enables (``MEN``, ``WEN``, ``REN``) as independent
pins. Counted from run 58's pin activity by the access method of section 2.1, each 1P
macro draws 11.85 mW instead of 9.37 mW and each 2P macro 6.26 mW instead of 3.17 mW, so
memory BIST is about 172 mW and the sustained workload about 34 mW. Scaled in proportion,
and not solved again, that gives about 9.6 mV on VSS at 1.25 times and 42.9 mA at the
largest tap, both under their limits. These two figures are estimates, and release 1.1's
sign-off power has the same undercount.

The power and the worst static drop of each rail are listed in the following table.

+-----------------+-----------+------+-------------+--------------+----------------+----------------------------------+
| Workload        | Power     | Rail | Drop at 1.0 | Drop at 1.25 | Share of 24 mV | Worst pin (x, y um)              |
+=================+===========+======+=============+==============+================+==================================+
| Memory BIST     | 134.76 mW | VDD  | 5.36 mV     | 6.70 mV      | 27.9%          | clock_trunk_A_0 (3438.5, 1205.3) |
+-----------------+-----------+------+-------------+--------------+----------------+----------------------------------+
| Memory BIST     | 134.76 mW | VSS  | 6.04 mV     | 7.55 mV      | 31.5%          | FILLER_317_7131 (3428.2, 1209.6) |
+-----------------+-----------+------+-------------+--------------+----------------+----------------------------------+
| Sustained MCS-9 | 31.18 mW  | VDD  | 2.92 mV     | 3.65 mV      | 15.2%          | clock_trunk_A_0 (3438.5, 1205.3) |
+-----------------+-----------+------+-------------+--------------+----------------+----------------------------------+
| Sustained MCS-9 | 31.18 mW  | VSS  | 3.63 mV     | 4.54 mV      | 18.9%          | FILLER_317_7131 (3428.2, 1209.6) |
+-----------------+-----------+------+-------------+--------------+----------------+----------------------------------+

The current of each tap at 1.25 times the workload's power is listed in the following table.

+----------------+----------+-----------+-----------+------------+------------+
| Edge           | Position | VDD, BIST | VSS, BIST | VDD, MCS-9 | VSS, MCS-9 |
+================+==========+===========+===========+============+============+
| North          | 1/6      | 21.97 mA  | 29.15 mA  | 3.76 mA    | 4.98 mA    |
+----------------+----------+-----------+-----------+------------+------------+
| North          | 1/2      | 25.96 mA  | 33.59 mA  | 4.93 mA    | 6.75 mA    |
+----------------+----------+-----------+-----------+------------+------------+
| North          | 5/6      | 32.41 mA  | 29.56 mA  | 7.05 mA    | 6.77 mA    |
+----------------+----------+-----------+-----------+------------+------------+
| South          | 1/3      | 31.15 mA  | 26.39 mA  | 8.20 mA    | 7.35 mA    |
+----------------+----------+-----------+-----------+------------+------------+
| South          | 2/3      | 28.89 mA  | 21.70 mA  | 8.55 mA    | 6.61 mA    |
+----------------+----------+-----------+-----------+------------+------------+
| Total          |          | 140.38 mA | 140.38 mA | 32.48 mA   | 32.48 mA   |
+----------------+----------+-----------+-----------+------------+------------+
| From the power |          | 140.38 mA | 140.38 mA | 32.48 mA   | 32.48 mA   |
+----------------+----------+-----------+-----------+------------+------------+

The worst current density of each layer at 1.25 times the workload's power is listed in the following table as a share of the layer's DC limit in the technology LEF. The target is 70%.

+-----------+--------------+----------------+----------------+----------------+----------------+
| Layer     | DC limit     | VDD, BIST      | VSS, BIST      | VDD, MCS-9     | VSS, MCS-9     |
+===========+==============+================+================+================+================+
| Metal1    | 1 mA/um      | 26.8%          | 27.5%          | 26.9%          | 26.9%          |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Via1      | 0.4 mA a cut | 6.2%           | 7.1%           | 6.0%           | 6.9%           |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Metal2    | 2 mA/um      | no supply wire | no supply wire | no supply wire | no supply wire |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Via2      | 0.4 mA a cut | 6.2%           | 7.1%           | 6.0%           | 6.9%           |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Metal3    | 2 mA/um      | no supply wire | no supply wire | no supply wire | no supply wire |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Via3      | 0.4 mA a cut | 6.2%           | 7.1%           | 6.0%           | 6.9%           |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Metal4    | 2 mA/um      | 10.6%          | 7.7%           | 3.0%           | 1.8%           |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Via4      | 0.4 mA a cut | 6.2%           | 7.1%           | 6.0%           | 6.9%           |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Metal5    | 2 mA/um      | 18.8%          | 12.6%          | 4.2%           | 3.3%           |
+-----------+--------------+----------------+----------------+----------------+----------------+
| TopVia1   | 1.4 mA a cut | 4.1%           | 3.8%           | 1.7%           | 2.0%           |
+-----------+--------------+----------------+----------------+----------------+----------------+
| TopMetal1 | 15 mA/um     | 6.1%           | 7.5%           | 1.4%           | 2.0%           |
+-----------+--------------+----------------+----------------+----------------+----------------+
| TopVia2   | 10 mA a cut  | 1.3%           | 1.1%           | 0.3%           | 0.3%           |
+-----------+--------------+----------------+----------------+----------------+----------------+
| TopMetal2 | 16 mA/um     | 3.0%           | 2.4%           | 0.7%           | 0.7%           |
+-----------+--------------+----------------+----------------+----------------+----------------+

The worst element of each workload is listed in the following table.

+-----------------+------+--------+------------------+-------------------------+-------------------+
| Workload        | Rail | Layer  | Place (x, y um)  | Current                 | Share of DC limit |
+=================+======+========+==================+=========================+===================+
| Memory BIST     | VDD  | Metal1 | (3419.8, 1606.5) | 0.118 mA on 0.44 um     | 26.8%             |
+-----------------+------+--------+------------------+-------------------------+-------------------+
| Memory BIST     | VDD  | Via4   | (3412.6, 1606.5) | 0.0248 mA a cut, 4 cuts | 6.2%              |
+-----------------+------+--------+------------------+-------------------------+-------------------+
| Memory BIST     | VSS  | Metal1 | (3475.8, 1602.7) | 0.121 mA on 0.44 um     | 27.5%             |
+-----------------+------+--------+------------------+-------------------------+-------------------+
| Memory BIST     | VSS  | Via4   | (3491.0, 1602.7) | 0.0283 mA a cut, 4 cuts | 7.1%              |
+-----------------+------+--------+------------------+-------------------------+-------------------+
| Sustained MCS-9 | VDD  | Metal1 | (3419.8, 1606.5) | 0.118 mA on 0.44 um     | 26.9%             |
+-----------------+------+--------+------------------+-------------------------+-------------------+
| Sustained MCS-9 | VDD  | Via4   | (3412.6, 1606.5) | 0.0240 mA a cut, 4 cuts | 6.0%              |
+-----------------+------+--------+------------------+-------------------------+-------------------+
| Sustained MCS-9 | VSS  | Metal1 | (3475.8, 1602.7) | 0.118 mA on 0.44 um     | 26.9%             |
+-----------------+------+--------+------------------+-------------------------+-------------------+
| Sustained MCS-9 | VSS  | Via4   | (3491.0, 1602.7) | 0.0277 mA a cut, 4 cuts | 6.9%              |
+-----------------+------+--------+------------------+-------------------------+-------------------+

The headroom of each workload is listed in the following table. A static solve is linear in the load, so the drop and every current scale with the power while the load's distribution is held.

+-----------------+-----------+---------------------+-------------------------+
| Workload        | Power     | 24 mV at 1.25 times | 70% at 1.25 times       |
+=================+===========+=====================+=========================+
| Memory BIST     | 134.76 mW | VSS, 428.5 mW       | Metal1 on VSS, 342.6 mW |
+-----------------+-----------+---------------------+-------------------------+
| Sustained MCS-9 | 31.18 mW  | VSS, 165.0 mW       | Metal1 on VDD, 81.2 mW  |
+-----------------+-----------+---------------------+-------------------------+

The straps and via arrays of the database are listed in the following table, for each rail.

+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Element               | Rail | Layer     | Width or array   | Count | Pitch     | Cuts each |
+=======================+======+===========+==================+=======+===========+===========+
| Wire                  | VDD  | Metal1    | 0.44 um          | 461   | 7.56 um   |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Wire                  | VDD  | Metal5    | 6.00 um          | 88    | 59.53 um  |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Wire                  | VDD  | TopMetal1 | 10.00 um         | 24    | 156.90 um |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Wire                  | VDD  | TopMetal2 | 20.00 um         | 21    | 100.00 um |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Wire                  | VDD  | TopMetal2 | 40.00 um         | 5     |           |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Tap pin               | VDD  | TopMetal2 | 30.00 um         | 5     |           |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Wire                  | VSS  | Metal1    | 0.44 um          | 461   | 7.56 um   |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Wire                  | VSS  | Metal5    | 6.00 um          | 74    | 59.53 um  |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Wire                  | VSS  | TopMetal1 | 10.00 um         | 23    | 156.90 um |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Wire                  | VSS  | TopMetal2 | 20.00 um         | 21    | 100.00 um |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Wire                  | VSS  | TopMetal2 | 40.00 um         | 4     |           |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Tap pin               | VSS  | TopMetal2 | 30.00 um         | 5     |           |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VDD  | Via1      | 1.52 x 0.44 um   | 3,806 |           | 4         |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VDD  | Via2      | 1.52 x 0.29 um   | 3,806 |           | 4         |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VDD  | Via3      | 1.52 x 0.29 um   | 3,806 |           | 4         |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VDD  | Via4      | 1.52 x 0.29 um   | 3,806 |           | 4         |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, macro grid | VDD  | Via4      | 2.81 x 6.00 um   | 4,304 |           | 72        |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, macro grid | VDD  | Via4      | 4.42 x 6.00 um   | 896   |           | 108       |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VDD  | TopVia1   | 10.00 x 1.26 um  | 3,806 |           | 4         |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, macro grid | VDD  | TopVia1   | 10.00 x 6.00 um  | 431   |           | 66        |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VDD  | TopVia2   | 10.00 x 20.00 um | 504   |           | 50        |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VDD  | TopVia2   | 10.00 x 40.00 um | 48    |           | 100       |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VSS  | Via1      | 1.52 x 0.44 um   | 3,477 |           | 4         |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VSS  | Via2      | 1.52 x 0.29 um   | 3,477 |           | 4         |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VSS  | Via3      | 1.52 x 0.29 um   | 3,477 |           | 4         |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VSS  | Via4      | 1.52 x 0.29 um   | 3,477 |           | 4         |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, macro grid | VSS  | Via4      | 2.81 x 6.00 um   | 3,592 |           | 72        |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, macro grid | VSS  | Via4      | 4.42 x 6.00 um   | 768   |           | 108       |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VSS  | TopVia1   | 10.00 x 1.26 um  | 3,477 |           | 4         |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, macro grid | VSS  | TopVia1   | 10.00 x 6.00 um  | 368   |           | 66        |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VSS  | TopVia2   | 10.00 x 20.00 um | 483   |           | 50        |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VSS  | TopVia2   | 10.00 x 40.00 um | 46    |           | 100       |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+

The cuts of each macro grid are listed in the following table, for each rail.

+-------------------------------------------------+----------+----------------+----------+----------------+
| Macros                                          | VDD Via4 | VDD TopVia1    | VSS Via4 | VSS TopVia1    |
+=================================================+==========+================+==========+================+
| BB0, BB1, BB2, BB3                              | 28,224   | 1,848 to 2,310 | 24,192   | 1,584 to 1,980 |
+-------------------------------------------------+----------+----------------+----------+----------------+
| DI0, DI1, DI2, DI3, DI4, DI5, DI6, DI7, DI8, TB | 29,376   | 1,980 to 2,376 | 24,480   | 1,650 to 1,980 |
+-------------------------------------------------+----------+----------------+----------+----------------+

5.1 Power and Drop
------------------

The power and the worst static drop of each rail are listed in the following table.

+-----------------+-----------+------+-------------+--------------+----------------+-----------------------------------+
| Workload        | Power     | Rail | Drop at 1.0 | Drop at 1.25 | Share of 24 mV | Worst pin (x, y um)               |
+=================+===========+======+=============+==============+================+===================================+
| Memory BIST     | 119.47 mW | VDD  | 6.69 mV     | 8.37 mV      | 34.9%          | clock_branch_30 (3438.7, 1212.9)  |
+-----------------+-----------+------+-------------+--------------+----------------+-----------------------------------+
| Memory BIST     | 119.47 mW | VSS  | 7.78 mV     | 9.73 mV      | 40.5%          | clock_branch_125 (3429.0, 1217.5) |
+-----------------+-----------+------+-------------+--------------+----------------+-----------------------------------+
| Sustained MCS-9 | 28.53 mW  | VDD  | 4.55 mV     | 5.68 mV      | 23.7%          | clock_branch_30 (3438.7, 1212.9)  |
+-----------------+-----------+------+-------------+--------------+----------------+-----------------------------------+
| Sustained MCS-9 | 28.53 mW  | VSS  | 5.69 mV     | 7.11 mV      | 29.6%          | clock_branch_125 (3429.0, 1217.5) |
+-----------------+-----------+------+-------------+--------------+----------------+-----------------------------------+

Memory BIST draws 4.2 times the power of the sustained workload, and its worst drop at
1.25 times is 9.73 mV on VSS, 41% of the specification's limit. Both workloads have their
worst pins at the clock root in the east connector (``clock_branch_30`` on VDD and
``clock_branch_125`` on VSS), where the trunk and branch buffers stand close together and
switch in every cycle. The drop at 1.0 times is the solver's own figure, and the drop at
1.25 times is that figure scaled, since the static solve is linear in the load.

5.2 Taps
--------

The current of each tap at 1.25 times the workload's power is listed in the following
table.

+----------------+----------+-----------+-----------+------------+------------+
| Edge           | Position | VDD, BIST | VSS, BIST | VDD, MCS-9 | VSS, MCS-9 |
+================+==========+===========+===========+============+============+
| North          | 1/6      | 19.49 mA  | 25.89 mA  | 3.41 mA    | 4.55 mA    |
+----------------+----------+-----------+-----------+------------+------------+
| North          | 1/2      | 23.02 mA  | 29.77 mA  | 4.45 mA    | 6.10 mA    |
+----------------+----------+-----------+-----------+------------+------------+
| North          | 5/6      | 28.59 mA  | 26.03 mA  | 6.24 mA    | 5.97 mA    |
+----------------+----------+-----------+-----------+------------+------------+
| South          | 1/3      | 27.73 mA  | 23.48 mA  | 7.68 mA    | 6.92 mA    |
+----------------+----------+-----------+-----------+------------+------------+
| South          | 2/3      | 25.62 mA  | 19.29 mA  | 7.94 mA    | 6.18 mA    |
+----------------+----------+-----------+-----------+------------+------------+
| Total          |          | 124.44 mA | 124.45 mA | 29.72 mA   | 29.72 mA   |
+----------------+----------+-----------+-----------+------------+------------+
| From the power |          | 124.45 mA | 124.45 mA | 29.72 mA   | 29.72 mA   |
+----------------+----------+-----------+-----------+------------+------------+

In memory BIST the three north taps carry 57% of the VDD current and 66% of the VSS
current, against the 57% planned (*bdec Physical Design*, section 4.2). On each rail the
taps together carry the current of the power divided by 1.2 V to within 0.01 mA.

5.3 Current Density
-------------------

The worst current density of each layer at 1.25 times the workload's power is listed in
the following table as a share of the layer's DC limit in the technology LEF. The target
is 70%.

+-----------+--------------+----------------+----------------+----------------+----------------+
| Layer     | DC limit     | VDD, BIST      | VSS, BIST      | VDD, MCS-9     | VSS, MCS-9     |
+===========+==============+================+================+================+================+
| Metal1    | 1 mA/um      | 52.2%          | 62.2%          | 52.4%          | 62.1%          |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Via1      | 0.4 mA a cut | 10.8%          | 13.2%          | 10.8%          | 13.2%          |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Metal2    | 2 mA/um      | no supply wire | no supply wire | no supply wire | no supply wire |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Via2      | 0.4 mA a cut | 10.8%          | 13.2%          | 10.8%          | 13.2%          |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Metal3    | 2 mA/um      | no supply wire | no supply wire | no supply wire | no supply wire |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Via3      | 0.4 mA a cut | 10.8%          | 13.2%          | 10.8%          | 13.2%          |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Metal4    | 2 mA/um      | 9.3%           | 6.9%           | 2.7%           | 1.7%           |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Via4      | 0.4 mA a cut | 10.8%          | 13.2%          | 10.8%          | 13.2%          |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Metal5    | 2 mA/um      | 16.6%          | 11.2%          | 3.7%           | 3.1%           |
+-----------+--------------+----------------+----------------+----------------+----------------+
| TopVia1   | 1.4 mA a cut | 3.6%           | 3.8%           | 3.1%           | 3.8%           |
+-----------+--------------+----------------+----------------+----------------+----------------+
| TopMetal1 | 15 mA/um     | 5.4%           | 6.7%           | 1.2%           | 1.9%           |
+-----------+--------------+----------------+----------------+----------------+----------------+
| TopVia2   | 10 mA a cut  | 1.1%           | 1.0%           | 0.3%           | 0.3%           |
+-----------+--------------+----------------+----------------+----------------+----------------+
| TopMetal2 | 16 mA/um     | 2.7%           | 2.1%           | 0.6%           | 0.6%           |
+-----------+--------------+----------------+----------------+----------------+----------------+

Metal2 and Metal3 carry supply only in the rail stacks, whose pads hold no wire segment
of their own. The worst wire is the same VSS Metal1 rail beside the clock root in both
workloads, with 0.274 and 0.273 mA at 1.25 times. Its current is set by the clock buffers
that it feeds, which switch in every cycle in both modes, so it does not follow the macro
power. The worst element of each rail is listed in the following table.

+-----------------+------+--------+------------------+-------------------------+-------------------+
| Workload        | Rail | Layer  | Place (x, y um)  | Current                 | Share of DC limit |
+=================+======+========+==================+=========================+===================+
| Memory BIST     | VDD  | Metal1 | (3413.2, 1213.4) | 0.229 mA on 0.44 um     | 52.2%             |
+-----------------+------+--------+------------------+-------------------------+-------------------+
| Memory BIST     | VDD  | Via4   | (3412.6, 1213.4) | 0.0430 mA a cut, 4 cuts | 10.8%             |
+-----------------+------+--------+------------------+-------------------------+-------------------+
| Memory BIST     | VSS  | Metal1 | (3462.3, 1217.2) | 0.274 mA on 0.44 um     | 62.2%             |
+-----------------+------+--------+------------------+-------------------------+-------------------+
| Memory BIST     | VSS  | Via4   | (3491.0, 1217.2) | 0.0527 mA a cut, 4 cuts | 13.2%             |
+-----------------+------+--------+------------------+-------------------------+-------------------+
| Sustained MCS-9 | VDD  | Metal1 | (3413.2, 1213.4) | 0.231 mA on 0.44 um     | 52.4%             |
+-----------------+------+--------+------------------+-------------------------+-------------------+
| Sustained MCS-9 | VDD  | Via4   | (3412.6, 1213.4) | 0.0433 mA a cut, 4 cuts | 10.8%             |
+-----------------+------+--------+------------------+-------------------------+-------------------+
| Sustained MCS-9 | VSS  | Metal1 | (3474.8, 1217.2) | 0.273 mA on 0.44 um     | 62.1%             |
+-----------------+------+--------+------------------+-------------------------+-------------------+
| Sustained MCS-9 | VSS  | Via4   | (3491.0, 1217.2) | 0.0527 mA a cut, 4 cuts | 13.2%             |
+-----------------+------+--------+------------------+-------------------------+-------------------+

The second pass (run 17) had 86% of the 70% target on a rail of the clock root, run 38 had
78% of it (54.6% of the DC limit, on VDD), and runs 45 and 48 have 88.9% (62.2%, on VSS).
In runs 45 and 48 nine clock branch buffers draw from that VSS rail, which reaches
TopMetal1 only 46 um and more away from them. Section 6 gives the cause and the fix.

5.4 Sizing
----------

The grid was sized by hand for a peak of 185 mW, 193 mA per rail at 1.25 times
(*bdec Physical Design*, sections 4.2 to 4.4). The sizes of ``flow/pdn.tcl``, the figures
that they were sized for and the figures of memory BIST at 1.25 times in run 48 are listed
in the following table. Shares are of the DC limit of the technology LEF.

+--------------------+-------------------------------+-------------------------+-------------------------------+
| Element            | Size                          | Sized for               | Run 48, memory BIST at 1.25   |
+====================+===============================+=========================+===============================+
| Tap pin,           | 30 um                         | 45 mA, 9.4%             | 29.77 mA (VSS, north 1/2),    |
| TopMetal2          |                               |                         | 6.2%                          |
+--------------------+-------------------------------+-------------------------+-------------------------------+
| Edge strap,        | 40 um band, 6 um from the     | 27.7 mA, 4.9%, 7.2 mV   | 17.20 mA (VDD, north), 2.7%,  |
| TopMetal2          | other rail: two 17.5 um bars  | spreading               | on the single 40 um strap of  |
|                    | with a 5 um slot, 40 TopVia2  |                         | run 48 with 100 cuts; run 71: |
|                    | cuts under each bar at each   |                         | 8.30 mA on a 17.5 um bar,     |
|                    | TopMetal1 strap               |                         | 3.0% (section 5.8)            |
+--------------------+-------------------------------+-------------------------+-------------------------------+
| Mesh, TopMetal2    | 21 straps of 20 um at 100 um  | not counted             | below the edge straps         |
|                    | per rail, 50 TopVia2 cuts at  |                         |                               |
|                    | each TopMetal1 strap          |                         |                               |
+--------------------+-------------------------------+-------------------------+-------------------------------+
| TopMetal1 strap    | 10 um at 156.90 um, 24 on VDD | 8.0 mA, 5.3%, 4.9 mV    | 10.04 mA (VSS, under the      |
|                    | and 23 on VSS                 | transport               | south tap at 1/3), 6.7%       |
+--------------------+-------------------------------+-------------------------+-------------------------------+
| Macro strap,       | 6 um at 59.53 um (1P) and     | 0.43 mA, 0.2 mV with    | 1.99 mA (VDD, DI3), 16.6%     |
| Metal5             | 56.39 um (2P)                 | the macro vias          |                               |
+--------------------+-------------------------------+-------------------------+-------------------------------+
| Macro vias         | 24,192 to 29,376 Via4 and     | at least 171 Via4 and   | TopVia1 0.0508 mA a cut       |
|                    | 1,584 to 2,376 TopVia1 cuts   | 52 TopVia1 cuts         | (VDD, DI3), 3.6%              |
|                    | per rail and macro            |                         |                               |
+--------------------+-------------------------------+-------------------------+-------------------------------+
| Rail stack, Via1   | 4 cuts a layer at each        | 44 uA a stack, 1.3 mV   | 0.211 mA a stack (VSS, clock  |
| to TopVia1         | crossing of a rail and a      | with the rails          | root), 13.2%                  |
|                    | TopMetal1 strap               |                         |                               |
+--------------------+-------------------------------+-------------------------+-------------------------------+
| Metal1 rail        | 0.44 um                       | 22 uA, 5.0%             | 0.274 mA (VSS, clock root),   |
|                    |                               |                         | 62.2%                         |
+--------------------+-------------------------------+-------------------------+-------------------------------+
| Whole grid         | five taps per rail            | 193 mA, 12.7 mV         | 124.45 mA, 9.73 mV (VSS)      |
+--------------------+-------------------------------+-------------------------+-------------------------------+

Scaled to the sizing load of 193 mA, the measured drop is 15.1 mV against the hand
estimate of 12.7 mV, and the largest tap carries 46.2 mA against the 45 mA that the taps
were sized for. The hand figures take the cell current as spread evenly over the rows, so
they miss the clock root, where a rail stack carries nearly five times and a Metal1 rail 12
times the hand figure. The taps, straps and macro grids carry less than their hand
figures.

The straps and via arrays of the run 45 database, which confirm these sizes and which the
antenna ECO does not touch, are listed in
the following table, for each rail. It is counted from the database that the tables were
solved on.

+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Element               | Rail | Layer     | Width or array   | Count | Pitch     | Cuts each |
+=======================+======+===========+==================+=======+===========+===========+
| Wire                  | VDD  | Metal1    | 0.44 um          | 461   | 7.56 um   |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Wire                  | VDD  | Metal5    | 6.00 um          | 88    | 59.53 um  |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Wire                  | VDD  | TopMetal1 | 10.00 um         | 24    | 156.90 um |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Wire                  | VDD  | TopMetal2 | 20.00 um         | 21    | 100.00 um |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Wire                  | VDD  | TopMetal2 | 40.00 um         | 5     |           |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Tap pin               | VDD  | TopMetal2 | 30.00 um         | 5     |           |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Wire                  | VSS  | Metal1    | 0.44 um          | 461   | 7.56 um   |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Wire                  | VSS  | Metal5    | 6.00 um          | 74    | 59.53 um  |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Wire                  | VSS  | TopMetal1 | 10.00 um         | 23    | 156.90 um |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Wire                  | VSS  | TopMetal2 | 20.00 um         | 21    | 100.00 um |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Wire                  | VSS  | TopMetal2 | 40.00 um         | 4     |           |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Tap pin               | VSS  | TopMetal2 | 30.00 um         | 5     |           |           |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VDD  | Via1      | 1.52 x 0.44 um   | 3,806 |           | 4         |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VDD  | Via2      | 1.52 x 0.29 um   | 3,806 |           | 4         |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VDD  | Via3      | 1.52 x 0.29 um   | 3,806 |           | 4         |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VDD  | Via4      | 1.52 x 0.29 um   | 3,806 |           | 4         |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, macro grid | VDD  | Via4      | 2.81 x 6.00 um   | 4,304 |           | 72        |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, macro grid | VDD  | Via4      | 4.42 x 6.00 um   | 896   |           | 108       |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VDD  | TopVia1   | 10.00 x 1.26 um  | 3,806 |           | 4         |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, macro grid | VDD  | TopVia1   | 10.00 x 6.00 um  | 431   |           | 66        |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VDD  | TopVia2   | 10.00 x 20.00 um | 504   |           | 50        |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VDD  | TopVia2   | 10.00 x 40.00 um | 48    |           | 100       |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VSS  | Via1      | 1.52 x 0.44 um   | 3,477 |           | 4         |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VSS  | Via2      | 1.52 x 0.29 um   | 3,477 |           | 4         |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VSS  | Via3      | 1.52 x 0.29 um   | 3,477 |           | 4         |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VSS  | Via4      | 1.52 x 0.29 um   | 3,477 |           | 4         |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, macro grid | VSS  | Via4      | 2.81 x 6.00 um   | 3,592 |           | 72        |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, macro grid | VSS  | Via4      | 4.42 x 6.00 um   | 768   |           | 108       |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VSS  | TopVia1   | 10.00 x 1.26 um  | 3,477 |           | 4         |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, macro grid | VSS  | TopVia1   | 10.00 x 6.00 um  | 368   |           | 66        |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VSS  | TopVia2   | 10.00 x 20.00 um | 483   |           | 50        |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+
| Via array, core grid  | VSS  | TopVia2   | 10.00 x 40.00 um | 46    |           | 100       |
+-----------------------+------+-----------+------------------+-------+-----------+-----------+

The cuts of each macro grid are listed in the following table, for each rail.

+-------------------------------------------------+----------+----------------+----------+----------------+
| Macros                                          | VDD Via4 | VDD TopVia1    | VSS Via4 | VSS TopVia1    |
+=================================================+==========+================+==========+================+
| BB0, BB1, BB2, BB3                              | 28,224   | 1,848 to 2,310 | 24,192   | 1,584 to 1,980 |
+-------------------------------------------------+----------+----------------+----------+----------------+
| DI0, DI1, DI2, DI3, DI4, DI5, DI6, DI7, DI8, TB | 29,376   | 1,980 to 2,376 | 24,480   | 1,650 to 1,980 |
+-------------------------------------------------+----------+----------------+----------+----------------+

5.5 Headroom
------------

The headroom of each workload is listed in the following table. A static solve is linear
in the load, so the drop and every current scale with the power while the load's
distribution is held.

+-----------------+-----------+---------------------+-------------------------+
| Workload        | Power     | 24 mV at 1.25 times | 70% at 1.25 times       |
+=================+===========+=====================+=========================+
| Memory BIST     | 119.47 mW | VSS, 294.8 mW       | Metal1 on VSS, 134.4 mW |
+-----------------+-----------+---------------------+-------------------------+
| Sustained MCS-9 | 28.53 mW  | VSS, 96.3 mW        | Metal1 on VSS, 32.1 mW  |
+-----------------+-----------+---------------------+-------------------------+

Memory BIST reaches the 24 mV limit at 1.25 times first on VSS, at 294.8 mW, which is 2.47
times its power. If the whole load grew in proportion, the VSS Metal1 rail beside the
clock root would reach 70% of its DC limit first, at 134.4 mW, which is 1.12 times the
memory BIST power. That rail's current does not grow with the macro power, so for a rise
in macro power alone the figure is pessimistic. The figures of the sustained workload
rest on the same scaling, and its Metal1 rail carries the same current as in memory BIST.
At 117 MHz the clock current alone brings that rail to the 70% target (section 6).

5.6 Drop Maps
-------------

The drop maps of memory BIST at 1.25 times are shown below. Each pixel is about 7.8 um
square and shows the worst pin drop inside it, on one colour scale for both rails. Grey
areas hold no pin: the macros, which the solver's table gives as one point each, and the
40 um halos around them. ``make grid-report`` draws the maps from the solver's voltage
tables, and the copies in ``runs/`` are those of run 58 (release 2.0).

.. figure:: ../runs/drop_vdd.png

   VDD drop of memory BIST at 1.25 times 134.76 mW (sign-off run 58), worst 6.70 mV.

.. figure:: ../runs/drop_vss.png

   VSS drop of memory BIST at 1.25 times 134.76 mW (sign-off run 58), worst 7.55 mV.

5.7 Release 2.1 at 117 MHz
--------------------------

The tables of this section were written by ``make grid-report`` from the sign-off tables of
run 66, the sign-off of release 2.1 at commit 6bd646f (``make signoff RECORD=1
NUM_CORES=14`` from an empty build folder, SIGNOFF PASS), on the same grid, with the same
workloads and corner as sections 5.1 to 5.6. Run 68, which ran the third ECO round again
at the release commit aba2c15, gives the same power, drop, tap currents and worst wire and
via in both workloads (its own grid step). The windows are 472,829 to 560,466 ns of the
bench run ``bist`` and 78,101 to 3,914,563 ns of the run ``workload``. Memory BIST draws
118.27 mW, of which the macros draw 106.34 mW, and the sustained MCS-9 workload 13.78 mW
(134.76 and 31.18 mW in release 2.0). Every drop stays under 26% of the 24 mV limit at
1.25 times. The worst wire carries 27.8% of the 70% target (VDD Metal1 beside the clock
root, memory BIST at 1.25 times), the worst via 5.6% (the VDD rail stack under it), and
every tap carries 29.50 mA or less.

The worst drops of memory BIST on both rails, and of the sustained workload on VSS, lie at
the west end of a Metal1 row rail (x 6.7 um), which runs about 108 um (VDD) and 186 um
(VSS) from the core edge at x 4.80 um to the first TopMetal1 strap of its rail. Sign-off's IR check names the
cells beside them, ``fanout21867`` (41.4, 1,077.0 um) on VDD and ``clock_branch_93``
(44.5, 680.8 um) on VSS in memory BIST, and ``u_fe_ingest/hold22187`` (7.9, 673.0 um) on
VSS in the sustained workload. The worst VSS wire of memory BIST is the end of such a rail
at that strap (193.0, 650.2 um), at 20.5% of the target.

Sign-off's power takes the macros from the typical view of the SRAM Liberty and treats
their enables (``MEN``, ``WEN``, ``REN``) as independent pins, so every figure of this
section that includes the macros' current rests on that view and is an estimate in that
respect. Counted from run 66's pin activity by the access method of section 2.1 (the BIST
ports' write and read enables at a duty of 0.4994 each), each 1P macro draws 11.84 mW
instead of 9.37 mW and each 2P macro 6.26 mW instead of 3.17 mW, so memory BIST is about
155 mW. ``make sram-access`` counts 3.34 mW for the macros of the sustained workload
instead of 0.15 mW, about 17.0 mW in all. Scaled in proportion, and not solved again, that
gives about 8.0 mV on VSS at 1.25 times and 38.8 mA at the largest tap in memory BIST,
both under their limits. These figures are estimates.

The power and the worst static drop of each rail are listed in the following table.

+-----------------+-----------+------+-------------+--------------+----------------+---------------------------------+
| Workload        | Power     | Rail | Drop at 1.0 | Drop at 1.25 | Share of 24 mV | Worst pin (x, y um)             |
+=================+===========+======+=============+==============+================+=================================+
| Memory BIST     | 118.27 mW | VDD  | 4.37 mV     | 5.47 mV      | 22.8%          | FILLER_282_0 (6.7, 1077.3)      |
+-----------------+-----------+------+-------------+--------------+----------------+---------------------------------+
| Memory BIST     | 118.27 mW | VSS  | 4.90 mV     | 6.12 mV      | 25.5%          | FILLER_177_0 (6.7, 680.4)       |
+-----------------+-----------+------+-------------+--------------+----------------+---------------------------------+
| Sustained MCS-9 | 13.78 mW  | VDD  | 1.62 mV     | 2.03 mV      | 8.5%           | FILLER_164_4990 (2401.0, 631.3) |
+-----------------+-----------+------+-------------+--------------+----------------+---------------------------------+
| Sustained MCS-9 | 13.78 mW  | VSS  | 2.16 mV     | 2.70 mV      | 11.3%          | FILLER_175_0 (6.7, 672.8)       |
+-----------------+-----------+------+-------------+--------------+----------------+---------------------------------+

The current of each tap at 1.25 times the workload's power is listed in the following table.

+----------------+----------+-----------+-----------+------------+------------+
| Edge           | Position | VDD, BIST | VSS, BIST | VDD, MCS-9 | VSS, MCS-9 |
+================+==========+===========+===========+============+============+
| North          | 1/6      | 19.80 mA  | 26.37 mA  | 1.52 mA    | 2.07 mA    |
+----------------+----------+-----------+-----------+------------+------------+
| North          | 1/2      | 22.95 mA  | 29.50 mA  | 1.89 mA    | 2.63 mA    |
+----------------+----------+-----------+-----------+------------+------------+
| North          | 5/6      | 28.02 mA  | 25.39 mA  | 2.70 mA    | 2.64 mA    |
+----------------+----------+-----------+-----------+------------+------------+
| South          | 1/3      | 27.36 mA  | 23.12 mA  | 4.03 mA    | 3.70 mA    |
+----------------+----------+-----------+-----------+------------+------------+
| South          | 2/3      | 25.05 mA  | 18.81 mA  | 4.22 mA    | 3.31 mA    |
+----------------+----------+-----------+-----------+------------+------------+
| Total          |          | 123.19 mA | 123.19 mA | 14.36 mA   | 14.35 mA   |
+----------------+----------+-----------+-----------+------------+------------+
| From the power |          | 123.20 mA | 123.20 mA | 14.35 mA   | 14.35 mA   |
+----------------+----------+-----------+-----------+------------+------------+

The worst current density of each layer at 1.25 times the workload's power is listed in the following table as a share of the layer's DC limit in the technology LEF. The target is 70%.

+-----------+--------------+----------------+----------------+----------------+----------------+
| Layer     | DC limit     | VDD, BIST      | VSS, BIST      | VDD, MCS-9     | VSS, MCS-9     |
+===========+==============+================+================+================+================+
| Metal1    | 1 mA/um      | 19.4%          | 14.3%          | 11.6%          | 13.3%          |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Via1      | 0.4 mA a cut | 3.9%           | 3.6%           | 3.7%           | 3.7%           |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Metal2    | 2 mA/um      | no supply wire | no supply wire | no supply wire | no supply wire |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Via2      | 0.4 mA a cut | 3.9%           | 3.6%           | 3.7%           | 3.7%           |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Metal3    | 2 mA/um      | no supply wire | no supply wire | no supply wire | no supply wire |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Via3      | 0.4 mA a cut | 3.9%           | 3.6%           | 3.7%           | 3.7%           |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Metal4    | 2 mA/um      | 9.1%           | 6.9%           | 1.5%           | 0.9%           |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Via4      | 0.4 mA a cut | 3.9%           | 3.6%           | 3.7%           | 3.7%           |
+-----------+--------------+----------------+----------------+----------------+----------------+
| Metal5    | 2 mA/um      | 16.2%          | 11.1%          | 1.6%           | 1.7%           |
+-----------+--------------+----------------+----------------+----------------+----------------+
| TopVia1   | 1.4 mA a cut | 3.6%           | 3.3%           | 1.1%           | 1.1%           |
+-----------+--------------+----------------+----------------+----------------+----------------+
| TopMetal1 | 15 mA/um     | 5.2%           | 6.6%           | 0.5%           | 1.0%           |
+-----------+--------------+----------------+----------------+----------------+----------------+
| TopVia2   | 10 mA a cut  | 1.1%           | 1.0%           | 0.1%           | 0.2%           |
+-----------+--------------+----------------+----------------+----------------+----------------+
| TopMetal2 | 16 mA/um     | 2.6%           | 2.1%           | 0.3%           | 0.3%           |
+-----------+--------------+----------------+----------------+----------------+----------------+

The worst element of each workload is listed in the following table.

+-----------------+------+--------+------------------+-------------------------+-------------------+
| Workload        | Rail | Layer  | Place (x, y um)  | Current                 | Share of DC limit |
+=================+======+========+==================+=========================+===================+
| Memory BIST     | VDD  | Metal1 | (3414.1, 1220.9) | 0.086 mA on 0.44 um     | 19.4%             |
+-----------------+------+--------+------------------+-------------------------+-------------------+
| Memory BIST     | VDD  | Via4   | (3412.6, 1220.9) | 0.0156 mA a cut, 4 cuts | 3.9%              |
+-----------------+------+--------+------------------+-------------------------+-------------------+
| Memory BIST     | VSS  | Metal1 | (193.0, 650.2)   | 0.063 mA on 0.44 um     | 14.3%             |
+-----------------+------+--------+------------------+-------------------------+-------------------+
| Memory BIST     | VSS  | Via4   | (3177.2, 1950.5) | 0.0143 mA a cut, 4 cuts | 3.6%              |
+-----------------+------+--------+------------------+-------------------------+-------------------+
| Sustained MCS-9 | VDD  | Metal1 | (2314.0, 631.3)  | 0.051 mA on 0.44 um     | 11.6%             |
+-----------------+------+--------+------------------+-------------------------+-------------------+
| Sustained MCS-9 | VDD  | Via4   | (2314.3, 631.3)  | 0.0149 mA a cut, 4 cuts | 3.7%              |
+-----------------+------+--------+------------------+-------------------------+-------------------+
| Sustained MCS-9 | VSS  | Metal1 | (3449.3, 1209.6) | 0.058 mA on 0.44 um     | 13.3%             |
+-----------------+------+--------+------------------+-------------------------+-------------------+
| Sustained MCS-9 | VSS  | Via4   | (2235.8, 627.5)  | 0.0149 mA a cut, 4 cuts | 3.7%              |
+-----------------+------+--------+------------------+-------------------------+-------------------+

The headroom of each workload is listed in the following table. A static solve is linear in the load, so the drop and every current scale with the power while the load's distribution is held.

+-----------------+-----------+---------------------+-------------------------+
| Workload        | Power     | 24 mV at 1.25 times | 70% at 1.25 times       |
+=================+===========+=====================+=========================+
| Memory BIST     | 118.27 mW | VSS, 463.7 mW       | Metal1 on VDD, 425.8 mW |
+-----------------+-----------+---------------------+-------------------------+
| Sustained MCS-9 | 13.78 mW  | VSS, 122.4 mW       | Metal1 on VSS, 72.7 mW  |
+-----------------+-----------+---------------------+-------------------------+

The straps, via arrays and macro grid cuts of run 66's database equal those of section 5.0.

5.8 Release 2.2, slotted edge straps
------------------------------------

Release 2.2 draws each TopMetal2 edge strap as two bars of 17.5 um with a 5 um slot inside
its 40 um band (section 1), since the kit allows TopMetal2 no wider than 30 um without
slits (rule Slt.c.TM2). The rest of the grid, the netlist and the routing are those of
release 2.1. The tables of this section were written by ``make grid-report`` from the
sign-off tables of run 71 (``make signoff RECORD=1 NUM_CORES=14`` at commit f7717e4 from an
empty build folder, SIGNOFF PASS), with the workloads, windows and corner of section 5.7.
The power of both workloads equals run 66's.

The power and the worst static drop of each rail are listed in the following table.

+-----------------+-----------+------+-------------+--------------+----------------+---------------------------------+
| Workload        | Power     | Rail | Drop at 1.0 | Drop at 1.25 | Share of 24 mV | Worst pin (x, y um)             |
+=================+===========+======+=============+==============+================+=================================+
| Memory BIST     | 118.27 mW | VDD  | 4.47 mV     | 5.58 mV      | 23.3%          | FILLER_282_0 (6.7, 1077.3)      |
+-----------------+-----------+------+-------------+--------------+----------------+---------------------------------+
| Memory BIST     | 118.27 mW | VSS  | 4.99 mV     | 6.23 mV      | 26.0%          | FILLER_177_0 (6.7, 680.4)       |
+-----------------+-----------+------+-------------+--------------+----------------+---------------------------------+
| Sustained MCS-9 | 13.78 mW  | VDD  | 1.64 mV     | 2.05 mV      | 8.5%           | FILLER_164_4990 (2401.0, 631.3) |
+-----------------+-----------+------+-------------+--------------+----------------+---------------------------------+
| Sustained MCS-9 | 13.78 mW  | VSS  | 2.17 mV     | 2.72 mV      | 11.3%          | FILLER_175_0 (6.7, 672.8)       |
+-----------------+-----------+------+-------------+--------------+----------------+---------------------------------+

The current of each tap at 1.25 times the workload's power is listed in the following table.

+----------------+----------+-----------+-----------+------------+------------+
| Edge           | Position | VDD, BIST | VSS, BIST | VDD, MCS-9 | VSS, MCS-9 |
+================+==========+===========+===========+============+============+
| North          | 1/6      | 20.06 mA  | 26.52 mA  | 1.56 mA    | 2.11 mA    |
+----------------+----------+-----------+-----------+------------+------------+
| North          | 1/2      | 22.95 mA  | 29.43 mA  | 1.91 mA    | 2.64 mA    |
+----------------+----------+-----------+-----------+------------+------------+
| North          | 5/6      | 27.73 mA  | 25.37 mA  | 2.68 mA    | 2.64 mA    |
+----------------+----------+-----------+-----------+------------+------------+
| South          | 1/3      | 27.43 mA  | 22.95 mA  | 4.03 mA    | 3.66 mA    |
+----------------+----------+-----------+-----------+------------+------------+
| South          | 2/3      | 25.02 mA  | 18.93 mA  | 4.18 mA    | 3.31 mA    |
+----------------+----------+-----------+-----------+------------+------------+
| Total          |          | 123.20 mA | 123.20 mA | 14.35 mA   | 14.35 mA   |
+----------------+----------+-----------+-----------+------------+------------+
| From the power |          | 123.20 mA | 123.20 mA | 14.35 mA   | 14.35 mA   |
+----------------+----------+-----------+-----------+------------+------------+

Against run 66 (section 5.7) the worst drop rises by 0.11 mV on both rails in memory BIST
and by 0.02 mV in the sustained workload, and the largest tap current falls from 29.50 to
29.43 mA. The worst places and the worst element of each workload are those of run 66.
The worst TopMetal2 element of memory BIST is now a VDD edge strap bar beside the north
tap at 5/6 (8.30 mA on 17.5 um, 3.0% of the DC limit, against 2.6% on the 40 um strap),
and the worst TopVia2 array is one of 40 cuts under that bar (0.162 mA a cut, 1.6%). The
worst shares of memory BIST rise on TopMetal2 to 3.0% (VDD) and 2.4% (VSS) and on TopVia2
to 1.6% and 1.7%; no other layer's worst share moves by more than 0.5 points. Memory BIST reaches the 24 mV
limit at 1.25 times on VSS at 455.4 mW (463.7 mW in run 66). The figures that include the
macros' current rest on the typical SRAM view and are estimates in the sense of
section 5.7.

6 Clock Root at 117 MHz
=======================

6.1 Cause
---------

The 117 MHz grade raises the current of every cell by 9.615/8.547, or 1.125. In release
1.1 the worst wire is the VSS Metal1 rail at y 1,217.16 um, east of the clk root, and at
117 MHz it would carry the whole 70% target. The ``clk`` root buffer and the first
repeaters of trunks A and B (``sg13g2_buf_16``, 24.9 to 28.5 uW each) are placed at the
balance point, and the 20 branch buffers that hang on them (``sg13g2_buf_4``) were
placed beside them. The legalizer put those 23 cells into eight rows between x 3,421 and
3,445 um. Each branch buffer drives a branch of up to 4 mm in every cycle, so most of its
power is the switching of that wire.

The cells that draw from that rail between its two via stacks are listed in the following
table, with their power in memory BIST at 104 MHz (sign-off run 48).

+-------------------------+----------------------------------+----------------+-----------------+
| Row (y um)              | Cells                            | Cell           | Power           |
+=========================+==================================+================+=================+
| 1,213.38 to 1,217.16    | ``clock_branch_17``, ``_18``,    | sg13g2_buf_4   | 43.6 to 55.3 uW |
|                         | ``_22``, ``_23``, ``_28``        |                | each            |
+-------------------------+----------------------------------+----------------+-----------------+
| 1,217.16 to 1,220.94    | ``clock_branch_11``, ``_16``,    | sg13g2_buf_4   | 8.1 to 54.9 uW  |
|                         | ``_21``, ``_125``                |                | each            |
+-------------------------+----------------------------------+----------------+-----------------+
| Both                    | other cells between the stacks   | logic          | 15 uW together  |
+-------------------------+----------------------------------+----------------+-----------------+
| Total                   |                                  |                | 412 uW, 0.34 mA |
+-------------------------+----------------------------------+----------------+-----------------+

A Metal1 rail reaches TopMetal1 only under a TopMetal1 strap of its own net, through a
stack of four cuts on each via layer, and it has no Metal2 to Metal5 strap between the
stacks. The VSS straps nearest the root stand at x 3,334 and 3,491 um, 86 to 111 um and
46 to 71 um from the nine branch buffers, so most of their current flows east along
50 um of a 0.44 um rail. The VDD strap at x 3,412.6 um lies 8 to 32 um from them, so the
VDD rails carry less. The cause is therefore the crowding of the branch buffers on a few
rails, not the size of the grid, and every other wire and via stays under 27% of the target.

6.2 Fix
-------

``flow/cts.tcl`` now places the branch buffers of each trunk point in a column through it,
one in each row, alternately north and south. The 20 branch buffers of the root then take
21 rows (about 80 um), and each Metal1 rail there feeds two or three of the root's cells
instead of up to nine. The same rule holds at every repeater of the trunks, which carry up
to seven branch buffers each. A column buffer stays FIRM until the sinks are balanced, so
that the legalizer moves the logic around it and not the buffer. Without that, four branch
buffers of the repeater north of the root (``clock_trunk_A_1``) ended on one rail beside
the dense traceback logic. The grid of ``flow/pdn.tcl`` is unchanged. Extra stacks or
Metal2 straps at the root were not added, because they would take Metal2 to Metal5 tracks
where the clock branches leave the root, and the column removes the crowding itself.

6.3 Estimate
------------

The column was tried on a copy of the release 1.1 database (after the antenna ECO) as
follows. The fillers were removed, the branch buffers of every trunk point were moved
into their columns, and ``detailed_placement`` legalized the result (largest move
11.5 um) with ``check_placement`` clean. The routing was left as it was, since the supply
nets do not change. OpenROAD ``analyze_power_grid`` then solved each rail of the old and
the new database with the instance powers of sign-off run 48 times 1.125 (134.40 mW in
memory BIST), the resistances of the technology LEF and the ten tap pins as sources.
``scripts/grid_check.py`` judged each solve at 1.0 and 1.25 times. On the old database the
solve gave the drops of run 48 times 1.125 to within 0.01 mV, which checks the setup.
The powers of the moved buffers were not recomputed, and their branch wires change by
less than 40 um. All figures of this section are therefore estimates.

The worst drop of each rail in memory BIST at 117 MHz is listed in the following table.

+------+-----------------+------------------+-----------------+------------------+------------------------------+
| Rail | Release 1.1,    | Release 1.1,     | Columns, 1.0    | Columns, 1.25    | Worst pin with columns       |
|      | 1.0 times       | 1.25 times       | times           | times            | (x, y um)                    |
+======+=================+==================+=================+==================+==============================+
| VDD  | 7.53 mV         | 9.41 mV          | 5.09 mV         | 6.36 mV          | clock_branch_21              |
|      |                 |                  |                 |                  | (3430.5, 1182.6)             |
+------+-----------------+------------------+-----------------+------------------+------------------------------+
| VSS  | 8.75 mV         | 10.94 mV         | 6.35 mV         | 7.93 mV          | clock_branch_134             |
|      |                 |                  |                 |                  | (44.5, 1073.9)               |
+------+-----------------+------------------+-----------------+------------------+------------------------------+

The worst element of each layer at 1.25 times, as a share of the 70% target, is listed
in the following table. Via1 to Via4 have the same figure, since they form the rail
stacks.

+------------+-------------+-------------+-------------+-------------+
| Layer      | VDD, release| VSS, release| VDD,        | VSS,        |
|            | 1.1         | 1.1         | columns     | columns     |
+============+=============+=============+=============+=============+
| Metal1     | 83.8%       | 100.0%      | 35.9%       | 27.1%       |
+------------+-------------+-------------+-------------+-------------+
| Via1 to    | 17.3%       | 21.2%       | 7.6%        | 6.9%        |
| Via4       |             |             |             |             |
+------------+-------------+-------------+-------------+-------------+
| Metal4     | 15.0%       | 11.0%       | 14.9%       | 11.0%       |
+------------+-------------+-------------+-------------+-------------+
| Metal5     | 26.7%       | 18.0%       | 26.7%       | 18.0%       |
+------------+-------------+-------------+-------------+-------------+
| TopVia1    | 5.8%        | 6.0%        | 5.8%        | 5.4%        |
+------------+-------------+-------------+-------------+-------------+
| TopMetal1  | 8.6%        | 10.8%       | 8.6%        | 10.8%       |
+------------+-------------+-------------+-------------+-------------+
| TopVia2    | 1.8%        | 1.6%        | 1.8%        | 1.6%        |
+------------+-------------+-------------+-------------+-------------+
| TopMetal2  | 4.3%        | 3.4%        | 4.3%        | 3.4%        |
+------------+-------------+-------------+-------------+-------------+

The columns move no tap current by more than 0.01 mA. The tap currents of memory BIST at
117 MHz are listed in the following table.

+-------+----------+-------------+-------------+--------------+--------------+
| Edge  | Position | VDD, 1.0    | VSS, 1.0    | VDD, 1.25    | VSS, 1.25    |
|       |          | times       | times       | times        | times        |
+=======+==========+=============+=============+==============+==============+
| North | 1/6      | 17.54 mA    | 23.30 mA    | 21.93 mA     | 29.13 mA     |
+-------+----------+-------------+-------------+--------------+--------------+
| North | 1/2      | 20.72 mA    | 26.79 mA    | 25.90 mA     | 33.49 mA     |
+-------+----------+-------------+-------------+--------------+--------------+
| North | 5/6      | 25.73 mA    | 23.42 mA    | 32.16 mA     | 29.28 mA     |
+-------+----------+-------------+-------------+--------------+--------------+
| South | 1/3      | 24.96 mA    | 21.13 mA    | 31.20 mA     | 26.41 mA     |
+-------+----------+-------------+-------------+--------------+--------------+
| South | 2/3      | 23.07 mA    | 17.36 mA    | 28.83 mA     | 21.70 mA     |
+-------+----------+-------------+-------------+--------------+--------------+
| Total |          | 112.01 mA   | 112.01 mA   | 140.01 mA    | 140.01 mA    |
+-------+----------+-------------+-------------+--------------+--------------+

The sustained MCS-9 workload was judged the same way, at 28.53 mW times 1.125
(32.09 mW). For the release 1.1 layout the tables of its run 48 solve were scaled by
1.406 (1.125 times 1.25) and not solved again. At 1.25 times the worst drop falls from
6.39 to 3.35 mV on VDD and from 8.00 to 4.71 mV on VSS. The worst Metal1 wire falls from
84.2% to 36.1% on VDD and from 99.8% to 26.4% on VSS, because the same rails carry the same
clock current in both workloads.

6.4 Result
----------

The flow of release 2.0 builds the columns itself. On its layout at 117 MHz (sign-off run
58) the worst Metal1 wire at 1.25 times memory BIST power carries 38.3% of the 70% target
on VDD and 39.3% on VSS, on rails near y 1,604 um, so the rails beside the root are no
longer the worst. The estimate of section 6.3 gave 36.1% and 26.4% at the root. The two
differ because the estimate scaled the currents of the release 1.1 layout, while the
measurement is of the rebuilt layout with its own power. The worst drop of both rails
still lies beside the clock root, 6.70 mV on VDD and 7.55 mV on VSS at 1.25 times.

7 Runs
======

The sign-off power and IR checks cannot run on a placed database. On both workloads they
stop with ``extraction found no routed net``. Their gate-level simulation of the placed
netlist did run, and its switching activity over each window was used for the figures
above. The runs are listed in the following table.

+-----------+-----------------------------------------------------------+----------+
| Run       | Content                                                   | Time     |
+===========+===========================================================+==========+
| Activity  | sign-off ``power,ir`` on the placed database, one run per | 3.8 and  |
|           | workload, stopped at extraction                           | 2.7 min  |
+-----------+-----------------------------------------------------------+----------+
| Power     | OpenSTA ``report_power`` at typical with placement        | 0.5 min  |
|           | parasitics and that activity, SRAMs by access count       | each     |
+-----------+-----------------------------------------------------------+----------+
| IR        | ``analyze_power_grid`` with the instance powers of the    | 2.0 min  |
|           | power run, the LEF resistances and a source at the outer  | each     |
|           | end of each tap pin                                       |          |
+-----------+-----------------------------------------------------------+----------+
| Check     | ``scripts/grid_check.py`` on the solver's tables          | 0.4 min  |
+-----------+-----------------------------------------------------------+----------+

The solver must be given the technology LEF's resistances. The flow's database carries
the per-square values that ``set_layer_rc`` wrote (1.367 ohm on Metal1 against 0.135,
2 ohm a cut on Via1 to Via4 against 20), and the solver also takes ``set_layer_rc``
values over those of the database. Either gives a drop that is wrong by about ten times
on the rails.

8 Grid check
============

``scripts/grid_check.py`` judges what the sign-off IR check measures but does not judge.
It reads the solver's tables ``NET.voltage.csv`` and ``NET.current.csv`` (amperes), the
database that they were solved on and the technology LEF, and scales the currents by
1.25, since the tables are solved at the workload's power. ``--scale 1`` judges the
tables at the workload's own power.

.. code-block:: sh

   python3 scripts/grid_check.py --signoff build/signoff/bdec
   python3 scripts/grid_check.py --signoff build/signoff/bdec-workload --scale 1
   python3 scripts/grid_check.py --tables DIR --power-mw 138.74 --odb DATABASE

Its items are listed in the following table, for each rail.

+-----------------+--------------------------------------------------------------------+
| Item            | Rule                                                               |
+=================+====================================================================+
| Drop            | worst drop at a cell or macro pin, at most 24 mV                   |
+-----------------+--------------------------------------------------------------------+
| Taps            | five tap pins, and the current that leaves each pin's outline on   |
|                 | its layer or through a via, within 70% of the limit over its width |
+-----------------+--------------------------------------------------------------------+
| Balance         | the taps together within 2% of the power divided by 1.2 V          |
+-----------------+--------------------------------------------------------------------+
| Wire segments   | current within 70% of the limit times the width, the width being   |
|                 | the shorter side of the widest supply shape that holds both ends   |
+-----------------+--------------------------------------------------------------------+
| Via arrays      | the array's current shared evenly over its cuts, each within 70%   |
|                 | of the limit for one cut                                           |
+-----------------+--------------------------------------------------------------------+

It prints a summary for each rail, one line for each failing item and a closing line
``grid: N passed, M failed``, and exits with 1 on a failure. A missing table, column or
LEF limit, a segment with current on no supply shape, or a via that matches no array
stops it with exit code 2. With one rail-stack via raised to 2 mA, the check reported
``FAIL VSS via: Via1 (1834.80, 1837.08) 2.500 mA over 4 cuts, 0.6250 mA a cut, 223% of
70% of the limit``, and with the TopMetal2 limit lowered to 1 mA/um in a copy of the LEF
it failed 36 TopMetal2 segments, the tap pins among them. With the power doubled, the
balance failed on both rails (``taps carry 125.46 mA against 250.90 mA from the power,
50.0% apart``).

``make grid-report`` runs after ``make signoff`` and writes ``build/handoff/grid``. For
each workload it holds the check's report at 1.0 and 1.25 times, a table of the figures
(``figures.csv``) and the drop map of each rail, and beside them the grid as built
(``grid.csv``) and the tables of section 5 (``tables.rst``). The reports are the check's
own and are the same as its output in ``make signoff``. The target stops with exit code 2
on a missing file, a line that it cannot read, or a current table with fewer segments than
the solver's log counts resistors, since a table cut at a line end still reads cleanly.
With the sustained workload's VSS current table cut short, it stopped with ``grid report:
cannot run: .../ir/VSS.current.csv holds 321173 segments, the solver's log 562463``, with
one voltage changed to ``1.1x99686`` it stopped with ``VDD.voltage.csv: '1.1x99686' is not
a number``, and without ``VDD.voltage.csv`` it stopped with ``.../ir/VDD.voltage.csv not
found``.
