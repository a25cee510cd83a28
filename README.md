# bdec

bdec is the GSM/EDGE blind-modulation burst decoder of a 12-carrier base-station
receiver. It takes every uplink burst of 12 carriers and 8 timeslots from the digital
front end, finds each burst's modulation (GMSK or 8PSK), equalizes it into 4-bit soft
bits, deinterleaves the four bursts of a radio block, decodes CS-1 to CS-4 and MCS-1 to
MCS-9 with a 64-state Viterbi decoder and sends each checked block on a 32-bit
valid/ready stream. It is one flat block in IHP SG13G2 with a 104 MHz core clock, a
26 MHz front-end clock and 14 SRAM macros.

![Routed layout](runs/routed.png)

The picture shows the routed block of run 45 in `runs/` without its supply: deinterleave
macros along the north edge and back to back in the middle, burst buffers along the south
edge, the logic in the two bands between them, and fill cells in grey.

## Release 1.0

Release 1.0 is commit 67e18f8, with the RTL frozen at e1c7627. Run 45, `make signoff
RECORD=1 NUM_CORES=12` from a clean clone of 67e18f8 with an empty build folder, gives
SIGNOFF PASS, and the project's own steps pass. The commits after 67e18f8 add records and
documents, and let the path report read sign-off's pending-list items. The release bars,
`signoff run signoff/bdec.toml --release` on run 45's build with its record committed
(3159873, run 46), also give SIGNOFF PASS: 29 checks pass, `record` among them.

## Targets and measured figures

The targets of the specification are listed below against the figures of run 45. Each
figure names its run in `runs/`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 104 MHz (9.615 ns), slow corner, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.237 ns in `func` and `bist` at slow (`u_blind_detector/detect_fit_8psk[0]` to `u_equalizer/u_tap_table/difference[5]`); `shift` +5.29 ns (recovery), +5.54 ns (setup) | sign-off run 45, 67e18f8 | met |
| Hold | at slow and fast, 50 ps uncertainty | +0.050 ns at fast (`bist`, `u_di1` `A_BIST_ADDR[3]`), +0.050 ns in `func` at fast, +0.051 ns in `shift` at fast, +0.089 ns at slow, every mode | sign-off run 45 | met |
| Burst interval | `burst_cycles` at most 5,000 | 2,938 cycles | bench `workload`, sign-off run 45 | met |
| Block interval | `block_cycles` at most 5,000 | 2,945 cycles | bench `workload`, sign-off run 45 | met |
| Block-ending timeslot | `timeslot_cycles` at most 59,904 | 39,032 cycles | bench `full_load`, sign-off run 45 | met |
| Size | about 32,000 cells; at most 48,000 logic cells (1.5 times) | 44,641 logic cells, 50,251 in all, at three lanes | synthesis, run 45 | size goal met, 1.4 times the estimate |
| Outline | frozen: die at most 8,896,230 um2; 1.6:1, 56% utilization | die 3,765.60 x 2,362.50 um (8,896,230 um2), core 3,756.00 x 2,347.38 um, 56.0% routed (65,496 cells, 1.240 mm2) | sign-off goal and floorplan check, run 45 | met |
| Pins | sample stream west, output and test east | as specified | floorplan check on the final database, run 45 | met |
| Layers | signals Metal1 to TopMetal1, TopMetal2 supply only | as specified | floorplan check on the final database, run 45 | met |
| Scan | full scan, 8 chains (7 on `clk`, 1 on `fe_clk`) | 9,000 scan flops in 8 chains, shift through every chain passes on the final netlist | `make signoff`, run 45 | met |
| Clock slew | sign-off's bar: 150 ps at typical on every register clock pin | 108.7 ps worst (`u_burst_reader/absent_place[0]`), every mode | sign-off run 45 | met |
| Macro clock lead (review R6) | 0.75 to 0.9 ns at slow, never lagging | 36 of 36 macro clock pins in the window at slow on the final stage's extraction; none lags at fast | final stage, run 45 | met |
| Static IR drop | 2% of 1.2 V (24 mV) per rail at 1.25 times peak | 7.78 mV (0.65%) on VSS and 6.69 mV on VDD at memory BIST power of 119.47 mW; 9.73 mV on VSS and 8.37 mV on VDD at 1.25 times | sign-off run 45 (`ir`), grid check | met |
| Current density | 70% of the LEF DC limit on every wire and via | worst wire 88.9% of the 70% limit (a VSS Metal1 rail beside the clock root), vias 18.8%; taps 19.3 to 29.8 mA, 124.45 mA in all against 124.45 mA from the power | grid check in run 45 | met |
| Coverage | 90% of lines and branches | 99.18% and 98.73% | sign-off run 45 | met |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 16 of 20 | sign-off run 45 | met |
| DRC and LVS | no marker, main and well rules; LVS clean | 0 markers (590 rules); LVS passes | sign-off run 45 | met |
| Flow parasitics | no net of the flow's SPEF unread | 0 STA-1648 and STA-1650 warnings in the ECO and final logs | `make signoff`, run 45 | met |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS: 28 checks pass, 6 not applicable (`lock` in a clone without the locked limits beside it, `frozen`, `rebuilt`, `levels`, `faults`, and `record`, which the run renewed); own steps 8 of 8 | sign-off run 45, 67e18f8 | met |

