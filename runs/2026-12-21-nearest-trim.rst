=================================================================
Run record: nearest delay-cell trim, all macro clock pins in R6
=================================================================

:Date:     2026-12-21
:Commit:   45472ac (RTL of d1bf73c, ECO trim of 2f4307a)
:Stages:   run 37: both ECO rounds of run 35 again, in a scratch checkout
           with six threads; run 38: ``make signoff RECORD=1 NUM_CORES=8``
           from an empty ``build/`` on a new machine, synthesis to GDS and
           sign-off in one command

1 Purpose
=========

Run 35 left one pin outside the window of review finding R6: ``u_di1``
``A_CLK`` led by 0.749 ns, 1 ps short. The second ECO round had found it at
1.091 ns and added the largest delay cell that fitted the window (0.33 ns),
which its own estimate put 0.064 ns below the window's middle. 2f4307a makes
the trim pick the set of up to three delay cells whose estimate lies nearest
the window's middle. Nothing else changed since run 35.

2 Run 37: the ECO rounds again
==============================

Both ECO rounds ran again on the routed database of run 35. The first
round added or resized 424 cells, trimmed 19 macro clock pins and added
242 hold buffers (1,739 s); the second trimmed 4 pins and added 61 hold
buffers (1,055 s). Setup and hold were clean at slow and fast after each
round. The final stage counted 64,254 cells, 1,233,910 um2 (55.9%), and
36 of 36 macro clock pins in the window (0.763 to 0.899 ns). Its sign-off
run was cut off when the machine stopped, and the machine's build folder was
lost with it; these figures are from its logs as read before the stop, and
run 38 stands in for it.

3 Run 38: flow
==============

The same commit from an empty build folder, at eight threads. Synthesis,
placement, the tree and global routing gave the same figures as run 35.
The stages took longer than in run 35 on the new machine: global routing
1,172 s against 589, detailed routing 3,636 s against 1,708, since after
the main pass (29 min 44 s) 15 nets broke the antenna ratio and the stage
repaired them and routed again. The CI run shared the cores until global
routing.

+--------------------------+------------------------------------------------+
| Stage                    | Figures                                        |
+==========================+================================================+
| Synthesis                | 48,850 cells, 43,560 logic cells, 9,008 flops  |
+--------------------------+------------------------------------------------+
| Global route             | no overflow; setup -0.318 ns, hold -0.520 ns   |
|                          | at slow on the router's estimate (as run 35)   |
+--------------------------+------------------------------------------------+
| Detailed route           | 0 violations; 15 antenna nets after the main   |
|                          | pass, 0 after one repair round; 3,636 s        |
+--------------------------+------------------------------------------------+
| First ECO round          | 88 far clock sinks, 2 clock pins over 0.2 ns   |
|                          | of slew, 10 macro outputs, 19 macro clock pins |
|                          | trimmed, 242 hold buffers; 424 new or resized  |
|                          | cells; setup and hold clean at slow and fast   |
|                          | after it; 2,404 s                              |
+--------------------------+------------------------------------------------+
| Second ECO round         | 4 macro clock pins trimmed, 66 new or resized  |
|                          | cells; setup and hold clean at slow and fast   |
|                          | after it; 2,288 s                              |
+--------------------------+------------------------------------------------+
| Final                    | 64,255 cells, 1,233,904 um2, 55.9%; 36 of 36   |
|                          | macro clock pins in the R6 window              |
+--------------------------+------------------------------------------------+

The second round's trim of the pin that run 35 left short::

    ECO: u_di1/u_macro/A_CLK lead 1.091 ns, 2 delay cells added, 0 removed, -0.014 ns left off the target

The final stage's lead report on sign-off's extraction, the pins nearest
the window's edges::

    pin                    clock   registers  lead_slow   min_slow  lead_fast   min_fast
    u_bb0/A_BIST_CLK       clk            14      0.897      0.825      0.357      0.297
    u_di2/A_BIST_CLK       clk            14      0.762      0.678      0.351      0.302
    u_di1/A_CLK            clk           141      0.834      0.713      0.358      0.326
    macro clock pins: 36 of 36 lead by 0.75 to 0.9 ns at slow, 0 lag at slow or fast

4 Run 38: sign-off
==================

