===============
bdec Power Grid
===============

The supply of bdec enters at five taps per rail on TopMetal2, three on the north edge and
two on the south edge, and reaches the cells and the 14 SRAM macros through a TopMetal2
mesh, north-south TopMetal1 straps, Metal5 macro grids and the Metal1 row rails. The
grid is built by ``flow/pdn.tcl``, and its structure and hand sizing are given in
*bdec Physical Design*, section 4. This document gives the loads of the two peak
workloads and the static drop and current density that they cause in the grid.

The figures of sections 2 to 4 are estimates. They rest on the placed database of the
first full netlist in the first outline, before clock tree synthesis and routing, and
the SRAM power rests on access counts. Section 5 gives the routed block's figures from the
sign-off power and IR checks.

1 Grid
======

The grid of the measured database is listed in the following table for each rail.

+------------------+-----------+-----------------------------+------------------------------+
| Element          | Layer     | Size                        | Cuts                         |
+==================+===========+=============================+==============================+
| Tap pin          | TopMetal2 | 30 um wide, die edge to its | none                         |
|                  |           | own edge strap              |                              |
+------------------+-----------+-----------------------------+------------------------------+
| Edge strap       | TopMetal2 | 40 um, one on each edge,    | 100 TopVia2 at each          |
|                  |           | 6 um from the other rail's  | TopMetal1 strap              |
+------------------+-----------+-----------------------------+------------------------------+
| Mesh             | TopMetal2 | 19 straps of 20 um at       | 50 TopVia2 at each           |
|                  |           | 100 um pitch                | TopMetal1 strap              |
+------------------+-----------+-----------------------------+------------------------------+
| Transport        | TopMetal1 | 10 um at 150 um pitch, VDD  | see the macro grids and rows |
|                  |           | 105 um from the core edge   |                              |
+------------------+-----------+-----------------------------+------------------------------+
| Macro grid, 1P   | Metal5    | 6 um straps, pitch 59.53 um | 29,376 (VDD) and 24,480      |
|                  |           |                             | (VSS) Via4, 1,980 and 1,650  |
|                  |           |                             | TopVia1 per macro            |
+------------------+-----------+-----------------------------+------------------------------+
| Macro grid, 2P   | Metal5    | 6 um straps, pitch 56.39 um | 28,224 and 24,192 Via4,      |
|                  |           |                             | 1,848 and 1,584 TopVia1 per  |
|                  |           |                             | macro                        |
+------------------+-----------+-----------------------------+------------------------------+
| Row rails        | Metal1    | 0.44 um                     | 4 cuts per via layer from    |
|                  |           |                             | Metal1 to TopMetal1 at each  |
|                  |           |                             | crossing                     |
+------------------+-----------+-----------------------------+------------------------------+

The measured database has a die of 3,594.72 x 2,256.66 um. ``flow/pdn.tcl`` now takes
the TopMetal1 pitch as a 24th of the die width (149.78 um on this die), so that every tap
pair is centred on its nominal place, which moves each tap by less than 2 um. The grid on
the present outline is given in *bdec Physical Design*, sections 1 and 4.1. None of the
figures below has been measured on it.

The macro grids hold far more cuts than the drop requires (171 Via4 and 52 TopVia1 per
rail and 1P macro for 1.5 mV at 12.8 mA), because ``pdngen`` fills every crossing of a
Metal5 strap with a Metal4 supply stripe.

As built, each outer edge strap is cut for 140 um where a tap of the other rail passes,
not for the tap width and two gaps (42 um). The outer straps (VDD on the north edge, VSS
on the south edge) are therefore split into pieces that join only through the mesh, and
each of their taps lands on the end of one piece over 20 um of its 30 um width. The
figures below are for the grid as built.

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
strap (x 3,484.8 um), which ends 105 um short of the east core edge. Before the clock tree
a single clock gate drives the whole BIST clock there, so this figure will move once the
tree is built.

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

5 Routed block
==============

The sign-off runs of the routed frozen RTL (``runs/2026-12-20-signoff-third.rst``, run
19) give the figures of this section, with the grid fed only at the ten taps. Memory BIST
draws 120.9 mW at the typical corner, 94.6 mW of it in the macros and 15.6 mW in the clock
tree, with a static drop of 7.56 mV (0.63%). The sustained MCS-9 workload draws 29.9 mW,
15.2 mW of it in the clock tree, with a drop of 5.45 mV (0.45%). Memory BIST is therefore
the power workload of sign-off. ``scripts/grid_check.py`` on the tables of both runs gives
the figures of the following table at 1.25 times.

+----------------------------+------------------------------+------------------------------+
| Item                       | Memory BIST                  | Sustained MCS-9              |
+============================+==============================+==============================+
| Worst drop, VDD            | 8.27 mV                      | 5.56 mV                      |
+----------------------------+------------------------------+------------------------------+
| Worst drop, VSS            | 9.45 mV                      | 6.81 mV                      |
+----------------------------+------------------------------+------------------------------+
| Tap currents, VDD, north   | 19.66, 23.22, 28.83 mA       | largest 8.20 mA              |
| (west to east)             |                              |                              |
+----------------------------+------------------------------+------------------------------+
| Tap currents, VDD, south   | 28.22, 26.01 mA              |                              |
+----------------------------+------------------------------+------------------------------+
| Tap currents, VSS, north   | 26.14, 30.06, 26.23 mA       | largest 7.33 mA              |
+----------------------------+------------------------------+------------------------------+
| Tap currents, VSS, south   | 23.90, 19.61 mA              |                              |
+----------------------------+------------------------------+------------------------------+
| Taps together, each rail   | 125.95 mA                    | 31.12 mA                     |
+----------------------------+------------------------------+------------------------------+
| Worst wire                 | Metal1 rail, 73.5% of 70%    | Metal1 rail, 73.7% of 70%    |
+----------------------------+------------------------------+------------------------------+
| Worst via                  | rail stack, 15.2% of 70%     | rail stack, 15.2% of 70%     |
+----------------------------+------------------------------+------------------------------+

The drop and the rail current peak beside the clock root in both workloads, where the
trunk and branch buffers of the east connector stand close together and run in every
cycle. The taps and straps, sized for 45 mA a tap, carry at most 30.1 mA. The second
pass (run 17) gave 12.27 mV and 86% of 70% on the same rail with a denser clock root.

6 Runs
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

7 Grid check
============

``scripts/grid_check.py`` judges what the sign-off IR check measures but does not judge.
It reads the solver's tables ``NET.voltage.csv`` and ``NET.current.csv`` (amperes), the
database that they were solved on and the technology LEF, and scales the currents by
1.25, since the tables are solved at the workload's power.

.. code-block:: sh

   python3 scripts/grid_check.py --signoff build/signoff/bdec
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
