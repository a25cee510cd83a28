=======================
bdec Integration Notes
=======================

bdec is a flat hard block for IHP SG13G2 that decodes the GSM/EDGE uplink
bursts of 12 carriers. It takes a 32-bit sample stream on a 26 MHz clock and
sends decoded blocks on a 32-bit valid/ready stream on a 117 MHz clock. It holds
14 SRAM macros and has one supply and one ground, which enter at five taps per
rail on TopMetal2. These notes give what the chip needs to place, supply, clock,
reset and test the block. The ports and their behaviour are specified in
*bdec Interface*.

The figures below come from run 66, the sign-off of release 2.1 (``make
signoff RECORD=1 NUM_CORES=14`` from a clean clone of commit 6bd646f with an
empty build folder and an empty ``HOME``, verdict SIGNOFF PASS with 29
checks), from run 68, which ran the third ECO round again on run 66's build at
commit aba2c15 (SIGNOFF PASS with 29 checks), for what that round changes, and
from run 71, the sign-off of release 2.2, for the supply grid (sections 3.2,
3.3 and 4), unless they name another run. Release 2.1 is the 117 MHz grade of
release 2.0 with clock gates that stop idle units, built again from its RTL in
the same outline. Release 2.2 is release 2.1 with each TopMetal2 edge strap
drawn as two bars, so that no TopMetal2 shape is wider than the kit allows
without slits. Run 71 (``make signoff RECORD=1 NUM_CORES=14`` from a clean
clone of commit f7717e4 with an empty build folder and an empty ``HOME``)
gives SIGNOFF PASS with 29 checks, and the same setup and hold slack, power,
cell area, macro clock lead and clock-wire counts as run 68; signals do not
use TopMetal2. The outline, pin places and taps are those of release 1.0, and
the tables of sections 2 and 3.1 were read again from the final database of
run 66.

1 Outline
=========

The outline is a rectangle with a 1.6:1 aspect ratio. It was frozen at RTL
freeze and is the one derived in *bdec Physical Design*, section 1. Its figures
are listed in the following table.

============== ====================================================
Item           Value
============== ====================================================
Die            3,765.60 x 2,362.50 um (8,896,230 um2)
Core           3,756.00 x 2,347.38 um, lower left corner at (4.80, 7.56) um
Utilization    56.2% of the core, cells and macros
Layers         Metal1 to TopMetal1 for signals and grid, over the whole outline
TopMetal2      supply only (section 4)
============== ====================================================

The chip must reserve the whole die. The block routes signals and its grid on
Metal1 to TopMetal1 up to the die edge, over the macros as well, so the chip
routes nothing across the outline on those layers.

2 Pins
======

Every signal pin lies on the east or west edge on Metal3, at a pitch of
5.04 um. The sample stream and its clock and reset enter on the west edge at
the height of the burst buffers. ``clk`` and ``rst_n`` enter on the east edge
between the two logic bands, where the clock root stands, and the output
stream and the test pins leave on the east edge at the height of the decoder.
The north and south edges carry only the supply taps of section 3.

The pins of the final database of run 66 are listed in the following table.
Each pin is a box that reaches 0.80 um into the die from its edge and is
0.20 um wide, and the centre is given in die coordinates. A bus is given as one
row, with the centres of its lowest and highest pins. The table is printed by
``scripts/pin_table.tcl`` (``openroad -threads 2 -exit scripts/pin_table.tcl``
on ``build/flow/6_final.odb``, run 66).

