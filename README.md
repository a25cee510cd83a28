# bdec

bdec is the GSM/EDGE blind-modulation burst decoder of a 12-carrier base-station
receiver. It takes every uplink burst of 12 carriers and 8 timeslots from the digital
front end, finds each burst's modulation (GMSK or 8PSK), equalizes it into 4-bit soft
bits, deinterleaves the four bursts of a radio block, decodes CS-1 to CS-4 and MCS-1 to
MCS-9 with a 64-state Viterbi decoder and sends each checked block on a 32-bit
valid/ready stream. It is one flat block in IHP SG13G2 with a 104 MHz core clock, a
26 MHz front-end clock and 14 SRAM macros.

![Routed layout](runs/routed.png)

The picture shows the routed block of run 38 in `runs/` without its supply: deinterleave
macros along the north edge and back to back in the middle, burst buffers along the south
edge, the logic in the two bands between them, and fill cells in grey.

## Targets and measured figures

The targets of the specification are listed below against the figures measured so far.
Each figure names the run in `runs/` and the commit that gave it. Run 38 is `make signoff`
from an empty build folder at 45472ac: the frozen RTL of d1bf73c through the whole flow to
GDS, with the macro clock trim of 2f4307a, and the sign-off run on that GDS.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 104 MHz (9.615 ns), slow corner, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.137 ns (`func` and `bist` at slow), +8.599 ns in `shift` | sign-off run 38, 45472ac | met |
| Hold | at slow and fast, 50 ps uncertainty | +0.030 ns at fast (`bist`, `u_di0` `A_BIST_ADDR[9]`), +0.045 ns in `func` at fast, +0.060 ns at slow (`bist`), every mode | sign-off run 38, 45472ac | met |
| Burst interval | `burst_cycles` at most 5,000 | 2,938 cycles | bench `workload`, sign-off run 38 | met |
| Block interval | `block_cycles` at most 5,000 | 2,945 cycles | bench `workload`, sign-off run 38 | met |
| Block-ending timeslot | `timeslot_cycles` at most 59,904 | 39,032 cycles | bench `full_load`, sign-off run 38 | met |
| Size | about 32,000 cells; at most 48,000 logic cells (1.5 times) | 43,560 logic cells, 48,850 in all, 9,008 flops, at three lanes | synthesis, run 38, 45472ac | size goal met, 1.4 times the estimate |
| Outline | 1.6:1, 56% utilization | core 3,756.00 x 2,347.38 um (die 3,765.60 x 2,362.50 um, `die_area_um2` 8,896,230), 55.9% routed (64,255 cells, 1.234 mm2) | run 38, 45472ac | frozen |
| Pins | sample stream west, output and test east | as specified | floorplan check on the final database, run 38 | met |
| Layers | signals Metal1 to TopMetal1, TopMetal2 supply only | as specified | floorplan check on the final database, run 38 | met |
| Scan | full scan, 8 chains (7 on `clk`, 1 on `fe_clk`) | 9,000 scan flops in 8 chains, shift through every chain passes on the final netlist | `make signoff`, run 38 | met |
| Clock slew | sign-off's bar: 150 ps at typical on every register clock pin | 105.2 ps worst (`u_burst_reader/start_channel[0]`), every mode | sign-off run 38 | met |
| Macro clock lead (review R6) | 0.75 to 0.9 ns at slow, never lagging | 36 of 36 macro clock pins lead by 0.762 to 0.897 ns at slow; none lags at fast (0.287 ns or more) | final stage on sign-off's extraction, run 38, 45472ac | met |
| Static IR drop | 2% of 1.2 V (24 mV) per rail at 1.25 times peak | 7.44 mV (0.62%) at memory BIST power of 119.37 mW; 9.30 mV on VSS and 8.50 mV on VDD at 1.25 times | sign-off run 38 (`ir`), grid check | met |
| Current density | 70% of the LEF DC limit on every wire and via | worst wire 78.0% of the 70% limit (a Metal1 rail beside the clock root), vias 16.4%; taps 19.3 to 29.7 mA, 124.35 mA in all against 124.34 mA from the power | grid check in run 38 | met |
| Coverage | 90% of lines and branches | 99.2% and 98.7% | sign-off run 38 | met |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 16 of 20 | sign-off run 38 | met |
| DRC and LVS | no marker, main and well rules; LVS clean | 0 markers; LVS passes | sign-off run 38 | met |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS: 29 checks pass, 5 not applicable | sign-off run 38, 45472ac | met |


## Status

The block does not sign off at the release commit. Run 43 (`make signoff RECORD=1` on a
clean clone of b873777 fast-forwarded to e47de4c, the frozen RTL of e1c7627) misses setup
at the slow corner by 0.029 ns at one endpoint, `u_equalizer/u_tap_table/entry_i[2]` in
`func` and `bist`. The endpoint is
driven by an `sg13g2_o21ai_1` with 80 fF of wire behind it (1.21 ns of slew, 0.60 ns of
setup time). The third ECO round swapped gate inputs on its path, which its estimate put at
+0.106 ns, because a round times every net it touches without wire until routing; after
routing it stood at -0.029 ns. Both items stand in `signoff/pending` with this cause.
Release 1.0 is therefore not declared. The hand-off views (`make handoff`) of run 43 come
from a database that is not signed off. Run 38 (RTL of d1bf73c) remains the last SIGNOFF
PASS.

