=====================
bdec Physical Design
=====================

bdec is placed as one flat block with its 14 macros in four rows and its logic in two
bands between them. Supply enters on TopMetal2 at five taps per rail along the north and
south edges. The numbers below are the ones that the flow scripts carry at their top
(``flow/floorplan.tcl`` and ``flow/pdn.tcl``), and ``scripts/check_floorplan.tcl`` holds
the placed database to them.

1 Outline
=========

The core is sized from the macros and the placed cell area. The 14 macros cover
3.70 mm2 (ten 1P macros of 784.48 x 336.46 um and four 2P macros of 685.49 x 385.37 um).
With three equalizer lanes the placed cells cover 1.077 mm2 (57,269 cells, scan flops,
ties and placement repair included), and the clock tree and its repair are allowed 15%
more, which gives 1.239 mm2. At 56% utilization, counted as cells and macros over the
core, the core needs 8.81 mm2, and at an aspect ratio of 1.6 that is 3,756 x 2,347 um.
The outline was frozen at RTL freeze with the figures of the following table, and the
specification's limits hold the die area to at most 8,896,230 um2. ``flow/floorplan.tcl``
places the frozen die and core figures as they stand, so that no later change of an area
figure can move them, and the floorplan check fails a database whose die or core differs
from them by one database unit.

The outline figures are listed in the following table. The core is a whole number of
sites and rows, and its lower left corner lies on the row and track grid.

+-------------------+------------------------+-------------------------------------------+
| Item              | Value                  | Derivation                                |
+===================+========================+===========================================+
| Core              | 3,756.00 x 2,347.38 um | 7,825 sites of 0.48 um, 621 rows of       |
|                   |                        | 3.78 um                                   |
+-------------------+------------------------+-------------------------------------------+
| Core area         | 8.817 mm2              | aspect ratio 1.600                        |
+-------------------+------------------------+-------------------------------------------+
| Die               | 3,765.60 x 2,362.50 um | core plus 10 sites each side and 2 rows   |
|                   | (8.896 mm2)            | top and bottom                            |
+-------------------+------------------------+-------------------------------------------+
| Core origin       | (4.80, 7.56) um        | on the Metal1 to Metal5 track grid        |
+-------------------+------------------------+-------------------------------------------+
| Tracks            | 0.48 um in x,          | the cells' own grid on Metal1 to Metal5   |
|                   | 0.42 um in y           |                                           |
+-------------------+------------------------+-------------------------------------------+
| Routing layers    | Metal2 to TopMetal1    | TopMetal2 carries supply only             |
+-------------------+------------------------+-------------------------------------------+

The outline is frozen. The routed database of the second full pass holds 1.246 mm2 of
cells (64,647 cells, tree, repair and ECO included) and fills 56.1% of the core, against the
56% target, so the routed area confirms the outline (*Run record: route, ECO and whole sign-off of the second pass*).
Placement fills 54.6 to 54.8% of the core, and the check accepts 53 to 57.5%, which covers
the placed and the routed database.

2 Macro Rows
============

Every signal pin of a kit macro lies on its south edge in orientation R0, so MX turns the
pin edge north. Each row faces its pins towards a band of logic, and rows on the north and
south edges are flush with the core edge. R2 and R3 stand back to back in the middle, so
the two bands share the height that the rows leave free, about
(2,347.38 - 385.37 - 3 x 336.46) / 2 = 476.3 um each. Every macro's lower edge lies on the
0.48 um and 0.42 um track grid, so R1 ends 0.38 um short of the north core edge. The
macros' n-wells reach their edges, and the kit's rule NW.b1 wants 1.8 um of p-well between
n-wells of different nets, so R2 stands 2.06 um clear of R3. The first routed block had
them 0.38 um apart and broke that rule 3,094 times along the seam.

The rows are listed in the following table. Positions are the lower left corners in die
coordinates, from west to east, and macros in a row stand 40 um apart.

+-----+--------------------------+-------------+--------------+-----------------------+
| Row | Macros (wrappers)        | Orientation | Pin edge     | Lower edges (x, y) um |
+=====+==========================+=============+==============+=======================+
| R1  | DI0 to DI3               | R0          | south,       | x 254.3 to 2,728.3,   |
|     | (u_di0 to u_di3)         |             | band A       | y 2,018.10            |
+-----+--------------------------+-------------+--------------+-----------------------+
| R2  | DI4, DI5, TB             | MX          | north,       | x 666.7 to 2,315.9,   |
|     | (u_di4, u_di5, u_tb)     |             | band A       | y 1,207.92            |
+-----+--------------------------+-------------+--------------+-----------------------+
| R3  | DI6 to DI8               | R0          | south,       | x 666.7 to 2,315.9,   |
|     | (u_di6 to u_di8)         |             | band B       | y 869.40              |
+-----+--------------------------+-------------+--------------+-----------------------+
| R4  | BB0 to BB3               | MX          | north,       | x 4.9 to 2,180.7,     |
|     | (u_bb0 to u_bb3)         |             | band B       | y 7.56                |
+-----+--------------------------+-------------+--------------+-----------------------+

The logic regions are listed in the following table, with heights and widths between
macro edges. A halo of 40 um around every macro keeps cells out (rows are cut there),
so the placeable height of each band is about 396 um.

+----------------+---------------------------+-----------------------------------------+
| Region         | Extent                    | Contents                                |
+================+===========================+=========================================+
| Band B         | y 392.9 to 869.4 um       | front end at the west end, burst reader,|
|                |                           | detector and equalizer                  |
+----------------+---------------------------+-----------------------------------------+
| Band A         | y 1,544.4 to 2,018.1 um   | decoder, Viterbi array and output stage |
|                |                           | in the east half, BIST controller at    |
|                |                           | the east end                            |
+----------------+---------------------------+-----------------------------------------+
| West connector | x 4.8 to 666.7 um between | soft-bit write bus to DI0 to DI5        |
|                | the bands                 |                                         |
+----------------+---------------------------+-----------------------------------------+
| East connector | x 3,100.4 to 3,760.8 um   | clock root, reads of DI6 to DI8         |
|                | between the bands         |                                         |
+----------------+---------------------------+-----------------------------------------+

