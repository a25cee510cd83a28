# bdec

bdec is the GSM/EDGE blind-modulation burst decoder of a 12-carrier base-station
receiver. It takes every uplink burst of 12 carriers and 8 timeslots from the digital
front end, finds each burst's modulation (GMSK or 8PSK), equalizes it into 4-bit soft
bits, deinterleaves the four bursts of a radio block, decodes CS-1 to CS-4 and MCS-1 to
MCS-9 with a 64-state Viterbi decoder and sends each checked block on a 32-bit
valid/ready stream. It is one flat block in IHP SG13G2 with a 104 MHz core clock, a
26 MHz front-end clock and 14 SRAM macros.

![Routed layout](runs/routed.png)

The picture shows the routed block of run 18 in `runs/` without its supply: deinterleave
macros along the north edge and back to back in the middle, burst buffers along the south
edge, the logic in the two bands between them, and fill cells in grey.

## Targets and measured figures

The targets of the specification are listed below against the figures measured so far.
Each figure names the run in `runs/` and the commit that gave it. Run 18 took the frozen
RTL (5c6fbc3) through the whole flow to GDS, and run 19 is `make signoff` on it.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 104 MHz (9.615 ns), slow corner, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.100 ns in every mode | sign-off run 19, c2cc2e9 | met |
| Hold | at slow and fast, 50 ps uncertainty | -0.0066 ns at fast and -0.0012 ns at slow, one endpoint each | sign-off run 19, c2cc2e9 | open, second ECO round in 0ac1311 |
| Burst interval | `burst_cycles` at most 5,000 | 2,938 cycles | bench `workload`, sign-off run 19 | met |
| Block interval | `block_cycles` at most 5,000 | 2,945 cycles | bench `workload`, sign-off run 19 | met |
| Block-ending timeslot | `timeslot_cycles` at most 59,904 | 39,032 cycles | bench `full_load`, sign-off run 19 | met |
| Size | about 32,000 cells; at most 48,000 logic cells (1.5 times) | 43,614 logic cells, 49,047 in all, at three lanes | synthesis, 53d180d | size goal met, 1.4 times the estimate |
| Outline | 1.6:1, 56% utilization | core 3,756.00 x 2,347.38 um (die 3,765.60 x 2,362.50 um, `die_area_um2` 8,896,230), 56.3% routed | run 18, 22e7cc7 | frozen |
| Pins | sample stream west, output and test east | as specified | floorplan check on the final database of run 18, b30b081 | met |
| Layers | signals Metal1 to TopMetal1, TopMetal2 supply only | as specified | floorplan check on the final database of run 18, b30b081 | met |
| Scan | full scan, 8 chains (7 on `clk`, 1 on `fe_clk`) | 9,010 scan flops in 8 chains, shift through every chain passes | `make signoff`, run 19 | met |
| Static IR drop | 2% of 1.2 V (24 mV) per rail at 1.25 times peak | 7.56 mV (0.63%) at memory BIST power of 120.9 mW; 9.45 mV on VSS at 1.25 times | sign-off run 19 (`ir`), grid check | met |
| Current density | 70% of the LEF DC limit on every wire and via | worst wire 73.5% of the 70% limit (a Metal1 rail beside the clock root), vias 15.2%; taps 19.6 to 30.1 mA, 125.95 mA in all against 125.95 mA from the power | grid check in run 19 | met |
| Coverage | 90% of lines and branches | 99.2% and 98.7% | sign-off run 19 | met |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 16 of 20 | sign-off run 19 | met |
| DRC and LVS | no marker, main and well rules; LVS clean | 0 markers; LVS passes | sign-off run 19 | met |
| Sign-off | SIGNOFF PASS at every level | not signed off: 24 checks pass; hold (two endpoints), electrical (one macro output, 67.25 fF against 64 fF) and rtl (random runs) fail; drc, clocks and record failed only on pending rows that the run emptied, which are removed | sign-off run 19 | open |


## Status

