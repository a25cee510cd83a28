=================================================================
Run record: cause of the RTL proof's random differences (run 34)
=================================================================

:Date:     2026-12-21
:Commit:   66d0225 (RTL of 657b234) and trial changes to it, each in a
           scratch checkout with its own build folder; the change kept is
           d1bf73c
:Stages:   ``signoff run signoff/bdec.toml --only rtl -D odb=DATABASE
           --out FOLDER`` on earlier databases of run 29 and on the scan
           database (``make scan NUM_CORES=3``) of each trial RTL

1 Purpose
=========

Runs 25, 27, 30 and 33 proved every register of the final netlist against
the RTL, yet the proof's random runs found 137 or 138 differences in the
carry-save registers ``redundant_i`` and ``redundant_q`` of the equalizer
lanes, first in cycle 623 (runs 30 and 33). Three RTL changes aimed at
suspected causes had not removed them. A whole sign-off takes about an
hour, so this run judged the rtl check alone, which takes 5 to 6 minutes
on a database before the clock tree, and moved one thing at a time.

2 Databases of run 29
=====================

+------------------------+-----------------------------------------------+
| Database               | rtl check                                     |
+========================+===============================================+
| ``2_floorplan.odb``    | fails: 8,913 of 8,961 registers and 14 of 49  |
|                        | outputs differ; not examined, since the scan  |
|                        | database is the first that the flow judges    |
+------------------------+-----------------------------------------------+
| ``4_scan.odb``         | 135 differences, first in cycle 624           |
+------------------------+-----------------------------------------------+
| ``5_place.odb``        | 138 differences, first in cycle 620           |
+------------------------+-----------------------------------------------+
| ``6_1_cts.odb``        | 138 differences, first in cycle 620           |
+------------------------+-----------------------------------------------+
| ``5_place.odb``, the   | 138 differences, first in cycle 620, other    |
| 180 tap-table flops    | bits                                          |
| renamed to the RTL's   |                                               |
| ``phase_0_i`` to       |                                               |
| ``phase_1_q``          |                                               |
+------------------------+-----------------------------------------------+

Every register, output, clock, reset and macro input was proved on the scan,
placed and tree databases; only ``u_softbit_writer.burst_row_base[0]`` rests
on the random runs, as before. The first cycle moved with the netlist, and
the renaming changed which bits differed but not the cycle, so the lanes'
inputs were in play rather than the lanes' own logic.

3 Trial RTL on its own scan database
====================================

+---------------------------------------------+----------------------------+
| Change to the RTL of 657b234                | rtl check                  |
+=============================================+============================+
| none                                        | 135 differences, cycle 624 |
+---------------------------------------------+----------------------------+
| asynchronous reset on the tap table         | 131, cycle 627             |
+---------------------------------------------+----------------------------+
| sum and carry words as separate registers   | 135, cycle 624             |
| in place of ``redundant_i/q``               |                            |
+---------------------------------------------+----------------------------+
| reset on every lane register                | 138, cycle 617             |
+---------------------------------------------+----------------------------+
| reset on the sample queue and the issue,    | 132, cycle 627             |
| error and compare registers                 |                            |
+---------------------------------------------+----------------------------+
| reset on every register of the ACS          | no difference              |
+---------------------------------------------+----------------------------+
| reset on the best-metric registers only     | 137, cycle 633             |
+---------------------------------------------+----------------------------+
| reset on the closing phase only             | 138, cycle 620             |
+---------------------------------------------+----------------------------+
| reset on the path state only (survivors,    | no difference (388 s)      |
| path metrics, path flags)                   |                            |
+---------------------------------------------+----------------------------+

The last check's report, in a folder whose pending list still held the
row for the differences::

    FAIL  rtl          7 of 8 items passed, 388 s
            fail pending/random: nothing fails under the pending row bdec:rtl:random: remove the row
            note: not a full proof: 1 of 31220 compare points rest on 20000 random cycles (u_softbit_writer.burst_row_base[0])

4 Cause
=======

The lanes load their carry-save registers on every datapath edge. The
datapath clock runs from the first build cycle of a burst, so in the build
and accept cycles, before the first start loads the survivors, the lanes
read the survivors as they came out of reset; nothing uses those results.
Eight survivor bits only ever load 0 (slot 0 of states 0, 1, 2, 4, 5 and 6,
see ``new_phase``), and synthesis makes them constants. Without a reset, the
RTL held those eight registers at whatever they started with until the first
start, so in the random runs the lanes could read a phase in those cycles
that the netlist cannot hold, and the carry-save registers then differed
from the first build of a run on. Resetting the survivors makes the RTL
agree with the constants from reset on; path metrics and path flags share
the survivors' register process and take the same reset. The earlier
changes (82497fc, 18974de, 657b234) removed other unknown or constant
states, but not this one.

The change kept is d1bf73c. Every flop of the kit has a reset pin, so the
reset replaces tie cells. The equalizer unit bench passes at 3 to 8 lanes,
and lock, design and bench pass. The RTL freeze moves to d1bf73c, which run
35 takes to GDS.

5 Not done
==========

- The floorplan database's failure was not examined here; run 38 found its
  cause (*Run record: nearest delay-cell trim, all macro clock pins in R6*,
  section 5).
- The trials ran at the scan database only; run 36 judges the change on the
  final layout.
