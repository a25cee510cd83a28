=========================================================
Run record: route, ECO and whole sign-off of the second pass
=========================================================

:Date:     2026-12-20
:Commit:   e90aa55 to place and route, 2f3a67d for the ECO, final stage and
           GDS; the netlist is that of the synthesis before 53d180d and the
           RTL before 5c6fbc3
:Database: ``build/flow``, continued from ``2026-12-20-second-pass-tree.rst``
:Command:  ``make gds``, then ``signoff run signoff/bdec.toml -j 6``

1 Purpose
=========

The run routed the second pass, repaired it on sign-off's own extraction in
the new ECO stage, and ran the whole sign-off on the result. It decides
whether the repair against extracted parasitics closes timing, and finds the
classes of violation that are left. The RTL fix and the synthesis hook that
followed are not in this database, so its rtl check is not a verdict on the
present RTL.

2 Route and ECO
===============

Detailed routing took 3,532 s at eight threads and converged to no violation
with one antenna round after it. Before the ECO, the routed
block on sign-off's extraction gave::

    slow setup: worst -0.224 ns, total -0.675 ns
    slow hold: worst -0.328 ns, total -4.027 ns
    fast hold: worst -0.143 ns, total -2.382 ns

The first ECO attempt extracted in the same session and then stopped in the
detailed router on non-orthogonal segments of 102 nets, since extraction
rewrites the routed wires of the database it reads::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3764.64, 1732.5) end=(3765.12, 1732.92), layer Metal3 on net out_data[22]

With the extraction moved to a session of its own (``flow/extract.tcl``), the
ECO resized 7 cells, inserted 2 repair buffers and 254 hold buffers, rerouted
530 nets in 1,529 s and reported::

    ECO: 263 new or resized cells, 530 nets touched, 274 wires removed
    after the ECO
    slow setup: no violation
    slow hold: no violation

3 Sign-off
==========

The command's verdict was::

    SIGNOFF FAIL bdec (not signed off): 23 passed; failed: antenna, drc, slack, clocks, record; open: rtl, electrical

Antenna, slack and port skew failed only because their pending rows no longer
had anything under them. The figures that sign-off gave are listed in the
following table against those of the first whole run.

+-------------------------------+--------------------------+--------------------------+
| Figure                        | First run (run 13)       | This run                 |
+===============================+==========================+==========================+
| Setup slack, slow             | -0.470 ns                | +0.149 ns                |
+-------------------------------+--------------------------+--------------------------+
| Hold slack, worst corner      | -0.312 ns                | +0.039 ns (fast)         |
+-------------------------------+--------------------------+--------------------------+
| Antenna nets                  | 2                        | 0                        |
+-------------------------------+--------------------------+--------------------------+
| Electrical                    | slew, capacitance,       | 46 ports without a       |
|                               | fanout                   | buffer                   |
+-------------------------------+--------------------------+--------------------------+
| Clock-pin slew, typical       | 399 ps (13 flops)        | 186 ps (one flop)        |
+-------------------------------+--------------------------+--------------------------+
| Port skew                     | 0.577 ns, failing        | passing                  |
+-------------------------------+--------------------------+--------------------------+
| DRC, main and well rules      | not finished             | 3,094 NW.b1 markers      |
+-------------------------------+--------------------------+--------------------------+
| Memory BIST power, typical    | 117.1 mW                 | 120.4 mW                 |
+-------------------------------+--------------------------+--------------------------+
| Static drop                   | 0.38%                    | 0.82% (9.81 mV)          |
+-------------------------------+--------------------------+--------------------------+
| Cells, utilization            | 62,794, 55.3%            | 64,647, 56.1%            |
+-------------------------------+--------------------------+--------------------------+

The remaining lines of the command were::

    fail port_buffers: 46 ports meet logic with no buffer or pad between: bist_done, bist_fail[0], ...
    fail slew/func/typ_1p20V_25C: 186.21 ps (at most 150), u_bb3/write_q$_DFF_PN0_/CLK; 1 of 8696 pins over
    fail rule/NW.b1: 3094 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2740.16, 1205.88) in bdec, ...
    error run: runs/signoff.csv has no row for bdec: run once with --record, and commit it

LVS, routing, IR, power, macros, grid, placement, equivalence, crossings,
structure, gate simulation, coverage (99.2% and 98.7%) and mutants (28 of 30,
16 of 20) passed.

4 Fixes that followed
=====================

- Ports: the ECO now runs ``buffer_ports`` on every input and output.
- Clock-pin slew: the leaf net of ``u_bb3/write_q`` ran 1.2 mm east of its
  other sinks. The ECO gives every flop more than 400 um from its leaf driver
  a buffer of its own (17 flops in this database).
- NW.b1: the markers lie on the seam of the back-to-back macro rows, whose
  n-wells reach their edges 0.38 um apart. R2 now stands 2.06 um clear of R3.
- The project's grid check read its tap currents from the pin outlines
  instead of the stubs outside the straps. On this run's tables the five taps
  of each rail carry 125.45 mA against 125.45 mA from 120.4 mW at 1.25 times;
  the worst drop at 1.25 times is 12.27 mV on VSS beside the clock root, and
  the worst wire is a Metal1 rail there at 86% of 70% of its DC limit.

5 Not checked
=============

The DRC ran without the kit's extra rule sets and without density, as at a
release of this size. The sustained MCS-9 workload was not run through
sign-off power and drop on this database.