Macros in a row stand one halo apart, so the 40 um channel between them holds no cells
and stays free for routing on Metal2 to Metal4.

3 Pins
======

Signal pins lie on Metal3 tracks on the east and west edges, 5.04 um apart (twelve tracks).
The north and south edges carry supply taps only. Pin groups are listed in the following
table, with the centre of each group in die coordinates.

+------------------------------------------------------+------+--------+--------------+
| Pins (order from south to north)                     | Edge | Count  | Centre y, um |
+======================================================+======+========+==============+
| fe_clk, fe_rst_n, fe_valid, fe_data[0] to [31]       | west | 35     | 631.3, band B|
+------------------------------------------------------+------+--------+--------------+
| clk, rst_n                                           | east | 2      | 1,205.8,     |
|                                                      |      |        | east         |
|                                                      |      |        | connector    |
+------------------------------------------------------+------+--------+--------------+
| out_valid, out_ready, out_last, out_data, test_mode, | east | 70     | 1,780.8,     |
| scan_en, scan_in, scan_out, bist_en, bist_start,     |      |        | band A       |
| bist_done, bist_fail                                 |      |        |              |
+------------------------------------------------------+------+--------+--------------+

4 Power Grid
============

4.1 Structure
-------------

Supply enters only at the taps, and TopMetal2 carries nothing but supply. The layers are
listed in the following table.

+-----------+-----------+----------------------------------------+----------------------+
| Layer     | Direction | Use                                    | Size                 |
+===========+===========+========================================+======================+
| TopMetal2 | east-west | edge straps, one per rail on the north | 40 um edge straps,   |
|           |           | and south edges, and a mesh between    | 6 um apart, each two |
|           |           | them                                   | 17.5 um bars with a  |
|           |           |                                        | 5 um slot; 21 mesh   |
|           |           |                                        | straps of 20 um per  |
|           |           |                                        | rail at 100 um pitch |
+-----------+-----------+----------------------------------------+----------------------+
| TopMetal1 | north-    | transport from the edges to the rows   | 10 um straps at      |
|           | south     | and the macro grids                    | 156.90 um pitch per  |
|           |           |                                        | rail, VDD 112.88 um  |
|           |           |                                        | from the core edge   |
+-----------+-----------+----------------------------------------+----------------------+
| Metal5    | east-west | macro grids over every SRAM, crossing  | 6 um straps, VDD and |
|           |           | every Metal4 VDD!, VDDARRAY! and VSS!  | VSS alternating, 56  |
|           |           | stripe                                 | to 60 um per rail    |
+-----------+-----------+----------------------------------------+----------------------+
| Metal1    | east-west | row rails                              | followpins, 0.44 um  |
+-----------+-----------+----------------------------------------+----------------------+

Each tap is a VDD and VSS pair on two neighbouring TopMetal1 straps, so both taps land on
via columns. On the north edge VDD is the outer strap, and each VSS tap reaches the die
edge through a gap in it. On the south edge VSS is outer and the VDD taps pass through
it. pdngen ends the outer strap at the last TopMetal1 crossing on either side of the
other rail's tap, so each gap is 147 um long and the outer strap's own tap lands on the
end of one piece with 20 of its 30 um. The pieces are joined through the TopMetal1 straps
and the mesh. The kit allows TopMetal2 no wider than 30 um without slits (rule Slt.c.TM2),
so each 40 um edge strap is drawn as two bars of 17.5 um with a 5 um slot between them, the
kit's space beside a wide line with a long parallel run (rule TM2.bR). Each tap pin crosses
both bars of its strap and joins them. The pairs are placed as the following table lists,
in die coordinates.

+-------+----------+-----------------+-----------------+--------------------+
| Edge  | Position | VDD tap x, um   | VSS tap x, um   | Pair centre, um    |
+=======+==========+=================+=================+====================+
| North | 1/6      | 588.4           | 666.8           | 627.6 (627.6)      |
+-------+----------+-----------------+-----------------+--------------------+
| North | 1/2      | 1,843.6         | 1,922.0         | 1,882.8 (1,882.8)  |
+-------+----------+-----------------+-----------------+--------------------+
| North | 5/6      | 3,098.8         | 3,177.2         | 3,138.0 (3,138.0)  |
+-------+----------+-----------------+-----------------+--------------------+
| South | 1/3      | 1,216.0         | 1,294.4         | 1,255.2 (1,255.2)  |
+-------+----------+-----------------+-----------------+--------------------+
| South | 2/3      | 2,471.2         | 2,549.6         | 2,510.4 (2,510.4)  |
+-------+----------+-----------------+-----------------+--------------------+

Each tap pin is 30 um wide and runs from the die edge into its own edge strap. The
TopMetal1 pitch is a 24th of the die width, near the first size of 150 um, so every sixth
of the width falls midway between a VDD and a VSS strap. The offset of 112.88 um then puts
all five pairs on their nominal places (in brackets).

The Metal5 straps of a macro grid start with VDD over the middle of the short VDD!
stripes next to the pin edge (38.8 um high on the 1P macro and 47.0 um on the 2P macro),
and the pitch is chosen so that the last VDD strap falls over the same stripes at the other
end. The grid is then the same for R0 and MX. The 1P macro gets six VDD and five VSS
straps (pitch 59.53 um), the 2P macro seven and six (56.39 um).

4.2 Load
--------