## Status

The block signs off at the release commit. Run 43 had missed setup by 0.029 ns at
`u_equalizer/u_tap_table/entry_i[2]`, whose driver, an `sg13g2_o21ai_1` (the cell's only
size), drove 80 fF of wire with a 1.21 ns slew; the last ECO round had swapped gate inputs
on the path, which it timed on the old pins' wires. Since 7d46084 the last round takes no
pin swaps and buffers such a stage beside its driver, and the endpoint has +0.694 ns in
run 45. Run 44 tried the round on run 42's layout before the release run.

Since run 38 the outline is held by the specification's limits and placed as literal
figures, the tree builder's clone names no longer hide nets from the flow's own timing
(0 STA-1648 and STA-1650 warnings against 650), every array read of the RTL stays inside
its range or is asserted to (*bdec Test Plan*, section 10), and CI runs its groups side by
side. Hold at fast improved from +0.030 ns to +0.050 ns, and all 36 macro clock pins are
in the R6 window.

Open items, each a row of `signoff/pending`:

- `lock_cells`: the locked planned size of 64,000 cells is twice the specification's
  32,000. A goal in `signoff/bdec.toml` holds the logic cells to 48,000 instead; synthesis
  gives 44,641 (run 45), 1.4 times the estimate, at three lanes, the count nearest the
  estimate.

Not applied or not checked:

- Writes whose index can pass the range of their array were not examined.
- The kit's extra DRC rules, which the release bars leave out above 10,000 cells, were not
  run (run 46).

Weaknesses found and not mended:

- A stricter copy of the kit's antenna deck, which `signoff help closing` gives and the
  project ran by hand, marks a gate inside `u_bb0` at a ratio of 274 against 200 (and one
  inside `u_di1` at 207), with no diode reached by Metal3 (run 45). Sign-off's antenna
  check and the kit's own deck pass.
- Hold at fast is met by +0.050 ns (run 45), the smallest margin of the block.
- A VSS Metal1 rail beside the clock root carries 88.9% of the 70% current density limit
  at 1.25 times memory BIST power (run 45), the grid's smallest margin.
- Repair at global routing no longer reroutes repaired nets as it goes, and leaves the slow
  corner further from closure (-0.526 ns on the router's estimate against -0.318 ns in run
  38), which the ECO rounds must take up.

Timing here is that of one flat block, so flat timing across a hierarchy does not apply.
The sign-off power and drop are those of memory BIST, the larger peak: 119.47 mW (run 45)
against 28.53 mW (5.69 mV of drop) for the sustained MCS-9 workload on the same routed
database. The clock tree estimates clock wires with the platform's Metal5 figures, since
the platform's clock figure had put long branches up to 2.75 ns later than sign-off's
extraction (run 22), and the ECO rounds trim the macro clock leads on their own
extraction.

## Hand-off

After `make signoff`, `make handoff` writes the hand-off views into `build/handoff/` and
reads each back in OpenROAD: the GDS as judged, an abstract LEF with the ten TopMetal2
supply taps as `VDD` and `VSS` pins, Liberty models of `func` at slow, typical and fast
(one corner a session), the final netlist with and without supply pins, the SPEF of the
three RC corners, an SDC of each mode that sources no tool file, and the IR drop and
current density reports of both peak workloads (`make grid-report`). No view is committed.
*bdec Integration Notes* gives the outline, pins, taps, clocks, budgets, resets, test
access and known weaknesses for the chip team. The views of run 45 come from the
signed-off database.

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
