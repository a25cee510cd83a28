=====================================================================
Run record: clock root rail at 117 MHz
=====================================================================

:Date:     2026-12-23
:Commit:   6c7e6f6+ (the working tree of the commit that places the branch
           buffers in columns)
:Stages:   run 50: an estimate on a copy of the release 1.1 database (after
           the antenna ECO), with the instance powers of sign-off run 48
           scaled to 117 MHz; the clock tree stage of the new
           ``flow/cts.tcl`` on the release 1.1 placed database, up to the
           balanced tree

1 Cause
=======

The 117 MHz grade scales every current by 9.615/8.547, or 1.125. Solved at the
powers of memory BIST in sign-off run 48 times 1.125, the release 1.1 layout
fails the project's grid check on four segments of one VSS Metal1 rail::

    worst wire             100.0%      Metal1 (3462.34, 1217.16) 0.308 mA on 0.44 um, 100% of 70% of the limit
    FAIL VSS wire: Metal1 (3462.34, 1217.16) 0.308 mA on 0.44 um, 100% of 70% of the limit
    grid: 1059181 passed, 4 failed

The rail runs between the ``clk`` root and the VSS via stack at x 3,491 um.
``flow/cts.tcl`` placed the root buffer, the first repeaters of trunks A and B
and the 20 branch buffers that hang on them at one point, and the legalizer
put them into eight rows. Nine ``sg13g2_buf_4`` branch buffers (8.1 to 55.3 uW
each at 104 MHz, mostly the switching of their branches) then drew from that
one rail, 46 to 71 um from the stack. The grid itself has room elsewhere, since
no other wire or via exceeds 27% of the target.

2 Change
========

The branch buffers of each trunk point now stand in a column through it, one
in each row, alternately north and south (``flow/cts.tcl``, the branch buffer
column). Each is FIRM until the sinks are balanced. The grid is unchanged.
*bdec Power Grid*, section 6, gives the reasoning.

The first version left the column buffers PLACED. In the clock tree stage the
legalizer then moved the column of ``clock_trunk_A_1`` out of the dense
traceback logic south of it, and four of its branch buffers met on one rail.
Held FIRM, no rail at any trunk point feeds more than two.

3 Estimate
==========

The change was made by hand on a copy of ``eco/6_final.odb`` of release 1.1.
The fillers were removed, the branch buffers of every trunk point were moved
into their columns, and ``detailed_placement`` legalized them (largest move
11.5 um, ``check_placement`` clean). Each rail of the old and the new database
was solved with ``analyze_power_grid`` at the instance powers of run 48 times
1.125 (134.40 mW), with the resistances of the technology LEF and the ten tap
pins as sources, and ``scripts/grid_check.py --tables ... --power-mw 134.4041``
judged each solve at ``--scale 1`` and ``--scale 1.25``. The old database gave
run 48's drops times 1.125 (7.53 and 8.75 mV at 1.0 times). The results at
1.25 times are listed in the following table.

+----------------------------------+-----------------+-----------------+
| Item at 1.25 times, 117 MHz      | Release 1.1     | Columns         |
+==================================+=================+=================+
| Worst drop, VDD                  | 9.41 mV         | 6.36 mV         |
+----------------------------------+-----------------+-----------------+
| Worst drop, VSS                  | 10.94 mV        | 7.93 mV         |
+----------------------------------+-----------------+-----------------+
| Worst Metal1, VDD                | 83.8%           | 35.9%           |
+----------------------------------+-----------------+-----------------+
| Worst Metal1, VSS                | 100.0% (fails)  | 27.1%           |
+----------------------------------+-----------------+-----------------+
| Worst rail stack (Via1 to Via4)  | 21.2%           | 7.6%            |
+----------------------------------+-----------------+-----------------+
| Worst wire or via otherwise      | Metal5, 26.7%   | Metal5, 26.7%   |
+----------------------------------+-----------------+-----------------+
| Worst tap                        | 33.49 mA        | 33.49 mA        |
+----------------------------------+-----------------+-----------------+
| Grid check                       | 4 failed        | 0 failed        |
+----------------------------------+-----------------+-----------------+

Shares are of the 70% target. Root cells on one Metal1 rail went from up to
nine to two or three.

4 Not Checked
=============

The clock tree stage was run only up to the balanced tree, with
``detailed_placement`` and ``check_placement`` (clean), on the release 1.1
placed netlist under the 117 MHz constraints. A full run of the stage was
stopped 14 minutes in, during the first iteration of its setup repair (WNS
-1.283 ns on that netlist), and the later stages were not run. The IR figures rest on the columns made by hand,
not on the columns of the flow, and on the power of run 48 scaled by 1.125,
not on a power run at 117 MHz. The sign-off ``power`` and ``ir`` checks were
not run. The sustained workload at 117 MHz gives 99.8% before and 26.4% after
on the VSS Metal1 rail at 1.25 times (*bdec Power Grid*, section 6.3).