The grid is sized for 1.25 times the peak power. The peak is memory BIST on all 14
macros, about 185 mW (12.3 mW for each 1P macro, 11.2 mW for each 2P macro with both
ports busy at 104 MHz, and logic). At 1.25 times this is 231 mW, or 193 mA per rail at
1.2 V. R1 on the north edge draws more than R4 on the south edge, so 57% of the current,
110 mA, comes from the three north taps and 83 mA from the two south taps. That is
37 mA for a north tap and 42 mA for a south tap, and the tap straps are sized for 45 mA.

4.3 Drop Budget
---------------

Each rail may drop 2% of 1.2 V, which is 24 mV, at 1.25 times the peak. The budget and the
hand figures of this grid are listed in the following table. The figures use the sheet
resistances of the technology LEF (TopMetal2 0.0145, TopMetal1 0.021, Metal5 and Metal1
0.103 and 0.135 ohm per square) and its cut resistances (20 ohm for Via1 to Via4,
4 ohm for TopVia1).

+-------------------------------+--------+----------+--------------------------------------------+
| Part                          | Share  | Estimate | Calculation                                |
+===============================+========+==========+============================================+
| Spreading from the taps       | 6 mV   | 7.2 mV   | south tap, two thirds of 41.5 mA spread    |
| (TopMetal2 edge straps)       |        |          | over 1,255 um of a strap of two 17.5 um    |
|                               |        |          | bars, taken off evenly: 27.7 mA x 0.0145 x |
|                               |        |          | 1,255 / 35 / 2                             |
+-------------------------------+--------+----------+--------------------------------------------+
| North-south transport         | 8 mV   | 4.9 mV   | 24 straps per rail carry 8.0 mA each over  |
| (TopMetal1)                   |        |          | 2,347 um fed at both ends: R = 0.021 x     |
|                               |        |          | 2,347 / 10 = 4.93 ohm, drop = I R / 8      |
+-------------------------------+--------+----------+--------------------------------------------+
| Metal5, vias and macro pins   | 6 mV   | 0.2 mV   | 1P macro 12.8 mA per rail; over 24,000     |
|                               |        |          | Via4 and 1,580 TopVia1 cuts per rail; the  |
|                               |        |          | Metal5 strap between two TopMetal1 straps  |
|                               |        |          | carries 0.43 mA over 157 um of 6 um        |
+-------------------------------+--------+----------+--------------------------------------------+
| Reserve (rows, stacked vias)  | 4 mV   | 1.3 mV   | 44 uA at each rail-to-strap stack of four  |
|                               |        |          | cuts a layer (about 22 ohm), plus 0.25 mV  |
|                               |        |          | along a 75 um half rail                    |
+-------------------------------+--------+----------+--------------------------------------------+
| Total                         | 24 mV  | 13.6 mV  |                                            |
+-------------------------------+--------+----------+--------------------------------------------+

The spreading figure ignores the TopMetal2 mesh, which carries part of the same current,
so it is an upper bound. It stands 1.2 mV above its share, which the reserve of the other
parts covers. A 40 um strap holds 35 um of metal in its two bars; a single strap of 30 um,
the widest that needs no slit, would give 8.4 mV.

The via arrays of the macro grids are sized for drop. One Via4 cut at 20 ohm allows
1.5 mV / 20 ohm = 75 uA, so the 12.8 mA of a 1P macro needs at least 171 cuts per rail, and
TopVia1 at 4 ohm needs at least 52 cuts for 1 mV. pdngen fills every crossing of a Metal5
strap with a Metal4 stripe (six columns of cuts on a 2.81 um stripe, twelve rows under a
6 um strap), which gives the counts in the following table.

+------------------+--------------------+---------------------+-----------+
| Macro            | Via4 cuts per rail | TopVia1 cuts per    | Required  |
|                  | (VDD, VSS)         | rail (VDD, VSS)     | (Via4,    |
|                  |                    |                     | TopVia1)  |
+==================+====================+=====================+===========+
| 1P (DI0 to DI8,  | 29,376, 24,480     | 1,980 to 2,376,     | 171, 52   |
| TB)              |                    | 1,650 to 1,980      |           |
+------------------+--------------------+---------------------+-----------+
| 2P (BB0 to BB3)  | 28,224, 24,192     | 1,848 to 2,310,     | 171, 52   |
|                  |                    | 1,584 to 1,980      |           |
+------------------+--------------------+---------------------+-----------+

4.4 Current Density
-------------------

Every wire and via must stay within 70% of the DC limit of the technology LEF at
1.25 times the peak. The worst cases of the hand calculation are listed in the following
table.

+-------------------------------+-------------+-------------------+----------------+
| Element                       | Current     | 70% of the limit  | Use            |
+===============================+=============+===================+================+
| Tap pin, TopMetal2, 30 um     | 45 mA       | 336 mA (16 mA/um) | 13%            |
+-------------------------------+-------------+-------------------+----------------+
| Edge strap, TopMetal2, two    | 27.7 mA     | 392 mA            | 7%             |
| bars of 17.5 um               |             |                   |                |
+-------------------------------+-------------+-------------------+----------------+
| TopMetal1 strap, 10 um        | 8 mA        | 105 mA (15 mA/um) | 8%             |
+-------------------------------+-------------+-------------------+----------------+
| Via4 under a 1P macro strap   | 0.5 uA a cut| 0.28 mA a cut     | under 1%       |
+-------------------------------+-------------+-------------------+----------------+
| Metal1 rail, 0.44 um          | 22 uA       | 0.31 mA (1 mA/um) | 7%             |
+-------------------------------+-------------+-------------------+----------------+

4.5 Routing Resources
---------------------

The TopMetal1 straps take 2 x 10 / 156.90 = 12.7% of that layer, so signals keep 87% of its
tracks over cells and macros. The Metal5 macro straps take 11 x 6 / 336.46 = 20% of Metal5
over a 1P macro. Each rail-to-strap stack is limited to four cut columns, so the Metal2 to
Metal5 pads under a TopMetal1 strap block about 2 um of the strap's 10 um width.