The block is not signed off. The frozen RTL has been taken from synthesis to a filled GDS
(run 18) and judged by `make signoff` (run 19). Setup, DRC, LVS, routing, antenna, clocks,
IR drop, power, placement, macros, grid, equivalence, crossings, structure, gate
simulation, coverage, mutants and the register proof against the RTL pass. What fails is
listed in `signoff/pending`:

- hold at one endpoint a corner, by 1 and 7 ps, and one macro output 3 fF over its
  capacitance limit, left by the single ECO round of run 18. A second round is scripted
  (0ac1311), and `make` now runs it. In a trial on run 18's database (run 20) it cleared
  both hold misses in the flow's own timing on sign-off's extraction, but left the
  macro output at 0.07 pF and one antenna net; it has not been judged by a sign-off run;
- the RTL proof's random runs, which differ from the RTL in the carry-save sum registers
  of the equalizer lanes while every register is proved; cause not found (runs 15, 19).

`make signoff` also counted the floorplan check as failed, because its layer target could
not read routed wires; that is fixed in b30b081, and the same database passes all seven
targets.

The RTL is frozen at 5c6fbc3. Its last change clears the equalizer's build index on an
abort, a reachable fault in which a burst aborted during the five-cycle table build left
the next burst with a misaligned tap table; the equalizer's unit bench now aborts bursts
in the build and fails without the fix. The outline is frozen at the figures above.

Twenty of the 32 macro clock groups lead their registers by 0.75 to 0.9 ns at the slow
corner in run 18 (0.67 to 0.95 ns in all), and three lag at the fast corner; hold at those
macro inputs is met by repair, but the planned window (review finding R6) is not.

The equalizer runs at three lanes, the count nearest the specification's 32,000 cells.
Synthesis gives 43,614 logic cells, 1.4 times that estimate, within the size rule's 1.5
times. The locked planned size of 64,000 cells is twice the specification's figure, so a
goal in `signoff/bdec.toml` holds the logic cells to 48,000 instead.

Timing here is that of one flat block, so flat timing across a hierarchy does not apply.
The sign-off power and drop are those of memory BIST, the larger peak: 120.9 mW against
29.9 mW for the sustained MCS-9 workload on the same routed database (run 19).

## Building and testing

The project needs the tools of its machine: `signoff` (the sign-off command, which the
project configures in `signoff/` and never copies or wraps), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 kit (`$PDK_ROOT`) and Python 3 with NumPy.
`imagemagick` (a Debian package) reduces the layout picture.

| Command | What it does |
|---|---|
| `bash .ci/run` | installs what CI needs and runs `make ci` |
| `make ci` | the test command: test cases against their generator, lock, design, bench, coverage and mutants, the unit benches, synthesis to placement, the floorplan and scan check, and the early sign-off of the placed database |
| `make cases` | regenerates `tests/cases/` from the reference model in `model/` |
| `make bench` | the top-level bench on the RTL through `signoff` |
| `make place` | synthesis (ORFS), floorplan, power grid, scan and placement under `build/flow/` |
| `make gds` | clock tree, global and detailed route, ECO on extracted parasitics, final database and GDS |
| `make scan-sim`, `make xcheck` | scan shift through every chain, and the four-state reset check |
| `make picture` | the layout picture in `runs/` |
| `make routed-picture` | the routed layout picture in `runs/` |
| `make signoff` | the whole sign-off run and the project's own checks on the final layout; `RECORD=1` renews `runs/signoff.csv` |

`build/` is never committed. Each stage saves its database there, and `make` rebuilds
every result from the committed files.

## Documents

The specification is `doc/spec.rst`, with the ports and word formats in
`doc/interface.rst`, the review table in `doc/design_review.rst`, the integration notes
in `doc/integration.rst` and the test plan in `doc/test_plan.rst`. Each unit has its own
section: `doc/front_end.rst`, `doc/detector.rst`, `doc/equalizer.rst`,
`doc/channel_decoding.rst`, `doc/viterbi.rst`, `doc/memory_bist.rst`,
`doc/physical.rst` and `doc/power_grid.rst`.