``SIGNOFF PASS bdec: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`` (2,199 s). Excerpts::

    hold/bist/fast_1p32V_m40C | 0.029702 ns (at least 0), u_di0/u_collar.macro_address[9]$_DFF_P_/Q to u_di0/u_macro/A_BIST_ADDR[9]
    setup/func/slow_1p08V_125C | 0.13666 ns (at least 0), u_equalizer/modulation$_DFFE_PN0P_/Q to u_equalizer/g_lane[2].u_lane/redundant_q[8]$_DFF_P_/D
    slew/func/typ_1p20V_25C | 105.2 ps (at most 150), u_burst_reader/start_channel[0]$_DFF_P_/CLK; 0 of 8759 pins over
    drop/VSS | 0.62025 % (at most 1.6), 7.44 mV at clock_branch_27 (3432.84, 1216.78)
    random | 0 differences from the RTL in 64 random runs of 20000 cycles

+--------------------------+------------------------------------------------+
| Item                     | Figure                                         |
+==========================+================================================+
| Setup                    | +0.137 ns in ``func`` and ``bist`` at slow,    |
|                          | +8.599 ns in ``shift``                         |
+--------------------------+------------------------------------------------+
| Hold                     | +0.030 ns at fast (``bist``, ``u_di0``         |
|                          | ``A_BIST_ADDR[9]``), +0.045 ns in ``func`` at  |
|                          | fast, +0.042 ns in ``shift`` at fast, +0.060   |
|                          | ns at slow (``bist``)                          |
+--------------------------+------------------------------------------------+
| Clock slew               | 105.2 ps at typical, 24 of 24 clock items      |
+--------------------------+------------------------------------------------+
| RTL proof                | 7 of 7 items; 1 of 31,241 compare points rests |
|                          | on the random runs; random runs: 0 differences |
+--------------------------+------------------------------------------------+
| Power, drop              | 119.37 mW in memory BIST, 7.44 mV (0.62%) on   |
|                          | VSS, 6.80 mV on VDD                            |
+--------------------------+------------------------------------------------+
| DRC, LVS                 | 0 markers (590 rules); LVS compared 316,726    |
|                          | instances, 65,147 nets and 109 ports           |
+--------------------------+------------------------------------------------+
| Coverage, mutants        | 99.2% lines, 98.7% branches; 28 of 30 and 16   |
|                          | of 20                                          |
+--------------------------+------------------------------------------------+

The project's own steps all pass (``signoff: 7 passed, 0 failed``): floorplan
and scan targets (55.9%, 8 chains, 9,000 scan flops), scan shift through the
8 chains on the final netlist, the four-state reset check on the synthesized
and final netlists, and the grid checks of both peak workloads. At 1.25 times
the memory BIST power the grid drops 9.30 mV on VSS and 8.50 mV on VDD; the
worst wire is a Metal1 rail beside the clock root at 78.0% of 70% of its
limit, vias 16.4%, taps 19.3 to 29.7 mA. The sustained MCS-9 workload takes
28.32 mW and drops 5.33 mV on VSS and 4.63 mV on VDD; at 1.25 times it the
grid check gives 6.66 mV on VSS. These equal run 36's figures to within
0.01 mW.

5 The floorplan database in the rtl check
=========================================

Run 34 had left unexamined why the rtl check fails on the floorplan
database. Run 38's ``2_floorplan.odb`` was judged alone (``signoff run
signoff/bdec.toml --only rtl -D odb=... -j 2``, 378 s)::

    FAIL  rtl          4 of 6 items passed, 378 s
            fail outputs: 13 of 49 outputs differ from the RTL: bist_fail[0], bist_fail[1], bist_fail[2], bist_fail[3], bist_fail[4] and 8 more
            fail registers: 8920 of 8968 registers' next states differ from the RTL: u_bb0.read_address_q[0], u_bb0.read_address_q[1], u_bb0.read_address_q[2], u_bb0.read_address_q[3], u_bb0.read_address_q[4] and 8915 more

The floorplan stage replaces the flops by scan flops ahead of the grid
(``scan_replace``), and the scan stage connects their scan enable and scan
inputs. On the floorplan database all 9,000 scan flops have an unconnected
``SCE`` pin (an OpenROAD count by odb), so their next state is open there,
and the check is right to fail. The scan database is the first that is a
whole netlist; that and every later database was judged in runs 34 and 38.

6 CI
====

``.ci/run`` on a clean clone of 45472ac, with an empty HOME, while run 38
ran: 6 steps passed, 0 failed, 1,778 s in the steps (the cores were shared
with run 38's synthesis and placement).

7 Open
======

- The flow's own extraction writes two nets of the cloned burst clock gate
  (``clone_1_u_softbit_writer/u_burst_clock_gate.u_cell`` and
  ``clonenet_1_u_softbit_writer/burst_clk``) under names that its timing
  session does not find again: 260 warnings STA-1648 and STA-1650 in each
  ECO round, 130 in the final stage. The flow's own timing and lead report
  take those nets without parasitics; sign-off extracts on its own.

- The locked planned size still misstates the specification (pending row
  ``lock_cells``).