These are hand figures on the planned loads. The static drop and current density are
measured at sign-off on both peak workloads, and those results replace the table above.

The global router keeps 35% of Metal2, 50% of Metal3 and 85% of the layers above for
signals, so that detailed routing finds pin access. Repair after global routing runs on
the parasitics of the whole route, and the whole design is then routed again and must
end with no overflow. The incremental router is not used there: in runs 39 to 41 its
reroute of the first repaired net stopped the stage (GRT-0232, and GRT-0229 with an edge
usage of 65,535 against 3,100), while the whole route had ended with no overflow.

5 Clock Tree
============

5.1 Structure
-------------

``clk`` enters on the east edge at the height of the east connector (y 1,205.8 um). The
root buffer and the balance point sit in the east connector, because the middle of the
die lies over DI7. A tree built from the sinks' centroid put its first branch point there
and its buffer on DI7, which the legalizer could not place. Two trunks of
``sg13g2_buf_16`` repeaters, 400 um apart, run west from the root along the centre line of
band A and of band B, and the band B trunk ends in the west connector. ``fe_clk`` enters on
the west edge at the height of band B (y 631.3 um), and its trunk runs east along band B
to the end of R4. Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper,
with the test enable on ``scan_en``.

The sinks are the 8,947 flip-flops of the netlist (8,939 scan flops and 8 synchronizer
first stages) of release 2.0, 65 groups of them behind clock gates (112 gates from release
2.1), and the clock pins of the 14 macros.
Each gated clock has its own tree below its gate, and the flip-flops that no gate drives
are cut into four groups on ``clk`` (each band, west and east half) and one on
``fe_clk``, each with its own tree. A gate whose flip-flops spread over 1,400 um or more
in either direction is copied once for each 700 um tile that holds some of them, and each
copy is placed at the centroid of its tile's flip-flops. One tree below the BIST clock
gate, which reaches every collar, otherwise spread its flip-flops over 1.5 ns at the slow
corner, and the macro BIST clock then lagged the collar by up to 1.1 ns.
Every net of a tree drives at most 8 sinks, the Liberty fanout limit, and a gated clock of
a few dozen sinks, which the tree builder drives from one buffer, is split into groups of
eight by place. Each group, gate and macro clock group hangs on the nearest trunk repeater
with a free load through a buffer beside it, so the trunk sees one small load, and a second
buffer at the sink drives its pins. The buffers of one repeater stand in a column through
it, one in each row, alternately north and south, so that each Metal1 rail there feeds
only two or three of them (*bdec Power Grid*, section 6). From release 2.1 a clock gate
stands in that column too, at the head of its branch: the trunk drives the gate, the gate
drives the branch buffer, and the pin buffer at the far end drives the gate's own tree, so
that the branch wire, the delay cells and the pin buffer stop while the gate is closed
(*bdec Specification*, section 3.4). A gate whose enable comes from a functional input port
(the output stream's word gate, fed by ``out_ready``) stays at its registers, because the
port budgets count from the tree's mean arrival and the head of a branch is up to 2.8 ns
earlier. A macro port clock's own gate heads the macro's branch, and each macro BIST group
gets a copy of the BIST clock gate at its head. Macro clock groups are hung first, because they need
the earliest repeaters. Delay cells next to the sink then bring every group's mean arrival
at the slow corner to one target per clock, the latest that any group (or any macro group
plus its lead) reaches from its nearest repeater, within 0.05 ns. A group that arrives too
late moves to the nearest repeater that is early enough.

5.2 Macro Clock Lead
--------------------

The macros sample their inputs late. At the slow corner the hold requirement of ``ADDR``
and ``DIN`` is 0.85 to 1.0 ns, against a flop clock-to-output of about 0.36 ns, so each
macro clock pin leads its wrapper registers by 0.75 to 0.9 ns at the slow corner and never
lags them. The lead also adds to the read path, while input setup keeps about 7.5 ns.
The tree builder ignores clock latency set on pins, so the macro clock pins are taken off
the clocks before the trees are built and joined afterwards at the trunks. The functional
pins (``A_CLK``, ``B_CLK``) are tuned to lead the mean of their wrapper's port registers
by 0.825 ns, and the BIST pins to lead the mean of the wrapper's BIST collar registers.
Hold repair and legalization after the tree move the leads by up to 0.16 ns, so the macro
groups are trimmed once more with delay cells and hold is repaired again.
``build/flow/6_1_cts_clock.txt`` lists the lead of every macro at both corners, and the
final stage lists the lead of every macro clock pin on sign-off's extraction.

In run 58, the sign-off of release 2.0 at 117 MHz (release commit cf34ba4), the final
stage's report gives ``macro clock pins: 36 of 36 lead by 0.75 to 0.9 ns at slow, 0 lag at
slow or fast``. The window is the one of *bdec Specification*, section 9.3, which holds at
8.547 ns. The extremes of the report's per-pin table are listed in the following table,
with the smallest hold slack at the macro inputs from ``make path-report`` at fast and from
sign-off at slow, both on sign-off's extraction.

========================================== ============================ ==========
Figure, run 58                             Pin                          Value, ns
========================================== ============================ ==========
smallest lead at slow                      ``u_tb/A_BIST_CLK``          0.779
largest lead at slow                       ``u_di2/A_CLK``              0.893
smallest lead at fast                      ``u_di0/A_CLK``              0.264
smallest lead of one register, slow        ``u_bb2/A_BIST_CLK``         0.580
smallest lead of one register, fast        ``u_bb0/B_CLK``              0.215
smallest macro input hold, fast, ``bist``  ``u_di4`` ``A_BIST_ADDR[1]`` +0.0513
smallest macro input hold, fast, ``func``  ``u_di3`` ``A_DIN[20]``      +0.0517
smallest macro input hold, slow            ``u_bb1`` ``A_DIN[27]``      +0.0964
========================================== ============================ ==========

The lead is taken from the pin to the mean arrival of the wrapper's registers, and the lead
of one register from the pin to the earliest of them. Every register of every wrapper is
therefore clocked after its macro pin at both corners. The smallest hold slack at a macro
input meets the goal of +0.050 ns by 1.3 ps. In ``func`` 994 of the 4,124 macro input pins
are timed and in ``bist`` 1,988, because the mode's case analysis holds the others
constant. In ``shift`` test mode holds every macro disabled, and no macro input is timed.
The largest lead, 0.893 ns at ``u_di2/A_CLK``, is 7 ps inside the upper end of the window.
In release 1.1 (run 48) 35 of 36 pins were in the window, with ``u_di6/A_CLK`` at 0.721 ns,
and the smallest macro input hold was +0.0498 ns at ``u_di1`` ``A_ADDR[6]``.

The tree estimates clock wires with the platform's Metal5 figures (0.684 ohm and
0.0857 fF a micron before the corner's capacitance scale), because the router lays most
branch wire there: 51% on Metal5, 24% on Metal4 and 18% on Metal3 of the 98 mm of branch
wire in run 18. The platform's clock figure (2.49 ohm and 0.145 fF a micron) put a 3.9 mm
branch 2.75 ns later than sign-off's extraction (``u_bb0`` ``B_CLK`` at 4.37 ns in the tree
and 1.61 ns routed), and the routed leads of run 18 spread from 0.68 to 3.16 ns.

