=================================================
Run record: third pass of the frozen RTL to GDS
=================================================

:Date:     2026-12-20
:Commit:   22e7cc7 (RTL frozen at 5c6fbc3, synthesis hook of 53d180d, rows
           of 00eee3b, ECO of 413514b and 22e7cc7)
:Stages:   ``make gds`` from synthesis, eight threads for routing and the ECO

1 Purpose
=========

The run takes the frozen RTL through the whole flow with every fix of the
second pass: sign-off's parasitics at every stage, the rebuilt clock tree,
register names kept through synthesis, the middle macro rows 2.06 um apart,
and the ECO with port buffers, buffers for far clock sinks and a 0.1 ns setup
margin. Its GDS is the one that ``make signoff`` judges in run 19.

2 Results
=========

The stages reported the figures of the following table.

+--------------------------+------------------------------------------------+
| Stage                    | Figures                                        |
+==========================+================================================+
| Synthesis                | 49,047 cells, 43,614 logic cells, 9,018 flops  |
+--------------------------+------------------------------------------------+
| Placement                | 59,104 cells, 54.8%, setup -0.004 ns; floorplan|
|                          | and scan check passes (9,010 scan flops)       |
+--------------------------+------------------------------------------------+
| Clock tree               | 27 gate copies and one gate copied by the tree |
|                          | builder; clk spread 1.043 ns at slow (mean     |
|                          | 5.235 ns), fe_clk 0.351 ns; 2,328 hold buffers;|
|                          | setup clean, hold -0.042 ns (fast)             |
+--------------------------+------------------------------------------------+
| Global route             | no overflow; setup -0.089 ns (TNS -0.480 ns),  |
|                          | hold -0.077 ns; 66,022 cells, 56.2%            |
+--------------------------+------------------------------------------------+
| Detailed route           | 2,107 s, no violation; 19 antenna nets, none   |
|                          | after one repair round                         |
+--------------------------+------------------------------------------------+
| ECO, before (sign-off    | setup -0.474 ns (TNS -0.777 ns), hold -0.429 ns|
| extraction)              | at slow and -0.159 ns at fast                  |
+--------------------------+------------------------------------------------+
| ECO                      | 61 port buffers, 51 far clock sinks buffered,  |
|                          | 278 hold buffers, 763 nets rerouted, 1,465 s   |
+--------------------------+------------------------------------------------+
| ECO, after               | setup clean, hold -0.002 ns at slow and        |
|                          | -0.007 ns at fast; one macro output over its   |
|                          | capacitance limit (u_bb0 B_DOUT[12], 0.07 pF   |
|                          | against 0.064 pF)                              |
+--------------------------+------------------------------------------------+
| Final                    | 66,449 cells, 1.266 mm2, 56.3% of the core     |
+--------------------------+------------------------------------------------+

The clock tree of this netlist is less even than that of run 14. One gate of
the blind detector's location registers still spreads its flops over 1.25 ns,
below the copy threshold of 1,400 um, and 20 of the 32 macro clock groups
lead their registers by 0.75 to 0.9 ns at the slow corner (0.668 to 0.952 ns
in all). ``u_bb0`` on ``clk`` (-0.219 ns) and both groups of ``u_di0`` lag at
the fast corner, where hold repair buffers their inputs.

3 Not met
=========

The last hold misses of a few picoseconds and the one capacitance miss were
left by the single ECO round, whose new nets are timed without wire until
they are routed. A second round on the ECO's own output is not scripted.