=================== === ==== ====== =========== ================================================
Pin                 Dir Edge Layer  Size        Centre, um
=================== === ==== ====== =========== ================================================
``fe_clk``          in  west Metal3 0.80 x 0.20 x 0.40, y 545.58
``fe_rst_n``        in  west Metal3 0.80 x 0.20 x 0.40, y 550.62
``fe_valid``        in  west Metal3 0.80 x 0.20 x 0.40, y 555.66
``fe_data[31:0]``   in  west Metal3 0.80 x 0.20 x 0.40, y 560.70 to 716.94 ([0] to [31])
``clk``             in  east Metal3 0.80 x 0.20 x 3,765.20, y 1,203.30
``rst_n``           in  east Metal3 0.80 x 0.20 x 3,765.20, y 1,208.34
``out_valid``       out east Metal3 0.80 x 0.20 x 3,765.20, y 1,608.60
``out_ready``       in  east Metal3 0.80 x 0.20 x 3,765.20, y 1,613.64
``out_last``        out east Metal3 0.80 x 0.20 x 3,765.20, y 1,618.68
``out_data[31:0]``  out east Metal3 0.80 x 0.20 x 3,765.20, y 1,623.72 to 1,779.96 ([0] to [31])
``test_mode``       in  east Metal3 0.80 x 0.20 x 3,765.20, y 1,785.00
``scan_en``         in  east Metal3 0.80 x 0.20 x 3,765.20, y 1,790.04
``scan_in[7:0]``    in  east Metal3 0.80 x 0.20 x 3,765.20, y 1,795.08 to 1,830.36 ([0] to [7])
``scan_out[7:0]``   out east Metal3 0.80 x 0.20 x 3,765.20, y 1,835.40 to 1,870.68 ([0] to [7])
``bist_en``         in  east Metal3 0.80 x 0.20 x 3,765.20, y 1,875.72
``bist_start``      in  east Metal3 0.80 x 0.20 x 3,765.20, y 1,880.76
``bist_done``       out east Metal3 0.80 x 0.20 x 3,765.20, y 1,885.80
``bist_fail[13:0]`` out east Metal3 0.80 x 0.20 x 3,765.20, y 1,890.84 to 1,956.36 ([0] to [13])
=================== === ==== ====== =========== ================================================

Every input is timed with an ``sg13g2_buf_4`` driver and every output with a
load of 20 fF. A weaker driver or a larger load takes from the budgets of
section 6.

3 Supply
========

3.1 Taps
--------

The block has one supply, ``VDD`` at 1.2 V, and one ground, ``VSS``. The
macros' array supply is joined to ``VDD`` inside the block. Each rail enters
at five tap pins on TopMetal2, three on the north edge at 1/6, 1/2 and 5/6 of
the die width and two on the south edge at 1/3 and 2/3. The taps stand in
pairs with ``VDD`` on the west side. Each pin is 30 um wide and runs from the
die edge into the block's own edge strap, where the chip's core ring drops in.
The taps of the final database of run 66 are listed in the following table,
which ``scripts/pin_table.tcl`` prints with the pin table.

======= ===== ===== ========= ======== ==============================================
Pin     Dir   Edge  Layer     Centre x Box, um
======= ===== ===== ========= ======== ==============================================
``VDD`` inout north TopMetal2 588.38   x 573.38 to 603.38, y 2,294.94 to 2,362.50
``VSS`` inout north TopMetal2 666.83   x 651.83 to 681.83, y 2,248.94 to 2,362.50
``VDD`` inout south TopMetal2 1,215.98 x 1,200.98 to 1,230.98, y 0.00 to 93.56
``VSS`` inout south TopMetal2 1,294.43 x 1,279.43 to 1,309.43, y 0.00 to 47.56
``VDD`` inout north TopMetal2 1,843.58 x 1,828.58 to 1,858.58, y 2,294.94 to 2,362.50
``VSS`` inout north TopMetal2 1,922.03 x 1,907.03 to 1,937.03, y 2,248.94 to 2,362.50
``VDD`` inout south TopMetal2 2,471.18 x 2,456.18 to 2,486.18, y 0.00 to 93.56
``VSS`` inout south TopMetal2 2,549.63 x 2,534.63 to 2,564.63, y 0.00 to 47.56
``VDD`` inout north TopMetal2 3,098.78 x 3,083.78 to 3,113.78, y 2,294.94 to 2,362.50
``VSS`` inout north TopMetal2 3,177.23 x 3,162.23 to 3,192.23, y 2,248.94 to 2,362.50
======= ===== ===== ========= ======== ==============================================

Every tap must be connected. The grid is signed off with the supply entering
at these ten pins only, and a tap left open puts its current on its neighbours.

3.2 Tap currents
----------------

Peak load is the larger of two workloads: memory BIST on all 14 macros at
once, and a sustained run of back-to-back MCS-9 blocks on four carriers. The
sign-off power of run 71 at the typical corner is 118.27 mW for memory BIST
(472,829 to 560,466 ns of the bench run ``bist``) and 13.78 mW for the
sustained workload (78,101 to 3,914,563 ns of the run ``workload``). The
current of each tap at 1.25 times that power is listed in the following table,
for sizing the drops of the chip's ring. Each figure is the current through
the part of the pin between the die edge and the block's edge strap, from
``make grid-report`` on the sign-off IR tables of run 71
(``build/signoff/bdec`` for memory BIST and ``build/signoff/bdec-workload``
for the sustained workload).