5.3 Figures at 117 MHz
----------------------

The clock tree figures of run 58 are listed in the following table beside those of release
1.1 (run 48, 104 MHz). Insertion delay is the mean over the register clock pins of each
pin's midpoint between its early and late arrival, from the clock sessions of ``make
path-report`` on the final stage's extraction (*bdec Integration Notes*, section 5.2). The
ranges of register midpoints come from the same report on sign-off's extraction. Skew and
slew are sign-off's, from its ``clocks`` check and the ``clock_skew_ns`` and
``clock_slew_ps`` figures of its report. Port skew is the largest distance of a port
register's clock arrival from the mean, and its bar is sign-off's. A dash marks a figure
that the project's records of run 48 do not hold.

+---------------------------------------------+----------------------+-------------------------------+
| Figure                                      | Run 48, 104 MHz      | Run 58, 117 MHz               |
+=============================================+======================+===============================+
| Registers on ``clk``, ``func``              | 7,967                | 8,078                         |
+---------------------------------------------+----------------------+-------------------------------+
| Registers on ``clk``, ``shift`` and ``bist``| 8,216                | 8,327                         |
+---------------------------------------------+----------------------+-------------------------------+
| Insertion delay, ``clk``, ``func``, slow,   | 3.168, 1.989, 1.341  | 3.0697, 1.9300, 1.3022 ns     |
| typical, fast                               | ns                   |                               |
+---------------------------------------------+----------------------+-------------------------------+
| Insertion delay, ``clk``, ``shift`` and     | 3.167, 1.990, 1.341  | 3.0699, 1.9304, 1.3027 ns     |
| ``bist``, slow, typical, fast               | ns                   |                               |
+---------------------------------------------+----------------------+-------------------------------+
| Insertion delay, ``fe_clk``, every mode,    | 2.280, 1.430, 0.962  | 2.2790, 1.4315, 0.9644 ns     |
| slow, typical, fast                         | ns                   |                               |
+---------------------------------------------+----------------------+-------------------------------+
| Macro clock pins, mean, slow, ``clk`` and   | 2.404, 1.525 ns      | 2.2910, 1.5232 ns             |
| ``fe_clk``, every mode                      |                      |                               |
+---------------------------------------------+----------------------+-------------------------------+
| Register arrivals of ``clk`` with derates,  | 2.704 to 3.715 ns    | 2.7253 to 3.7342 ns           |
| slow, every mode                            |                      |                               |
+---------------------------------------------+----------------------+-------------------------------+
| Sign-off clock skew (``clock_skew_ns``)     | --                   | 0.6876 ns                     |
+---------------------------------------------+----------------------+-------------------------------+
| Register midpoints of ``clk``, ``func``,    | --                   | 2.8687 to 3.5563 ns,          |
| slow and fast                               |                      | 1.2194 to 1.4754 ns           |
+---------------------------------------------+----------------------+-------------------------------+
| Register midpoints of ``fe_clk``, ``func``, | --                   | 2.2167 to 2.6436 ns,          |
| slow and fast                               |                      | 0.9344 to 1.1385 ns           |
+---------------------------------------------+----------------------+-------------------------------+
| Port skew, slow, ``func`` and ``bist``      | --                   | ``clk`` 0.2591 and 0.2589 ns  |
|                                             |                      | (bar 0.5), ``fe_clk`` 0.0813  |
|                                             |                      | ns (bar 1.1538)               |
+---------------------------------------------+----------------------+-------------------------------+
| Port skew, slow, ``shift``                  | --                   | ``clk`` 0.4864 ns, ``fe_clk`` |
|                                             |                      | 0.3646 ns (bar 1.2)           |
+---------------------------------------------+----------------------+-------------------------------+
| Clock slew, typical, every mode             | 108.72 ps            | 107.55 ps (bar 150)           |
+---------------------------------------------+----------------------+-------------------------------+
| Macro clock pins in the window at slow      | 35 of 36             | 36 of 36, 0.779 to 0.893 ns   |
+---------------------------------------------+----------------------+-------------------------------+
| Smallest macro clock lead at fast           | none lagging         | 0.264 ns                      |
+---------------------------------------------+----------------------+-------------------------------+
| Smallest hold slack at a macro input, fast  | +0.0498 ns           | +0.0513 ns                    |
+---------------------------------------------+----------------------+-------------------------------+

