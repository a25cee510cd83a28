=====================================================================
Run record: release 2.1 candidate, power recovery at 117 MHz
=====================================================================

:Date:     2026-12-23
:Commit:   1d50979, the candidate commit (RTL freeze c65c671)
:Stages:   run 60: release 2.0 built again from cf34ba4 in a clean clone
           with an empty build folder (``make build/flow/6_final.gds
           NUM_CORES=14``), then ``signoff run --only power`` on the
           sustained window and on the no-burst stretch; runs 61 to 63:
           trial trees and global routes; run 64: ``make signoff RECORD=1
           NUM_CORES=14`` at 1d50979 in a clean clone with an empty build
           folder, an empty ``HOME`` and the locked limits beside it, then
           ``make routed-picture``; run 65: ``signoff run
           signoff/bdec_extra.toml --only drc`` on run 64's GDS

1 Result
========

Run 64 cuts the power of the sustained workload from 31.18 mW (run 60) to
13.68 mW, 43.9% of release 2.0's figure, and its energy in the same window
from 119,612 nJ to 52,487 nJ, against targets of 24.94 mW and 95,690 nJ. The
window is 78,101 to 3,914,563 ns in both runs (3,836,462 ns). The no-burst
stretch falls from 21.44 mW to 2.97 mW. The bench's cycle counts are unchanged
(2,938, 2,945 and 39,040), and timing, drop, current density, antennas, DRC
and LVS pass.

The candidate is not signed off. Sign-off gives SIGNOFF FAIL with 28 checks
passed and one failed, ``rtl`` (section 4). The project's own steps pass 9 of
11: the clock-wire step fails as expected (section 5), and the step that
requires SIGNOFF PASS fails with the sign-off run. Hold at six macro inputs is
under review R6's +0.050 ns (section 5). Release 2.0 remains the signed-off
release.

2 Changes since release 2.0
===========================

The commits after cf34ba4 that change what is built or judged are listed in
the following table.

+----------+------------------------------------------------------------+
| Commit   | Change                                                     |
+==========+============================================================+
| 757b322  | Clock gates at the head of their branches; bist_en gets    |
|          | the four-period bound of scan_en in the flow; power        |
|          | scripts (``make gate-activity``, ``power-breakdown``,      |
|          | ``power-estimate``)                                        |
+----------+------------------------------------------------------------+
| 648650e  | Macro BIST clock pins on the gated BIST clock, with a copy |
|          | of the BIST gate at the head of each macro's branch        |
+----------+------------------------------------------------------------+
| aa14412  | Macro port clocks behind gates enabled by the port's       |
|          | registered access; extra DRC rules in a configuration of   |
|          | their own                                                  |
+----------+------------------------------------------------------------+
| 8a86a84  | A gate fed by a functional input port stays at its         |
|          | registers                                                  |
+----------+------------------------------------------------------------+
| 3653632, | Unit gates and load enables: block decoder, Viterbi array, |
| 2601a20, | traceback, block check, output stream, derotators, block   |
| 9be6129  | tracker, blind detector, equalizer, burst reader, soft-bit |
| to       | writer. RTL freeze at c65c671.                             |
| c65c671  |                                                            |
+----------+------------------------------------------------------------+
| 987f9e0, | Power plan in the specification (section 3.4); the         |
| d0871d9  | no-burst stretch and ``make clock-wires`` in ``make        |
|          | signoff``; ``signoff/bdec_idle.toml``                      |
+----------+------------------------------------------------------------+
| 09f6e39  | Review findings P1 to P8; gates whose enable has under     |
|          | 3.5 ns of ideal setup slack stay at their registers; a     |
|          | buffer beside an SRAM input that its diode left at 200 or  |
|          | more                                                       |
+----------+------------------------------------------------------------+

3 Runs
======

3.1 Run 60: release 2.0 built again
-----------------------------------