===== ======== ==== ========== ================ ====================
Edge  Position Rail Centre x   Memory BIST, mA  Sustained MCS-9, mA
===== ======== ==== ========== ================ ====================
north 1/6      VDD  588.38     20.06            1.56
north 1/6      VSS  666.83     26.52            2.11
north 1/2      VDD  1,843.58   22.95            1.91
north 1/2      VSS  1,922.03   29.43            2.64
north 5/6      VDD  3,098.78   27.73            2.68
north 5/6      VSS  3,177.23   25.37            2.64
south 1/3      VDD  1,215.98   27.43            4.03
south 1/3      VSS  1,294.43   22.95            3.66
south 2/3      VDD  2,471.18   25.02            4.18
south 2/3      VSS  2,549.63   18.93            3.31
all   five     VDD             123.20           14.35
all   five     VSS             123.20           14.35
===== ======== ==== ========== ================ ====================

The taps together carry the power divided by 1.2 V in both workloads to within
0.01 mA. Memory BIST is the peak by 8.6 times. The largest tap current is
29.43 mA, and the tap pins and edge straps were sized for 45 mA a tap (*bdec
Physical Design*, section 4.2).

The macros draw 106.34 mW of the memory BIST power, and sign-off takes that
figure from the typical view of the SRAM Liberty, whose enable pins it weights
as independent. Counted by access instead (*bdec Power Grid*, section 5.7),
memory BIST is about 155 mW, which scales the largest tap to about 38.7 mA at
1.25 times. All figures of sections 3.2 and 3.3 that include the macros'
current are therefore estimates.

3.3 Drop
--------

The specification's limit is a static drop of 2% of 1.2 V (24 mV) per rail at
1.25 times peak power. The worst drop inside the block, measured from the taps,
is listed in the following table for run 71. Three of the four worst places
lie at the west end of a Metal1 row rail, which runs about 108 um (VDD) and
186 um (VSS) from the core edge to the first TopMetal1 strap of its rail. The
table names the cell of sign-off's IR check at each place, and ``make
grid-report`` names the filler cell at the rail end (x 6.7 um).

================ ==== ============= ===================================================
Workload         Rail Drop at 1.25  Place (um)
================ ==== ============= ===================================================
Memory BIST      VDD  5.58 mV       west rail end, ``fanout21867`` (41.4, 1,077.0)
Memory BIST      VSS  6.23 mV       west rail end, ``clock_branch_93`` (44.5, 680.8)
Sustained MCS-9  VDD  2.05 mV       ``clock_trunk_B_4`` (2,406.5, 631.8)
Sustained MCS-9  VSS  2.72 mV       west rail end, ``u_fe_ingest/hold22187`` (7.9, 673.0)
================ ==== ============= ===================================================

The drops of the chip and of the block add. When the chip holds the whole path
from its supply to the block's cells within 24 mV, its ring may therefore drop
at most 24 - 6.23 = 17.77 mV at the taps with the currents of section 3.2.
Counted by access, memory BIST gives about 8.2 mV on VSS, which leaves the
ring 15.8 mV. The macros' currents enter the grid at the supply pins of their
abstract views, so the drop inside a macro is not included, and in that
respect too the figures are estimates.

4 TopMetal2 and keep-out
========================

TopMetal2 carries supply only, and the block has no signal wire on it. The
block's TopMetal2 shapes in the final database of run 71 are listed in the
following table, from south to north.

=================== ==== ======================== ==================================================
Shapes              Rail y, um                    x, um
=================== ==== ======================== ==================================================
south edge strap    VSS  7.56 to 25.06            191.13 to 3,652.93, cut at the two VDD taps
                         and 30.06 to 47.56
south edge strap    VDD  53.56 to 71.06           112.68 to 3,731.38
                         and 76.06 to 93.56
mesh, 21 straps     VSS  133.56 to 153.56, then   191.13 to 3,652.93
                         every 100 um to 2,153.56
mesh, 21 straps     VDD  183.56 to 203.56, then   112.68 to 3,731.38
                         every 100 um to 2,203.56
north edge strap    VSS  2,248.94 to 2,266.44     191.13 to 3,652.93
                         and 2,271.44 to 2,288.94