The mean of ``clk`` arrives 0.098 ns earlier at slow than in release 1.1, and ``fe_clk``
is unchanged to 3 ps. Sign-off's clock skew equals the spread of the ``clk`` register
midpoints in ``func`` at slow (3.5563 - 2.8687 = 0.6876 ns). The spread with derates is
wider, because it sets each pin's early arrival against another pin's late one. The worst
clock slew is at ``u_softbit_writer`` ``store_data[60]`` in every mode, and no port
register is over its bar at any corner. The macros' fast Liberty views of the kit are
characterized at 1.32 V and -55 C, while the cells' fast corner is at -40 C, so every
hold check at a macro input at fast is read on that view.

6 Scan Chains
=============

Every flop is a scan flop except the first stage of each synchronizer (``stage1`` in
``sync_2ff`` and ``reset_sync``). The flops are swapped before the power grid is built,
because the swap fails on this kit once the grid exists. Chains are stitched after a
first global placement. The ``clk`` flops, gated ones included, are cut west to east into
seven slices of equal count, and each slice is ordered nearest neighbour first from its
flop nearest the east edge. The ``fe_clk`` flops form chain 7. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]`` with ``scan_en`` as enable, and no chain mixes clocks,
so no lockup latch is needed. ``build/flow/4_scan_chains.txt`` lists every chain in
shift order.

7 Parasitics and ECO
====================

Sign-off extracts the routed block with the kit's nominal rules, gives every cut the
technology LEF's resistance (20 ohm for Via1 to Via4) and scales capacitance by 1.12 at
the slow corner and 0.88 at the fast one. The flow times every stage the same way. Wire
estimates before routing take the platform's per-layer figures with that capacitance
scale for each corner and the LEF's cut resistances, and the final stage extracts exactly
as sign-off does. The first routed pass had used nominal capacitance and 2 ohm vias, and
sign-off then read setup 0.46 ns worse than the flow.

The routed block is repaired in three rounds, each on its own extraction
(``flow/eco.tcl``): slew and capacitance, setup with a 0.1 ns margin and hold with a
0.05 ns margin. Each later round repairs what the round before left, since the nets that
a round adds are timed without wire until they are routed. No round follows the last
one, so it takes no pin swaps, whose nets keep the wire of the pin that they replaced
until they are routed again, and it buffers slow stages itself: a stage on a path under
the margin whose output slew passes 0.8 ns at slow gets an ``sg13g2_buf_4`` beside its
driver, which then takes over the old net and its extracted wire. In run 43 the last
round had swapped pins on the one path left, ``u_equalizer/u_tap_table/entry_i[2]``,
counted +0.106 ns and ended at -0.029 ns; its ``o21ai_1``, the cell's only size, drove
80 fF of wire with a 1.21 ns slew. With the buffer the endpoint has +0.694 ns (run 45). The first round also buffers
every port and every flop more than 400 um from its clock leaf's driver. In both rounds a
register clock pin with more than 0.2 ns of slew at slow gets a buffer beside it: sign-off
holds clock slew to 150 ps at typical, and in run 26 ``u_blind_detector``
``detect_tsc[1]``, 330 um from a leaf buffer that drove 0.33 pF of wire to sinks 1 mm
apart, had 284 ps at slow and 174 ps at typical (0.2 ns at slow is about 122 ps at
typical). In both rounds a macro output that drives more than 75% of its 64 fF limit gets a buffer on the nearest
row outside the halo, because repair had buffered ``u_bb0`` ``B_DOUT[12]`` with a cell
that legalization moved 200 um along the macro edge, which left 67 fF on the pin. Each
round also measures the lead of every macro clock pin on its extraction and adds or
removes delay cells around the pin buffer of a pin outside the window of section
5.2 (``flow/clock_lead.tcl``); on the routed database of run 23 the tree's estimates
had left 16 of 36 pins outside it, from 0.457 to 1.141 ns. The trim counts each delay
cell at a fixed estimate, and run 26 ended with 5 of 36 pins outside the window. Timing
the lead again after each change does not help before routing (run 28): a removed delay
cell hands its wire to the net in front of it, which the extraction does not yet hold,
so the lead looked right while ``u_di0`` ``A_CLK`` ended 0.12 ns behind its registers and
0.61 ns short of hold at slow. The trim's delay cells go behind the pin buffer, between
it and the macro pin, where the input slew is the buffer's: in front of it, at the far
end of the branch wire, a cell counted at 0.25 ns made ``u_bb0`` ``B_CLK`` 0.54 ns later
in run 29. The trim takes its own cells out first, then the tree's in front of the pin
buffer. With this all 36 pins are in the window in run 32. A pin that leads too much
gets the set of up to three delay cells whose counted delay leaves its lead nearest the
window's middle: taking the largest cell that fitted left ``u_di1`` ``A_CLK`` 1 ps short in
run 35, and with the nearest set all 36 pins are in the window in run 38 (0.762 to 0.897
ns). A pin that leads too little with no delay cell to take out cannot be advanced there. The
extraction runs in a session of its own (``flow/extract.tcl``), because it changes the
routed wires of the database that it reads, and the detailed router then stopped on
non-orthogonal segments of 102 nets. Cells
that keep their master and place are locked while new and resized cells are legalized,
every net on a new, resized or moved cell loses its wires, and those nets are routed
again incrementally. Antenna repair and routing repeat up to three times, until no net
breaks the ratio, and fill follows. The stage extracts the result again for its report.

7.1 Clock wires in the ECO rounds
---------------------------------

The detailed router rips up and reroutes the nets in every window that it repairs,
including nets that it was not asked to route. In the rounds of run 48, which built
release 1.1, it gave new wire to hundreds of clock nets that no round had edited, trunks
included, and the following table lists them.
A clock net here is a net of the timed clock network of ``clk`` and ``fe_clk``, from the
port to every register and macro clock pin, or a net that the database marks as a clock
net. A net is edited on purpose when it is new or gone, or when its pins, their cells'
masters or their cells' places changed. These are exactly the nets that a round buffers,
trims, repairs or legalizes, and the lead trim of section 5.2 is among them.