The build folder of run 58 was not kept, so release 2.0 was built again from
cf34ba4 from an empty build folder at 14 threads. Its final stage equals run
58's: 36 of 36 macro clock pins in the lead window, and sign-off's power of
the sustained workload is 31.178 mW against 31.18 mW in run 58. Sign-off's
power run gives 119,612.2 nJ over 3,836,462 ns for the sustained window and
21.44 mW over the no-burst stretch (3,914,563 to 3,948,000 ns of run
``workload``). The breakdowns are in ``runs/power/run60_*_breakdown.txt``.

3.2 Runs 61 to 63: trials before the candidate
----------------------------------------------

The trials are listed in the following table. Power figures of these rows are
estimates of ``scripts/power/estimate.tcl`` on placement parasitics with the
bench's open shares, and not sign-off figures. On run 60's tree stage the
estimate read 10.5 mW for the clock group against sign-off's 15.26 mW after
routing, because placement parasitics understate clock wire.

+-----+------------------------------+-----------------------------------------------+
| Run | What                         | Result                                        |
+=====+==============================+===============================================+
| 61  | tree with gates at the head, | clock group estimate 10.5 to 8.79 mW; the     |
|     | release 2.0's placement      | output stream's word gate 0.41 ns short of    |
|     |                              | setup, fed by ``out_ready``                   |
+-----+------------------------------+-----------------------------------------------+
| 62  | BIST clock pins gated,       | 32 macro groups, BIST leads in the window;    |
|     | release 2.0's RTL otherwise  | clock group estimate 8.57 mW                  |
+-----+------------------------------+-----------------------------------------------+
| 63  | RTL of release 2.1 to global | sequential estimate 12.0 to 4.74 mW, clock    |
|     | route                        | 10.5 to 3.76 mW; global route stopped on one  |
|     |                              | SRAM input at 260.3 after its diode; after    |
|     |                              | the tree rule of 09f6e39 the route passed     |
|     |                              | (worst estimate 174.3)                        |
+-----+------------------------------+-----------------------------------------------+

3.3 Run 64: the candidate from an empty build folder
----------------------------------------------------

The figures of each stage are listed in the following table, at the slow corner
on the stage's own estimate, and from the first ECO round on, on extraction
before the round.

+--------------------+-----------------------------------------------+--------+
| Stage              | Figures                                       | Time s |
+====================+===============================================+========+
| Synthesis          | 48,316 cells, 43,176 logic cells, 112 clock   | 102    |
|                    | gates                                         |        |
+--------------------+-----------------------------------------------+--------+
| Placement          | done                                          | 330    |
+--------------------+-----------------------------------------------+--------+
| Clock tree         | 63,216 cells, 55.9%; 107 gates at the head of | 168    |
|                    | their branches, 9 at their registers; setup   |        |
|                    | -0.275 ns                                     |        |
+--------------------+-----------------------------------------------+--------+
| Global route       | 647 SRAM input diodes, worst estimate after   | 563    |
|                    | them 174.3; no pin buffer needed              |        |
+--------------------+-----------------------------------------------+--------+
| Detailed route     | 0 violations                                  | 2,481  |
+--------------------+-----------------------------------------------+--------+
| First ECO round    | in: setup -0.540 ns, hold -0.076 ns (fast     | 1,171  |
|                    | -0.084 ns); 259 hold buffers, 19 macro output |        |
|                    | buffers, 46 far-sink buffers                  |        |
+--------------------+-----------------------------------------------+--------+
| Second ECO round   | in: fast hold -0.005 ns                       | 452    |
+--------------------+-----------------------------------------------+--------+
| Third ECO round    | in: setup -0.010 ns; 8 cells new or resized,  | 1,026  |
|                    | 3 macro inputs given a delay cell, 23 router  |        |
|                    | diodes in two antenna rounds                  |        |
+--------------------+-----------------------------------------------+--------+
| Final              | 65,459 cells, 56.1%; setup +0.116 ns on the   | 73     |
|                    | stage's extraction; 36 of 36 macro clock pins |        |
|                    | in the lead window                            |        |
+--------------------+-----------------------------------------------+--------+