north edge strap    VDD  2,294.94 to 2,312.44     112.68 to 3,731.38, cut at the three VSS taps
                         and 2,317.44 to 2,334.94
tap pins            both die edge to edge strap   section 3.1
=================== ==== ======================== ==================================================

Each edge strap is two bars of 17.5 um with a 5 um slot between them, since
the kit allows TopMetal2 no wider than 30 um without slits (Slt.c.TM2), and
the tap pins cross both bars. The mesh straps are 20 um wide with 30 um
between them. The chip connects to
the block's grid only through the ten tap pins, from the die edge. Elsewhere it
may use TopMetal2 over the block for its own supply, never for a signal, at
least 5.0 um from the block's shapes, which is the kit's space beside a
TopMetal2 line wider than 5 um (TM2.bR). The regions left free in this way are
listed in the following table.

================================= ================================= ==========
Region                            Extent, um                        Free, um
================================= ================================= ==========
west strip                        x 0 to 112.68, full height        107.68
east strip                        x 3,731.38 to 3,765.60            29.22
north strip, outside the taps     y 2,334.94 to 2,362.50            22.56
south strip, outside the taps     y 0 to 7.56                       2.56
above the south edge straps       y 93.56 to 133.56, full width     30.00
between mesh straps, 41 gaps      30 um each, full width            20.00
below the north edge straps       y 2,203.56 to 2,248.94            35.38
================================= ================================= ==========

The free widths are the extents less 5.0 um on each side that borders a block
shape. The 6 um gaps between the two edge straps of an edge, and the 5 um
slots inside each, leave nothing. The
abstract of section 9 closes TopMetal2 in the same way and closes Metal1 to
TopMetal1 over the whole outline except at the signal pins.

5 Clocks
========

5.1 Clock ports
---------------

The clocks are listed in the following table.

========== ========= ============================= ===============================
Port       Frequency Source                        Relation
========== ========= ============================= ===============================
``clk``    117 MHz   9 times the 13 MHz reference  core clock, also the BIST clock
``fe_clk`` 26 MHz    the digital front end         asynchronous to ``clk``
both       25 MHz    the chip's scan clock         scan shift only
========== ========= ============================= ===============================

The block contains no clock generator. Its clock gates create no generated
clocks, and their test enable is ``scan_en``. The clocks cross only through
the two-port burst buffers and two-flop synchronizers, and the chip needs no
relation between ``clk`` and ``fe_clk``.

5.2 Insertion delay
-------------------

The insertion delay of each clock from its port to the register and macro
clock pins is listed in the following table in nanoseconds, for every mode at
slow, typical and fast. The figures were made by ``make path-clock-report`` on
the final database of run 66 with the final stage's extraction, in OpenSTA
sessions of one mode and corner each, with the port driven by
``sg13g2_buf_4`` and the OCV derates of the constraints. Earliest is the
smallest early-derated arrival and latest the largest late-derated one. Mean
is the average over the pins of each pin's midpoint between early and late,
which is the figure from which the port budgets of section 6 count. Clock
gates are left out. The macro clock pins lead their wrapper registers by
design (*bdec Specification*, section 9.3). Each macro clock pin sits behind
a clock gate, so a mode reaches only the pins whose gates it can open. In
``func`` ``clk`` reaches the 14 functional macro clock pins and ``fe_clk``
the four write clocks of the burst buffers. In ``shift`` ``clk`` reaches the
18 BIST clock pins and no edge reaches a functional one, so ``fe_clk`` reaches
no macro. In ``bist`` ``clk`` reaches 32 pins and ``fe_clk`` four.

====== ========== ======== ========= ======== ======== ======== ======== ======== ========
Mode   Clock      Corner   Registers Earliest Mean     Latest   Macro    Macro    Macro
                                                                earliest mean     latest
====== ========== ======== ========= ======== ======== ======== ======== ======== ========
func   ``clk``    slow     8,099     2.7741   3.2344   3.9623   2.2564   2.4887   2.7056
                  typical  8,099     1.7351   2.0296   2.4857   1.4050   1.5727   1.7104
                  fast     8,099     1.1674   1.3641   1.6594   0.9384   1.0636   1.1822
       ``fe_clk`` slow     792       2.2092   2.4601   2.9659   1.4864   1.6722   1.8312
                  typical  792       1.3913   1.5434   1.8691   0.9322   1.0464   1.1589
                  fast     792       0.9387   1.0392   1.2700   0.6312   0.7035   0.7864