+------------------------+-------------+-------------------------------+-------------------+
| Round                  | Clock nets  | Edited on purpose             | New wire, no edit |
+========================+=============+===============================+===================+
| route to first round   | 3,063       | 94 new (78 far-sink buffers,  | 284               |
|                        |             | 16 trim cells), 3 gone,       |                   |
|                        |             | 40 with changed pins          |                   |
+------------------------+-------------+-------------------------------+-------------------+
| first to second round  | 3,067       | 4 new (trim cells), 3 with    | 244               |
|                        |             | changed pins                  |                   |
+------------------------+-------------+-------------------------------+-------------------+
| second to third round  | 3,068       | 1 new (trim cell), 1 with     | 126               |
|                        |             | changed pins                  |                   |
+------------------------+-------------+-------------------------------+-------------------+
| third round to final   | 3,068       | none                          | 0                 |
+------------------------+-------------+-------------------------------+-------------------+

Among them were ``clock_trunk_B_3_net`` in the second round and ``clock_branch_25_net`` in
the third, both on the path to ``u_di6`` ``A_CLK``. The antenna ECO of section 9 gave new
wire to 107 more clock nets by the same count.

The rounds of run 58, which built release 2.0 at 117 MHz, do the same. Its routed database
is that of run 56, its first and second rounds were made in run 57 at 140b60a, and its
third round and final stage in run 58 at cf34ba4. The counts of ``make clock-wires`` on
that build folder are listed in the following table, by the same count as above.

+------------------------+-------------+-------------------------------+-------------------+
| Round, run 58          | Clock nets  | Edited on purpose             | New wire, no edit |
+========================+=============+===============================+===================+
| route to first round   | 3,028       | 76 new (60 far-sink buffers,  | 255               |
|                        |             | 14 trim cells, 2 clock slew   |                   |
|                        |             | buffers), 9 gone, 39 with     |                   |
|                        |             | changed pins                  |                   |
+------------------------+-------------+-------------------------------+-------------------+
| first to second round  | 3,027       | 2 new (trim cells), 3 gone,   | 218               |
|                        |             | 3 with changed pins           |                   |
+------------------------+-------------+-------------------------------+-------------------+
| second to third round  | 3,027       | none                          | 135               |
+------------------------+-------------+-------------------------------+-------------------+
| third round to final   | 3,027       | none                          | 0                 |
+------------------------+-------------+-------------------------------+-------------------+

No trunk net changed wire in run 58, while ``bist_clk`` did in every round. The third round
edited no clock net, and the router still gave new wire to 135 of them. The leads and hold
slacks of section 5.2 were measured on the final database, after all of these changes.

A way to hold every clock net that keeps its wire through detailed routing and antenna
repair was written (``flow/clock_wires.tcl``). The net becomes a special net, its wire is
copied shape by shape into special wires, which the router keeps as fixed shapes, and the
wire itself is set aside and put back after the last antenna round. The router joins every
net's global-route guides to its pins and stops with DRT-0218 on a special net that has
guides, so the held nets lose their guides. It has been run in the first round only, at
117 MHz on run 48's routed database, where the router's violations fell from 5,031 to
2,775 in three passes and hardly moved in the third. That run was stopped in detailed
routing before it wrote a database (*Run record: held clock wires in the ECO rounds*).
Since neither convergence nor its effect on timing is shown, the hold is not part of the
ECO rounds, those of release 2.0 included, and the rounds still route clock nets again
where the router chooses to. This stays open.

``make clock-wires`` records every clock net's wire and pins in each routed stage of a
build folder and compares each stage with the one before. It fails when a clock net
changed wire without an edit, as it does on the first three rounds of run 48 and of run
58.

8 Checks
========

``scripts/check_floorplan.tcl`` reads the placed database and fails on any of these:

- utilization outside 53 to 57.5% (cells and macros over the core), or an aspect ratio
  other than 1.6,
- a macro missing from its row, in another orientation, or with its pin edge facing the
  core edge or another macro,
- a cell within 40 um of a macro,
- a signal pin on the wrong edge or off Metal2 to Metal4, or ``clk`` and ``rst_n``
  outside the east connector,
- a chain count, chain clock or chain end other than planned, a synchronizer first stage
  in a chain, or a flop in no chain,
- a signal routing limit above TopMetal1, or a signal shape on TopMetal2,
- a die or core that differs by one database unit from the frozen outline of section 1.

9 SRAM Input Diodes
===================

The global route stage places an ``sg13g2_antennanp`` beside every SRAM input that the
strict antenna deck could mark, before detailed routing, so the flow's own final
database passes that deck without an ECO and ``make signoff`` judges it directly. Release
1.1 added 81 such diodes by a scripted ECO (``eco/antenna.tcl``) on the routed release 1.0
database. The 117 MHz grade rebuilds the whole flow, so the diodes now come from the
flow for the same cause, and the ECO stays only as the record of release 1.1.

9.1 Cause
---------

The strict copy of the kit's antenna deck counts a diode or a driver at a layer only where
the metal up to that layer reaches it. On the release 1.0 layout it marks the address
inputs ``u_bb0`` ``B_ADDR[7]`` and ``u_di1`` ``A_ADDR[7]``. Both nets run on Metal2 and
Metal3 from the macro pin and first reach their driver on Metal4, so the gate inside the
macro has no protection up to Metal3. The macro's LEF gives each input a gate area of
0.20085 um2 and its own cumulative ratio (ANTENNAMAXAREACAR), 82.4 for ``B_ADDR[7]`` of the
2P macro. The router's antenna check adds the routed ratio alone and leaves the macro's
ratio out, as the following table shows, so neither its repair nor sign-off's check sees
these nets.