The whole command took 8,112 s, of which the flow was about 6,500 s and
sign-off 1,407 s.

4 Sign-off of run 64
====================

Sign-off's verdict is SIGNOFF FAIL, with 28 checks passed (``lock`` and the
locked bench among them), ``rtl`` failed, and ``frozen``, ``rebuilt``,
``levels``, ``faults`` and ``record`` not applicable. Its figures are setup
+0.0868 ns at slow (``bist`` and ``func``), hold +0.0287 ns at fast, clock
slew 123.9 ps, coverage 99.20% of lines and 98.24% of branches, mutants 27 of
30 and 16 of 20, 0 DRC markers of the main rules and LVS clean.

``rtl`` finds 64 of 9,294 registers whose next states differ from the RTL or
have no partner: 24 bits of ``u_block_decoder.u_read.place_position``, and the
40 read-address registers of the four burst buffers, and it lists two RTL
registers with no partner in the netlist, ``u_burst_reader.detector_base[0]``
and ``equalizer_base[0]``. Those two load a constant 1 behind a clock gate
with no reset, and synthesis replaced each by a constant, while the check
starts the RTL register at either value. The burst buffers' read addresses
are formed from ``detector_base`` and ``equalizer_base``, which is the likely
cause of their 40 points. The cause of the ``place_position`` points was not
found in this session. ``equiv`` (synthesis against the final netlist) passes,
so the layout is its synthesis' netlist. The candidate therefore needs an RTL
change and a new run before it can be released.

Commit 93f8615 writes bit 0 of both bases as the constant 1 that it always
is, since a slot starts at an even address. With that RTL, ``signoff run
--only lock,design,bench,rtl`` against run 64's final database passes the
locked bench and leaves 24 points, all 24 in ``place_position`` (bits 0 to 7
of each slot), with the burst buffers' 40 points gone. Bits 0 to 7 are those
that ``exchange`` changes under ``psk8``, so the cause lies in that select or
in the positions that feed it; it was not found before the session ended.

5 Own steps and open points
===========================

The own steps of ``make signoff`` pass 9 of 11: the flow timing's parasitic
nets, the floorplan and scan targets, the scan shift through every chain, the
four-state reset, the strict antenna deck (0 markers), the grid of both
workloads and both power runs beside the sign-off run pass. The step that
requires SIGNOFF PASS fails with the sign-off run, and ``make clock-wires``
fails: the ECO rounds gave new wire to 314, 222 and 140 clock nets that they
did not edit (255, 218 and 135 in release 2.0).

Hold at the macro inputs is under the +0.050 ns of review R6 at six pins at
fast (worst ``u_bb1`` ``A_DIN[14]`` at +0.0287 ns) and four at slow (worst
``u_bb1`` ``A_DIN[30]`` at +0.0348 ns), all on the write port of ``u_bb1``,
which now takes its clock through its port clock gate. The third round reads
hold on the flow's own extraction and found three inputs under the margin.
The final stage reports 36 of 36 macro clock pins in the lead window.

6 Power
=======

Sign-off's power of the sustained workload in the two runs is listed in the
following table by sign-off's groups.

+-----------------------------+----------------+----------------+
| Group, mW                   | Run 60, 2.0    | Run 64, 2.1    |
+=============================+================+================+
| Clock                       | 15.26          | 5.20           |
+-----------------------------+----------------+----------------+
| Sequential                  | 11.94          | 4.67           |
+-----------------------------+----------------+----------------+
| Combinational               | 3.58           | 3.66           |
+-----------------------------+----------------+----------------+
| Macro                       | 0.40           | 0.15           |
+-----------------------------+----------------+----------------+
| Internal, switching,        | 21.47, 9.68,   | 8.95, 4.71,    |
| leakage                     | 0.028          | 0.029          |
+-----------------------------+----------------+----------------+
| Total                       | 31.18          | 13.68          |
+-----------------------------+----------------+----------------+
| Energy in the window        | 119,612 nJ     | 52,487 nJ      |
+-----------------------------+----------------+----------------+
| No-burst stretch            | 21.44          | 2.97           |
+-----------------------------+----------------+----------------+
| SRAM counted by access      | 3.34           | 3.34           |
| (estimate)                  |                |                |
+-----------------------------+----------------+----------------+

