=================================================
Run record: make signoff on the third pass
=================================================

:Date:     2026-12-20
:Commit:   c2cc2e9 (flow of 22e7cc7), database of
           ``2026-12-20-third-pass.rst`` (run 18)
:Command:  ``make signoff NUM_CORES=8 RECORD=1``: the whole sign-off run
           with ``--record``, then the project's own checks

1 Purpose
=========

The run judges the frozen RTL's layout with every check of the sign-off
command and with the project's own checks, as ``make signoff`` runs them, and
writes ``runs/signoff.csv`` for the record check.

2 Results
=========

The command's verdict was::

    SIGNOFF FAIL bdec (not signed off): 24 passed; failed: drc, slack, clocks, electrical, record; open: rtl

DRC (main and well rules), clocks and record failed only on pending rows with
nothing left under them: NW.b1 is gone with the macro rows 2.06 um apart, the
slow clock pin with its own buffer, and the record file was written by this
run. What still fails is listed below::

    fail hold/func/fast_1p32V_m40C: -0.006614 ns (at least 0), u_equalizer/u_soft/soft_valid$_DFF_PN0_/Q
         to u_burst_reader/equalizer_busy$_DFFE_PN0P_/D; 1 of 18506 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.001164 ns (at least 0), u_equalizer/u_soft/next_index[0]$_DFFE_PN0P_/Q
         to u_di6/read_data[50]$_DFF_P_/SCD; 1 of 18506 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bb0/u_macro/B_DOUT[12] 67.25 fF (at most 64)
    fail random: 138 differences from the RTL in 64 random runs of 20000 cycles: u_equalizer.g_lane[0].u_lane.redundant_i[0] ...

The same two hold endpoints and the capacitance pin fail in the shift and
bist modes. The figures of the run are set against those of run 17 in the
following table.

+-------------------------------+--------------------------+--------------------------+
| Figure                        | Run 17 (second pass)     | Run 19 (frozen RTL)      |
+===============================+==========================+==========================+
| Setup slack, slow             | +0.149 ns                | +0.100 ns                |
+-------------------------------+--------------------------+--------------------------+
| Hold slack                    | +0.039 ns                | -0.0066 ns (one endpoint)|
+-------------------------------+--------------------------+--------------------------+
| DRC markers                   | 3,094 (NW.b1)            | 0                        |
+-------------------------------+--------------------------+--------------------------+
| Ports without a buffer        | 46                       | 0                        |
+-------------------------------+--------------------------+--------------------------+
| Clock-pin slew, typical       | 186 ps                   | 125 ps                   |
+-------------------------------+--------------------------+--------------------------+
| RTL proof, registers          | 1,128 differ             | all proved               |
+-------------------------------+--------------------------+--------------------------+
| Memory BIST power, typical    | 120.4 mW                 | 120.9 mW                 |
+-------------------------------+--------------------------+--------------------------+
| Static drop (sign-off)        | 9.81 mV (0.82%)          | 7.56 mV (0.63%)          |
+-------------------------------+--------------------------+--------------------------+
| Cells, cell area,             | 64,647, 1.246 mm2, 56.1% | 66,449, 1.266 mm2, 56.3% |
| utilization                   |                          |                          |
+-------------------------------+--------------------------+--------------------------+

The project's own checks ran on the final layout and netlist. Scan shift
through all eight chains passed, and so did the four-state reset check. The
grid check at 1.25 times 120.9 mW gave 8.27 mV (VDD) and 9.45 mV (VSS) of drop
against 24 mV, tap currents of 19.6 to 30.1 mA that add up to 125.95 mA
against 125.95 mA from the power, a worst wire at 73.5% of 70% of its limit
(a Metal1 rail beside the clock root) and a worst via at 15.2%. The floorplan
and scan check stopped with an error on the routed database (``dbWire`` has
no ``getShapes`` here), so ``make signoff`` counted it as failed; read through
the wire decoder (b30b081), the same database passes all seven targets at
56.3%. The sustained MCS-9 workload passed sign-off power and drop on the
routed database at 29.9 mW and 5.45 mV (0.45%), and the grid check at 1.25
times that load (6.81 mV, taps at most 8.2 mA). ``make signoff`` ended with::

    signoff: 5 passed, 2 failed

3 Fix that follows
==================

A second ECO round (0ac1311) extracts the first round's routed result and
repairs hold and capacitance again, since the nets that a round adds are
timed without wire until they are routed.