.. list-table::
   :header-rows: 1

   * - Pin
     - Router's check, Metal3
     - Macro's own ratio
     - Estimate, Metal3
     - Joined at
   * - ``u_bb0`` ``B_ADDR[7]``
     - 191.2
     - 82.4
     - 273.7
     - Metal4
   * - ``u_di1`` ``A_ADDR[7]``
     - 143.9
     - 72.5
     - 206.7
     - Metal4

The estimate (``eco/antenna_nets.py``) follows the strict deck on the routed database. For
every SRAM input it builds the connected metal up to each layer from the net's routed
wire, sets a layer's ratio to zero where that metal reaches a driver or a diode, and adds
the macro's own ratio. It leaves vias and the router's small patches out. On release 1.0
it gives the deck's two figures (274 and 207) to the first decimal, and a third input,
``u_bb0`` ``B_ADDR[2]``, at 206.0.

9.2 Selection Before Detailed Routing
-------------------------------------

At the end of the global route stage, after the router's own antenna repair and the
stage's timing reports, ``flow/macro_antennas.tcl`` estimates the strict ratio of every
SRAM input from the macro LEF and the global route guides of its net. For each judged
layer, guide boxes on that layer and below are joined where they overlap on one layer or
on neighbouring layers. Every gcell that a guide covers counts one gcell pitch (7.2 um) of
wire at the layer's width, which is an upper estimate of the wire inside the guide, and
the macro's own ratio is added. A layer counts nothing above the layer where a driver or a
diode is joined. The joining layer itself still counts, because the detailed router often
joins the driver one layer higher than its guides (``u_di3`` ``A_BIST_ADDR[7]`` is joined
on Metal2 by its guides and on Metal3 by its routed wire).

Every input whose estimate reaches 90, less than half the deck's limit of 200, gets a
diode. The margin covers the detours of detailed routing and the vias, which the guides do
not show, and the nets that the timing rounds after routing change. The fill is taken out,
and each diode starts on its pin, is legalized to the nearest free site outside the 40 um
macro halo while every other cell is locked, and is joined to the net and to the supplies.
The touched nets are routed again by the incremental global router, and the fill returns.
The stage then estimates every input again, with the joining layer as the guides give it,
and stops if any input still reaches 200. Its log gives the inputs at the limit, the
diodes placed, the farthest diode from its pin and the worst estimate before and after.

The step comes after the stage's timing repair, because repair and the parasitics estimate
stopped on an inconsistent state (EST-0104) when the diodes went in earlier in the same
session. Repair in this stage therefore does not see the diodes' load, which takes some
SRAM inputs past the macro's slew limit of 0.60 ns (0.64 ns at ``u_di6`` ``A_MEN`` on the
release layout). The timing rounds after detailed routing repair slew on extracted
parasitics.

9.3 Selection on the Release Layout
-----------------------------------

The selection was run on a copy of the release 1.0 global route database, with its fill
taken out first, and it selects every one of the 81 inputs that the ECO of release 1.1
protected. The figures are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - SRAM inputs estimated
     - 4,124
   * - Worst estimate before the diodes
     - 349.9 (``u_di6`` ``A_ADDR[5]``)
   * - Inputs at 90 or more, diodes placed
     - 680
   * - ECO inputs selected, lowest estimate among them
     - 81 of 81, 94.3 (``u_bb0`` ``B_BIST_ADDR[5]``)
   * - Distance from diode to pin, median and largest
     - 58.5 um, 110.8 um
   * - Lowest layer joining a diode or driver, by the guides
     - 320 on Metal2, 321 on Metal3, 38 on Metal4, 1 on Metal5
   * - Worst estimate after the diodes
     - 156.3 (``u_di6`` ``A_ADDR[5]``)

The flow places 599 diodes more than the ECO. The guides cannot show the layer where the
router joins the driver, so the joining layer counts, and without it a limit of 100
selects only 69 of the 81 inputs (a limit of 50 is needed, with 1,107 diodes). Nine of the
81 inputs are on nets that the timing rounds after routing changed, so their routed ratio
was never visible to the guides. Of the 599 further inputs, 69 reach 80 on the routed
release database and 221 stay below 50. The limit of 90 was set from this comparison, and
it lies 4.3 below the lowest of the 81 inputs. Detailed routing and the strict deck were
not run on this copy, so the result on a routed layout is not yet shown.

9.4 Release 1.1 ECO
-------------------

Every SRAM input whose routed estimate reached 100 got a diode. The ECO of release 1.1
(run 48) is listed against release 1.0 in the following table.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Diodes at SRAM inputs
     - 0
     - 81 (52 joined on Metal3, 25 on Metal4, 4 on Metal5)
   * - Cells moved, removed, resized
     - --
     - 0, 0, 0
   * - Nets whose wire changed
     - --
     - 200 (79 with a diode, 103 clock nets, 18 others)
   * - Signal wire, vias
     - 4,660,778 um, 471,097
     - 4,661,508 um, 471,326
   * - Worst estimate at an SRAM input
     - 273.7
     - 163.3
   * - Strict antenna deck
     - 20 markers, worst 274.0
     - 0 markers
   * - Router violations, antenna repair rounds
     - 0, --
     - 0, 0

The diodes stand 43.7 to 94.4 um from their pins. The detailed router reroutes the
neighbours of the ripped-up nets during its repair, clock nets among them, and this costs
0.2 ps of hold at ``u_di1`` ``A_ADDR[6]`` (+0.0498 ns at fast) and 0.051 ns of lead at
``u_di6/A_CLK`` (0.721 ns at slow, below the window of 0.75 to 0.9 ns). Setup, slew, drop
and current density keep their release 1.0 figures (*Run record: release 1.1*, section 3).