By place, from ``make power-breakdown`` on the same tables, the sustained
workload's power moves as the following table lists.

+--------------------------------------------+---------+---------+
| Place, mW                                  | Run 60  | Run 64  |
+============================================+=========+=========+
| registers on the free clock                | 6.58    | 0.46    |
+--------------------------------------------+---------+---------+
| tree to registers on the free clock        | 5.83    | 0.86    |
+--------------------------------------------+---------+---------+
| registers behind a gate                    | 5.36    | 4.21    |
+--------------------------------------------+---------+---------+
| tree below the gates                       | 3.26    | 2.72    |
+--------------------------------------------+---------+---------+
| branch buffers, pin buffers and balance    | 4.98    | 0.40    |
| delay cells above the gates                |         |         |
+--------------------------------------------+---------+---------+
| trunks                                     | 0.82    | 0.89    |
+--------------------------------------------+---------+---------+
| clock gates and other tree cells           | 0.39    | 0.37    |
+--------------------------------------------+---------+---------+
| logic                                      | 3.55    | 3.61    |
+--------------------------------------------+---------+---------+
| SRAM macros                                | 0.40    | 0.15    |
+--------------------------------------------+---------+---------+
| total                                      | 31.18   | 13.68   |
+--------------------------------------------+---------+---------+

The equalizer is now the largest consumer (2.41 mW of logic, 2.07 mW of gated
registers and 1.33 mW of its trees), because it works in 68.6% of the window's
cycles. In the no-burst stretch of run 64 every gate is closed, and the power
that remains is the trunks (0.89 mW), the trees and registers still on the
free clock (1.30 mW), the clock gates (0.25 mW) and the branch cells of the
gates that stay at their registers. Memory BIST draws 118.24 mW in run 64
against 134.76 mW in run 58, since the functional units' clocks stop during
the test.

The grid at 1.25 times each workload is listed in the following table, from
``scripts/grid_check.py`` in run 64.

+------------------------------+------------------------+------------------------+
| Figure at 1.25 times         | Memory BIST, 118.24 mW | Sustained, 13.68 mW    |
+==============================+========================+========================+
| Worst drop, VDD and VSS      | 6.68 and 8.62 mV       | 2.17 and 2.68 mV       |
+------------------------------+------------------------+------------------------+
| Worst tap                    | 29.48 mA (VSS)         | 4.23 mA (VDD)          |
+------------------------------+------------------------+------------------------+
| Worst wire, of the 70% target| 36.3% (VDD Metal1)     | 19.5% (VSS Metal1)     |
+------------------------------+------------------------+------------------------+
| Worst via                    | 7.7% (VDD Via4)        | 6.2% (VDD Via4)        |
+------------------------------+------------------------+------------------------+

The VSS drop at 1.25 times memory BIST rose from 7.55 mV (run 58) to 8.62 mV
although the power fell, at a filler at the west end of row 281 (x 6.7 um),
and it stays at 36% of the 24 mV limit. Sign-off's SRAM figure counts each
enable as an independent pin; counted by access (``make sram-access``) the
SRAM power of the sustained workload is 3.34 mW in both runs, an estimate.

7 Extra DRC rules
=================

Run 65, ``signoff run signoff/bdec_extra.toml -j 2 --only drc`` on run 64's
GDS, streamed and ran the main and back-end decks and was still in the extra
rule sets after 105 minutes, when the session ended. It gave no result, and
the extra rules stay unchecked.

8 Layout picture
================

``runs/routed.png`` is run 64's routed block, from ``make routed-picture``.
