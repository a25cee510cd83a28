# bdec

bdec is the GSM/EDGE blind-modulation burst decoder of a 12-carrier base-station
receiver. It takes every uplink burst of 12 carriers and 8 timeslots from the digital
front end, finds each burst's modulation (GMSK or 8PSK), equalizes it into 4-bit soft
bits, deinterleaves the four bursts of a radio block, decodes CS-1 to CS-4 and MCS-1 to
MCS-9 with a 64-state Viterbi decoder and sends each checked block on a 32-bit
valid/ready stream. It is one flat block in IHP SG13G2 with a 104 MHz core clock, a
26 MHz front-end clock and 14 SRAM macros.

![Routed layout](runs/routed.png)

The picture shows the routed block of run 16 in `runs/` without its supply: deinterleave
macros along the north edge and back to back in the middle, burst buffers along the south
edge, the logic in the two bands between them, and fill cells in grey.

## Targets and measured figures

The targets of the specification are listed below against the figures measured so far.
Each figure names the run in `runs/` and the commit that gave it. Runs 16 and 17 are the
route, ECO and whole sign-off of the netlist synthesized before 53d180d, from the RTL
before the equalizer fix of 5c6fbc3. The present RTL and synthesis are being taken through
the same flow (run 18); until that run ends, its figures are those of runs 16 and 17.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 104 MHz (9.615 ns), slow corner, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.149 ns in every mode | sign-off run 17, 2f3a67d | met on run 16's layout |
| Hold | at slow and fast, 50 ps uncertainty | +0.039 ns at fast, +0.092 ns at slow | sign-off run 17, 2f3a67d | met on run 16's layout |
| Burst interval | `burst_cycles` at most 5,000 | 2,938 cycles | bench `workload`, 5c6fbc3 | met on RTL |
| Block interval | `block_cycles` at most 5,000 | 2,945 cycles | bench `workload`, 5c6fbc3 | met on RTL |
| Block-ending timeslot | `timeslot_cycles` at most 59,904 | 39,032 cycles | bench `full_load`, 5c6fbc3 | met on RTL |
| Size | about 32,000 cells; at most 48,000 logic cells (1.5 times) | 43,614 logic cells, 49,047 in all, at three lanes | synthesis, 53d180d | size goal met, 1.4 times the estimate |
| Outline | 1.6:1, 56% utilization | core 3,756.00 x 2,347.38 um (die 3,765.60 x 2,362.50 um, `die_area_um2` 8,896,230), 56.1% routed | run 16, 2f3a67d | frozen |
| Pins | sample stream west, output and test east | as specified | floorplan check, run 14 | met |
| Layers | signals Metal1 to TopMetal1, TopMetal2 supply only | as specified | floorplan check, run 14 | met |
| Scan | full scan, 8 chains (7 on `clk`, 1 on `fe_clk`) | 8,939 scan flops in 8 chains, shift through every chain passes | `make scan-sim` on the final netlist of run 17 | met |
| Static IR drop | 2% of 1.2 V (24 mV) per rail at 1.25 times peak | 9.81 mV (0.82%) at memory BIST power of 120.4 mW; 12.27 mV on VSS at 1.25 times | sign-off run 17 (`ir`), grid check | met |
| Current density | 70% of the LEF DC limit on every wire and via | worst wire 86% of the 70% limit (a Metal1 rail beside the clock root), vias 18%; taps 19.6 to 29.9 mA, 125.45 mA in all against 125.45 mA from the power | grid check on sign-off run 17 | met |
| Coverage | 90% of lines and branches | 99.2% and 98.7% | sign-off run 17 | met |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 16 of 20 | sign-off run 17 | met |
| DRC | no marker, main and well rules | 3,094 NW.b1 markers on the seam of the middle macro rows | sign-off run 17 | open, fix in 00eee3b |
| Sign-off | SIGNOFF PASS at every level | not signed off: 23 checks pass; drc, electrical (46 ports without a buffer), clocks (one flop's clock slew), rtl and record fail | sign-off run 17 | open |


## Status

The block is not signed off. The second full pass (runs 14, 16 and 17) times every stage
as sign-off does, rebuilds the clock tree with copies of wide clock gates, and repairs the
routed block on sign-off's own extraction in a scripted ECO stage. Its whole sign-off run
met setup and hold in every mode at every corner, and passed placement, macros, grid,
routing, antenna, LVS, power, IR drop, equivalence, crossings, structure, gate
simulation, coverage and mutants. The misses of that run and their state are listed in
`signoff/pending`:

- DRC rule NW.b1 on the seam of the back-to-back macro rows; the rows now stand 2.06 um
  apart (00eee3b), not yet confirmed by a DRC run;
- 46 ports without a buffer, and one flop with 186 ps of clock slew at typical; the ECO
  stage now buffers both (413514b), not yet confirmed by a sign-off run;
- the RTL proof: with the synthesis hook of 53d180d every register is proved, but the
  random runs that cover the points left open differ from the RTL in the carry-save sum
  registers of the equalizer lanes, cause not found (run 15);
- `runs/signoff.csv`, which the first whole run of the present RTL and layout writes.

The RTL is frozen at 5c6fbc3. Its last change clears the equalizer's build index on an
abort, a reachable fault in which a burst aborted during the five-cycle table build left
the next burst with a misaligned tap table; the equalizer's unit bench now aborts bursts
in the build and fails without the fix. The outline is frozen at the figures above: the
routed utilization of run 16 is 56.1% against the 56% target, and only the middle macro
rows moved since (2 um, for NW.b1).

Six of the 32 macro clock groups lead their registers by 0.65 to 0.74 ns or 0.90 to
1.02 ns at the slow corner (run 14), outside the planned 0.75 to 0.9 ns, and two lag at
the fast corner; hold at those macro inputs is met by repair.

The equalizer runs at three lanes, the count nearest the specification's 32,000 cells.
Synthesis gives 43,614 logic cells, 1.4 times that estimate, within the size rule's 1.5
times. The locked planned size of 64,000 cells is twice the specification's figure, so a
goal in `signoff/bdec.toml` holds the logic cells to 48,000 instead.

Timing here is that of one flat block, so flat timing across a hierarchy does not apply.
The sign-off power and drop are those of memory BIST, the larger peak; the sustained MCS-9
workload has not been run through sign-off power and drop on a routed database yet (17.8 mW
on the placed database of the first pass, an estimate).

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