Run 43 was not made from an empty build folder at the release commit. Runs 39 and 41,
from clean clones, stopped at the incremental router in global routing, and run 42, from a
clean clone of b873777, at the sign-off command's refusal of the release bars in a recording
run. Run 43 continued run 42's build at e47de4c, whose changes the earlier stages do not
read (`runs/2026-12-21-release.rst`, section 7). The figures of the targets table below are
still those of run 38 until run 43 is recorded in full.

Run 38 signed off the earlier RTL with SIGNOFF PASS. `make signoff` took the RTL of d1bf73c from an empty build folder through synthesis to a filled GDS and judged it
(run 38, 45472ac).
Setup and hold in every mode at both corners, capacitance, slew and fanout, DRC, LVS,
routing, antenna, clock slew and port skew, IR drop, power, placement, macros, grid,
equivalence, crossings, structure, gate simulation, coverage, mutants and the RTL proof
with its random runs pass (29 checks), as do the project's floorplan and scan check, scan
shift, four-state reset check and grid checks of both peak workloads.

The RTL proof's random runs had found 137 or 138 differences in the equalizer lanes'
carry-save registers since run 25, while every register was proved. Run 34 judged the rtl
check alone on scan netlists of trial RTL and found the cause: the lanes load on every
datapath edge, also in the build and accept cycles before a burst's first start, and then
read survivor bits that only ever load 0, which synthesis makes constants while the
unreset RTL held their start values. d1bf73c resets the equalizer's path state, and runs 36
and 38 find no difference.

Review finding R6 is met: all 36 macro clock pins lead their registers by 0.762 to 0.897
ns at slow in run 38, and none lags at fast. Run 35 had left `u_di1` `A_CLK` at 0.749 ns,
1 ps short, after the second ECO round had added the largest delay cell that fitted the
window; 2f4307a makes the trim pick the delay cells whose estimate lies nearest the
window's middle.

Still open:

- The locked planned size of 64,000 cells misstates the specification's 32,000 (pending
  row `lock_cells`).

Weaknesses found and not mended:

- The flow's own extraction had written two nets of the cloned burst clock gate under names
  that its timing session did not find again (STA-1648 and STA-1650, 260 warnings in each
  ECO round of run 38). fbf6c6e renames the clones after the tree, and `make signoff` fails
  when the ECO or final logs hold either warning.
- Hold at the fast corner is met by +0.030 ns (run 38), the smallest margin of the block.
The clock tree estimates clock wires with the platform's Metal5 figures, since the
platform's clock figure had put long branches up to 2.75 ns later than sign-off's
extraction (run 22), and both ECO rounds trim the macro clock leads on their own
extraction.

The equalizer runs at three lanes, the count nearest the specification's 32,000 cells.
Synthesis gives 43,560 logic cells (runs 35 and 38), 1.4 times that estimate, within the size rule's 1.5
times. The locked planned size of 64,000 cells is twice the specification's figure, so a
goal in `signoff/bdec.toml` holds the logic cells to 48,000 instead.

Timing here is that of one flat block, so flat timing across a hierarchy does not apply.
The sign-off power and drop are those of memory BIST, the larger peak: 119.37 mW against
28.32 mW (5.33 mV of drop) for the sustained MCS-9 workload on the same routed database
(run 38).

## Building and testing

The project needs the tools of its machine: `signoff` (the sign-off command, which the
project configures in `signoff/` and never copies or wraps), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 kit (`$PDK_ROOT`) and Python 3 with NumPy.
`imagemagick` (a Debian package) reduces the layout picture.

| Command | What it does |
|---|---|
| `bash .ci/run` | installs what CI needs and runs `make ci` |
| `make ci` | the test command: test cases against their generator, lock, design, bench, coverage and mutants (6 threads), the unit benches, and beside them synthesis to placement (8 threads), the floorplan and scan check, and the early sign-off of the placed database |
| `make cases` | regenerates `tests/cases/` from the reference model in `model/` |
| `make bench` | the top-level bench on the RTL through `signoff` |
| `make place` | synthesis (ORFS), floorplan, power grid, scan and placement under `build/flow/` |
| `make gds` | clock tree, global and detailed route, ECO on extracted parasitics, final database and GDS |
| `make scan-sim`, `make xcheck` | scan shift through every chain, and the four-state reset check |
| `make picture` | the layout picture in `runs/` |
| `make routed-picture` | the routed layout picture in `runs/` |
| `make signoff` | the whole sign-off run and the project's own checks on the final layout; `RECORD=1` renews `runs/signoff.csv`, and `RELEASE=1` applies the release bars, under which an open item fails |
| `make handoff` | after `make signoff`: the hand-off views in `build/handoff/` (GDS, abstract LEF, Liberty at slow, typical and fast, netlists with and without supply pins, SPEF, a standalone SDC of each mode, the grid reports), each read back in OpenROAD |
| `make grid-report` | after `make signoff`: drop, tap currents, current density per layer and drop maps of both peak workloads in `build/handoff/grid/` |
| `make path-report` | after `make signoff`: worst paths, hold at every macro input, clock insertion, and the flow's own slack beside sign-off's, in `build/reports/paths/` |

`build/` is never committed. Each stage saves its database there, and `make` rebuilds
every result from the committed files.

## Documents

The specification is `doc/spec.rst`, with the ports and word formats in
`doc/interface.rst`, the review table in `doc/design_review.rst`, the integration notes
in `doc/integration.rst` and the test plan in `doc/test_plan.rst`. Each unit has its own
section: `doc/front_end.rst`, `doc/detector.rst`, `doc/equalizer.rst`,
`doc/channel_decoding.rst`, `doc/viterbi.rst`, `doc/memory_bist.rst`,
`doc/physical.rst` and `doc/power_grid.rst`.