shift  ``clk``    slow     8,348     2.7741   3.2338   3.9623   2.1973   2.4520   2.7333
                  typical  8,348     1.7351   2.0294   2.4857   1.3839   1.5450   1.7129
                  fast     8,348     1.1674   1.3642   1.6594   0.9339   1.0402   1.1493
       ``fe_clk`` slow     792       2.2092   2.4601   2.9659   none
                  typical  792       1.3913   1.5434   1.8691   none
                  fast     792       0.9387   1.0392   1.2700   none
bist   ``clk``    slow     8,348     2.7741   3.2338   3.9623   2.1973   2.4681   2.7333
                  typical  8,348     1.7351   2.0294   2.4857   1.3839   1.5571   1.7129
                  fast     8,348     1.1674   1.3642   1.6594   0.9339   1.0504   1.1822
       ``fe_clk`` slow     792       2.2092   2.4601   2.9659   1.4864   1.6722   1.8312
                  typical  792       1.3913   1.5434   1.8691   0.9322   1.0464   1.1589
                  fast     792       0.9387   1.0392   1.2700   0.6312   0.7035   0.7864
====== ========== ======== ========= ======== ======== ======== ======== ======== ========

In ``shift`` and ``bist`` the flip-flops of the BIST controller and collars
join ``clk`` (8,348 registers against 8,099). In ``func`` no rising edge
reaches these 249 registers under the mode's constants. The mean of ``clk`` at
slow is 3.234 ns in ``func``, which is sign-off's ``clock_latency_ns`` of run
66 to 1 ps. The spread from earliest to latest includes the derates, so it is
wider than sign-off's clock skew of 0.854 ns (*bdec Physical Design*, section
5.3).

In release 2.0 (run 58) the means at slow were 3.070 ns for ``clk`` and
2.279 ns for ``fe_clk``, so both arrive later in release 2.1, by 0.165 and
0.181 ns. A chip that balanced its tree against release 2.0 must take the new
figures.

To balance the block against the chip's other sinks of the same clock, the chip
should take the mean as the block's insertion delay at each corner.

6 Port budgets
==============

Port budgets count from the mean arrival of the clock at the block's registers
(section 5.2), not from the clock port. An input delay of 4.3 ns on ``clk``
therefore means that the data reaches the pin at most 4.3 ns after the mean
register clock edge, which is 3.234 ns after the port edge at slow in run 66.
The modes differ in their periods and in the inputs that they hold, as the
following table lists.

====== ========================= =====================================================
Mode   Periods                   Inputs held
====== ========================= =====================================================
func   8.547 ns and 38.46 ns     ``test_mode``, ``scan_en`` and ``bist_en`` at 0
bist   8.547 ns and 38.46 ns     ``bist_en`` at 1, ``test_mode`` and ``scan_en`` at 0
shift  40 ns on both clocks      ``test_mode`` at 1, ``scan_en`` free
====== ========================= =====================================================

The budgets of each mode are listed in the following table. A held input is not
timed. Every minimum input and output delay is 0 ns, and the setup uncertainty
of 0.3 ns and the hold uncertainty of 50 ps apply inside the block.

=============================================== ========== ========== ========== ==========
Ports                                           Clock      func       bist       shift
=============================================== ========== ========== ========== ==========
``fe_valid``, ``fe_data``                       ``fe_clk`` in 15 ns   in 15 ns   in 15 ns
``out_ready``                                   ``clk``    in 4.3 ns  in 4.3 ns  in 4.3 ns
``out_valid``, ``out_last``, ``out_data``       ``clk``    out 4.8 ns out 4.8 ns out 4.8 ns
``bist_start``, ``scan_in[6:0]``                ``clk``    in 4.8 ns  in 4.8 ns  in 4.8 ns
``bist_en``                                     ``clk``    held 0     held 1     in 4.8 ns
``bist_done``, ``bist_fail``, ``scan_out[6:0]`` ``clk``    out 4.8 ns out 4.8 ns out 4.8 ns
``scan_in[7]``                                  ``fe_clk`` in 4.8 ns  in 4.8 ns  in 4.8 ns
``scan_out[7]``                                 ``fe_clk`` out 4.8 ns out 4.8 ns out 4.8 ns
``test_mode``                                   both       held 0     held 0     held 1
``scan_en``                                     both       held 0     held 0     in 4.8 ns
=============================================== ========== ========== ========== ==========

