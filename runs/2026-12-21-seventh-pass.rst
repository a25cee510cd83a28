==============================================================
Run record: seventh pass, RTL of d1bf73c, SIGNOFF PASS
==============================================================

:Date:     2026-12-21
:Commit:   99e8538 (RTL of d1bf73c, flow of 2cc8d08)
:Stages:   ``make gds NUM_CORES=8`` from an empty ``build/flow`` (run 35),
           then ``make signoff RECORD=1 NUM_CORES=8`` (run 36)

1 Purpose
=========

d1bf73c resets the equalizer's path state, the change that run 34 found to
remove the RTL proof's random differences on a scan netlist. This pass takes
it through the whole flow and sign-off. Nothing else changed since run 32.

2 Flow (run 35)
===============

+--------------------------+------------------------------------------------+
| Stage                    | Figures                                        |
+==========================+================================================+
| Synthesis                | 48,850 cells, 43,560 logic cells, 9,008 flops; |
|                          | 106 s                                          |
+--------------------------+------------------------------------------------+
| Floorplan, grid, scan    | 8, 11 and 57 s                                 |
+--------------------------+------------------------------------------------+
| Placement                | 58,814 cells, 54.8%; 354 s                     |
+--------------------------+------------------------------------------------+
| Clock tree               | 63,285 cells, 55.7%; setup +0.009 ns, no hold  |
|                          | violation at slow or fast on the tree's own    |
|                          | estimate; 254 s                                |
+--------------------------+------------------------------------------------+
| Global route             | no overflow (Metal2 30.3%, Metal3 29.3%);      |
|                          | setup -0.318 ns, hold -0.520 ns at slow on the |
|                          | router's estimate; 589 s                       |
+--------------------------+------------------------------------------------+
| Detailed route           | 0 violations, 0 antenna nets; 1,708 s          |
+--------------------------+------------------------------------------------+
| First ECO round          | 62 port buffers, 88 far clock sinks, 2 clock   |
|                          | pins over 0.2 ns of slew, 10 macro outputs, 19 |
|                          | macro clock pins trimmed, 242 hold buffers,    |
|                          | one antenna round; after it setup clean, hold  |
|                          | -0.036 ns at slow and -0.018 ns at fast;       |
|                          | 1,479 s                                        |
+--------------------------+------------------------------------------------+
| Second ECO round         | 6 macro clock pins trimmed, 63 hold buffers,   |
|                          | one antenna round; after it setup and hold     |
|                          | clean at slow and fast; 1,178 s                |
+--------------------------+------------------------------------------------+
| Final                    | 64,256 cells, 1.234 mm2, 55.9%; 35 of 36 macro |
|                          | clock pins in the R6 window; 96 s              |
+--------------------------+------------------------------------------------+

The final stage's lead report on sign-off's extraction, the pin outside the
window::

    pin                    clock   registers  lead_slow   min_slow  lead_fast   min_fast
    u_di1/A_CLK            clk           141      0.749      0.628      0.319      0.288
    macro clock pins: 35 of 36 lead by 0.75 to 0.9 ns at slow, 0 lag at slow or fast

The second round had found the pin at 1.091 ns and added one 0.33 ns delay
cell, which its own estimate put 0.064 ns below the window's middle; the pin
ended 1 ps short of the window. Run 37 repeats both ECO rounds with a trim
that picks the delay cells nearest the middle.

3 Sign-off (run 36)
===================

``SIGNOFF PASS bdec: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``. Excerpts::

    PASS  rtl          7 of 7 items passed, 1569 s
            random: 0 differences from the RTL in 64 random runs of 20000 cycles
            note: not a full proof: 1 of 31241 compare points rest on 20000 random cycles (u_softbit_writer.burst_row_base[0])
    hold/func/fast_1p32V_m40C 0.025629 ns (at least 0), u_bb3/read_address_q[7]$_DFF_P_/Q to u_bb3/u_macro/B_ADDR[7]
    setup/func/slow_1p08V_125C 0.13417 ns (at least 0), u_equalizer/modulation$_DFFE_PN0P_/Q to u_equalizer/g_lane[2].u_lane/redundant_q[8]$_DFF_P_/D
    slew/func/typ_1p20V_25C 105.1 ps (at most 150), u_burst_reader/start_channel[0]$_DFF_P_/CLK; 0 of 8759 pins over
    drop/VSS 0.62025 % (at most 1.6), 7.44 mV at clock_branch_27 (3432.84, 1216.78)

+--------------------------+------------------------------------------------+
| Item                     | Figure                                         |
+==========================+================================================+
| Setup                    | +0.134 ns in ``func`` and ``bist`` at slow,    |
|                          | +8.598 ns in ``shift``                         |
+--------------------------+------------------------------------------------+
| Hold                     | +0.026 ns at fast (``func`` and ``bist``,      |
|                          | ``u_bb3`` ``B_ADDR[7]``), +0.060 ns at slow    |
|                          | (``bist``), +0.050 ns in ``shift`` at fast     |
+--------------------------+------------------------------------------------+
| Clock slew               | 105.1 ps at typical, 24 of 24 clock items      |
+--------------------------+------------------------------------------------+
| RTL proof                | 9,095 of 9,096 registers, 49 outputs, 4,124    |
|                          | macro inputs proved; random runs: 0            |
|                          | differences                                    |
+--------------------------+------------------------------------------------+
| Power, drop              | 119.36 mW in memory BIST, 7.44 mV (0.62%) on   |
|                          | VSS, 6.80 mV on VDD                            |
+--------------------------+------------------------------------------------+
| DRC, LVS                 | 0 markers (590 rules); LVS compared 316,720    |
|                          | instances and 65,148 nets, no fault            |
+--------------------------+------------------------------------------------+
| Coverage, mutants        | 99.2% lines, 98.7% branches; 28 of 30 and 16   |
|                          | of 20                                          |
+--------------------------+------------------------------------------------+
| Size                     | 43,560 logic cells, 48,850 in all              |
+--------------------------+------------------------------------------------+

The project's own steps all pass: floorplan and scan targets (55.9%, 8
chains, 9,000 scan flops), scan shift through the 8 chains on the final
netlist, the four-state reset check on the synthesized and final netlists,
and the grid checks. At 1.25 times the memory BIST power the grid drops 9.30
mV on VSS and 8.50 mV on VDD; the worst wire is a Metal1 rail beside the
clock root at 78.0% of 70% of its limit (run 33: 65.6%), vias 16.4%. The
sustained MCS-9 workload takes 28.31 mW and drops 5.33 mV.

4 Open
======

- ``u_di1`` ``A_CLK`` leads by 0.749 ns, 1 ps short of the R6 window (run
  37 repeats the ECO rounds with a nearer trim).
- The locked planned size still misstates the specification (pending row
  ``lock_cells``).