``rst_n`` and ``fe_rst_n`` carry a maximum delay of 8.5 ns from the port, which
is the core period of 8.547 ns rounded down to 0.1 ns, and no removal check,
because each is released through a synchronizer inside the block. In run 66
the worst setup slack is +0.1213 ns in ``func`` and ``bist`` at slow, inside
the equalizer (``u_equalizer/u_acs/bypass`` to a lane's ``redundant_i[4]``).
The worst output slack is +1.541 ns at slow, at ``out_last``. Every
mode meets hold at slow and fast, and the smallest hold slack in run 68 is
+0.0446 ns at fast, at the macro input ``u_bb3`` ``A_DIN[1]``.

7 Resets
========

``rst_n`` resets the core and ``fe_rst_n`` the front end. Both are active low
and may be asserted at any time, asynchronously, and released in either order.
Each is released through a two-flop synchronizer on its own clock and needs no
release timing from the chip. Counting the first rising clock edge after the port
rises as edge 1, the logic behind the port is in reset up to and including
edge 2, and edge 3 is the first at which a port accepts a transfer. No port accepts a transfer
while the logic behind it is in reset. A normal start-up proceeds as follows.

1. Hold both resets asserted while both clocks run, with ``test_mode``,
   ``scan_en``, ``bist_en`` and ``bist_start`` at 0.
2. Release both resets.
3. Send the configuration words of every channel in use. They are taken from
   edge 3 on.
4. Send the start word, a timeslot-end word that comes at least 100 ``fe_clk``
   cycles after the later release (*bdec Interface*, section 6.1), then the
   stream.

A reset of one domain alone is allowed in operation. What it does is listed in
the following table, and the outcome at the ports is specified in
*bdec Interface*, section 6.2.

====================== ==============================================================
Reset                  Effect
====================== ==============================================================
``rst_n`` alone        The timeslot in progress on the stream is lost. The core clears
                       every record, pending flag and queued block, so blocks that had
                       closed and not yet left are lost without a header. A record
                       being sent stops at the assertion without ``out_last``, and
                       ``out_valid`` is low from the assertion on. The configuration
                       table is kept, and configuration words are taken throughout.
                       After release the core acknowledges every requested half
                       without reading it until the ring is empty.
``fe_rst_n`` alone     The configuration table and every burst that the front end
                       holds are cleared, and every channel must be configured again.
                       The stream is ignored in reset. The core drops every burst in
                       flight without a record, that is, every burst from the start of
                       its detection until the block tracker has taken its record, and
                       every absent-slot record not yet taken. It returns the half
                       that it owns and closes every block of which it holds at least
                       one record as incomplete, in ascending channel order after the
                       blocks that had already closed. Each of these sends its header
                       unless a block of its channel is pending, and is otherwise lost
                       without a header. The blocks that had already closed are
                       decoded and sent as usual.
both                   The outcome of both. Headers that the front-end reset closes
                       may leave before a later core reset or be lost with it. The
                       start-up above then applies.
====================== ==============================================================

The core reports the ring empty to the front end no earlier than 31 ``clk``
cycles after its own reset ends or after the flush that a front-end reset
starts, and only while the front end is up. The front end then discards
headers and samples until the next start word, which the chip sends as in step
4. A block is decoded only when all four of its bursts arrived after the last
reset. With ``test_mode`` at 1 the synchronizers are bypassed and each reset
port drives its domain's reset directly, so both resets must stay released
during scan shift.

8 Test
======

8.1 Scan
--------

Every flip-flop is a scan flip-flop except the first stage of each synchronizer.
The block has eight chains, which the following table lists as stitched in run
66. No chain mixes clocks, and none needs a lockup latch.

===== ========== ====== ================ =================
Chain Clock      Length Input            Output
===== ========== ====== ================ =================
0     ``clk``    1,192  ``scan_in[0]``   ``scan_out[0]``
1     ``clk``    1,192  ``scan_in[1]``   ``scan_out[1]``
2     ``clk``    1,192  ``scan_in[2]``   ``scan_out[2]``
3     ``clk``    1,192  ``scan_in[3]``   ``scan_out[3]``
4     ``clk``    1,192  ``scan_in[4]``   ``scan_out[4]``
5     ``clk``    1,192  ``scan_in[5]``   ``scan_out[5]``
6     ``clk``    1,192  ``scan_in[6]``   ``scan_out[6]``
7     ``fe_clk`` 788    ``scan_in[7]``   ``scan_out[7]``
===== ========== ====== ================ =================

Shift runs at 25 MHz (40 ns) on both clocks with ``test_mode`` and ``scan_en``
at 1 and both resets released. With ``test_mode`` at 1 every macro is held
disabled, and shift cannot disturb the memories. Capture takes ``scan_en`` to 0
with ``test_mode`` still at 1, and is timed at 40 ns in mode ``shift``. In run 66
the shift simulation on the final netlist moved a marker through every chain in
exactly its length with no macro enable raised, and passed. It shifted the
chains of one clock at a time with the other clock stopped, so shifting both
clocks together has not been simulated. Mode ``shift`` meets recovery by
+3.997 ns and setup by +6.089 ns at slow, and hold by +0.0487 ns at fast. The
chain order is part of the hand-off netlist.

8.2 Memory BIST
---------------

Memory BIST runs a March C- test on all 14 macros at once at 117 MHz on
``clk``, controlled through ``bist_en``, ``bist_start``, ``bist_done`` and
``bist_fail``. The macros forbid any access in the cycle before and after their
BIST enable changes, so the following sequence must be kept exactly.

1. Assert ``rst_n`` and ``fe_rst_n``, then raise ``bist_en``.
2. Release ``rst_n`` and keep ``fe_rst_n`` asserted for the whole test.
3. Raise ``bist_start``. It is read from the third rising edge of ``clk`` after
   ``rst_n`` rises.
4. Wait for ``bist_done``, then read ``bist_fail``. Both hold until ``rst_n`` is
   asserted.
5. Assert ``rst_n``, lower ``bist_en``, and release both resets.

``bist_done`` rises at the 10,248th rising edge of ``clk`` after the edge that
first reads ``bist_start`` high, 87.6 us at 117 MHz, and the test draws the
peak power of section 3.2. Each bit of ``bist_fail`` is the sticky fail flag
of one macro's collar, as the following table lists. A bit at 1 means that at
least one read of that macro returned a value other than expected.

====== ========== ==================================== ==========================
Bits   Macros     Instances                            Memory
====== ========== ==================================== ==========================
[3:0]  BB0 to BB3 ``u_bb0`` to ``u_bb3``               burst buffers, 1024 x 32
[12:4] DI0 to DI8 ``u_di0`` to ``u_di8``               deinterleave banks, 1024 x 64
[13]   TB         ``u_tb``                             traceback store, 1024 x 64
====== ========== ==================================== ==========================

A run with ``test_mode`` at 1 sets every bit, because test mode holds every
memory enable low. The test and its coverage are described in
*Memories and BIST*, section 2.

9 Hand-off views
================

The views are written from the final routed database and from the sign-off
run that judged it. None of them is committed. After ``make signoff``, the
command ``make handoff`` builds them into ``build/handoff/`` and reads each
one back in OpenROAD. It never reruns a flow stage, and it stops when an
input is missing, when a session ends in an error, or when a log holds any
warning. The views are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - Content
   * - GDS
     - ``gds/bdec.gds``
     - the filled layout that sign-off judged
   * - LEF
     - ``lef/bdec.lef``
     - the abstract with its outline, signal pins on Metal3, the ten supply
       taps on TopMetal2 (``VDD`` with USE POWER, ``VSS`` with USE GROUND)
       and obstructions
   * - Liberty
     - ``lib/bdec_CORNER.lib``
     - timing models in functional mode at the slow (1.08 V, 125 C), typical
       (1.2 V, 25 C) and fast (1.32 V, -40 C) corners, one corner to a session
   * - netlist
     - ``netlist/bdec.v``, ``netlist/bdec_pg.v``
     - the final netlist with scan, without and with supply pins, and without
       fill cells
   * - SPEF
     - ``spef/bdec_CORNER.spef``
     - sign-off's extraction at the slow, typical and fast corners
   * - SDC
     - ``sdc/bdec_MODE.sdc``
     - the constraints of ``func``, ``shift`` and ``bist``, which source no
       other file
   * - reports
     - ``reports/``, ``grid/``
     - static drop and current density of memory BIST and of the sustained
       MCS-9 workload, with the grid check of each
   * - list
     - ``MANIFEST.txt``
     - every file with its size, checksum, source, the commit and the
       sign-off verdict

The obstructions close Metal1 to TopMetal1 over the whole outline, except
one track pitch around each signal pin, so the chip can route to the pins
from the edge and never across the block. TopMetal2 is closed over the
block's supply grid and 5 um beyond it, which is the kit's space beside a
wide line (TM2.bR), except on the taps themselves. The rest of TopMetal2 is
left to the chip. In runs 66 and 71 these are 43 bands of 20 to 35 um that cross the
whole width between y = 98.56 um and y = 2,243.94 um, one between each pair
of mesh straps. Any chip wiring there must keep to the chip's rule that
TopMetal2 carries supply only.

The SDC files are written back by the timer from the committed constraints on
the final database with the slow and fast parasitics loaded. The port budgets
therefore name, by its clock pin, the register whose clock arrival is nearest
the mean at both corners, and no file of the tools is needed to read them.
The reasons of the exceptions are given in the committed constraints. The
Liberty models are written from the functional SDC without its port drivers,
since a driving cell would be counted into every arc. Their arcs hold the
block's clock tree, and they carry no OCV derate, port delay or load, which
come from the chip's own constraints.

The SPEF files name their nets with ``|`` as the divider, because a few
clock nets of the tree carry a ``/`` in their names. A reader that takes the
divider from the file finds every net. The read-back, whose log is
``readback.log``, does the following:

1. It compares the abstract's outline, pins, supply taps and obstructed
   layers with the final database.
2. It times each Liberty model under a one-instance top built from the
   abstract's pins.
3. It links the netlist, reads the SPEF of all three corners with no net or
   instance missing and no driver unannotated, and times the functional mode.
4. It reads each mode's SDC on the netlist and writes it again, and the
   commands must come out exactly as they went in, so that no exception,
   case or budget is lost.

10 Known weaknesses
===================

The weaknesses that the chip should know of are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Item
     - Figure
     - Source
   * - Hold margin
     - +0.0446 ns at fast in ``func`` and ``bist``, at the macro input
       ``u_bb3`` ``A_DIN[1]``, the one macro input under the +0.050 ns that
       finding R6 of *bdec Design Review* asks at every macro input.
       Sign-off's hold check passes.
     - sign-off run 68
   * - Setup margin
     - +0.1213 ns at slow in ``func`` and ``bist``, inside the equalizer
     - sign-off run 66
   * - Macro clock lead
     - 35 of 36 pins inside 0.75 to 0.9 ns at slow. ``u_tb/A_BIST_CLK``
       leads by 0.749 ns, 1 ps under the window, and no pin lags.
     - final stage, run 66
   * - Clock wires in the ECO rounds
     - the rounds give new wire to clock nets they did not edit (328, 254 and
       172), so the tree after the rounds differs from the tree as built
     - ``make clock-wires`` tables of run 66
   * - Blocks closed by a front-end reset
     - a block that the reset closes while a block of its channel is pending
       sends no header. The receiver sees it only as a skipped block tag in
       that channel's headers.
     - *bdec Interface*, sections 6.2 and 7.4
   * - Shared stealing code of CS-4 and MCS-1 to MCS-4
     - two false decisions remain, both marked as passed. A CS-4 block leaves
       as MCS-1 to MCS-4 about once in 1.1 million (one every 4 minutes at
       full CS-4 load on 96 channels). An MCS-1 to MCS-4 block leaves as CS-4
       only when it passes the CS-4 check and its own header or data check
       fails, about 1.5 x 10^-5 of the failed blocks.
     - *Channel decoding*, sections 3.1 and 3.5
   * - Bit error rate of the 8PSK equalizer
     - not measured. The bench compares every output word with the bit-exact
       model (*bdec Specification*, section 12), so it shows that the block
       equals the model, not how many bits the model equalizes wrongly on the
       test channels.
     - no run
   * - Figures of the standard
     - three puncturing and header rules could not be confirmed against the
       text of 3GPP TS 45.003, section 5.1: the MCS-3 P3 steps that send a bit
       of the punctured offsets (60, 96, 174 and 270), the 12 positions of each
       MCS-7 puncturing scheme left unsent beyond the period, and bit 136 of
       the type 2 header as a repetition of the last coded bit
     - *Channel decoding*, section 8
