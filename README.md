# bdec

bdec is the GSM/EDGE blind-modulation burst decoder of a 12-carrier base-station
receiver. It takes every uplink burst of 12 carriers and 8 timeslots from the digital
front end, finds each burst's modulation (GMSK or 8PSK), equalizes it into 4-bit soft
bits, deinterleaves the four bursts of a radio block, decodes CS-1 to CS-4 and MCS-1 to
MCS-9 with a 64-state Viterbi decoder and sends each checked block on a 32-bit
valid/ready stream. It is one flat block in IHP SG13G2 with a 117 MHz core clock, a
26 MHz front-end clock and 14 SRAM macros. Release 2.0 is the 117 MHz grade, and
releases 1.0 and 1.1 are the 104 MHz grade of the same block in the same outline.

![Routed layout](runs/routed.png)

The picture shows the routed block of release 2.0 (run 58 in `runs/`) without its supply:
deinterleave macros along the north edge and back to back in the middle, burst buffers
along the south edge, the logic in the two bands between them, and fill cells in grey.

## Release 2.0

Release 2.0 is commit cf34ba4. Its core clock `clk` runs at 117 MHz (8.547 ns, 9 times
the 13 MHz reference), set once as the target period of `clk` in `design.json`, from
which the constraints of every mode and the synthesis take it. Everything else that the
specification fixes holds as in release 1.1: `fe_clk` at 26 MHz, scan shift at 25 MHz,
the margins, the port budgets in nanoseconds, the die of 3,765.60 x 2,362.50 um with its
pin sides and taps, and the cycle budgets of the 104 MHz grade. The RTL freeze is commit
6c7e6f6.

Run 56, `make signoff RECORD=1 NUM_CORES=14` in a clean clone with an empty build folder,
an empty `HOME` and the locked limits beside it, built the layout and gave SIGNOFF PASS,
but its strict antenna deck marked two gates at cumulative ratios of 200.0 and 200.9 and
one macro input held by +0.0286 ns, under the +0.050 ns that review R6 asks at every macro
input. The third ECO round was mended for both (*Run record: release 2.0*, section 3), and
run 58 ran the last round again on run 56's build at cf34ba4: SIGNOFF PASS with 29 checks,
`lock` and the locked bench among them, and the project's own steps 9 of 9 (2,396 s). The
release bars on run 58's build at the record commit cd4c025 (run 59) give SIGNOFF PASS with
30 checks, `record` among them. The stages before the rounds were not run again after
8796714, and the commits since then change only the ECO rounds, reports and documents.

What changed since release 1.1, and why:

- Three register stages cut the three kinds of long path that fell 0.69 to 0.83 ns short
  of 8.547 ns on the 104 MHz layout: a decision register between the blind detector and
  the equalizer's tap table, the puncturing period, MCS-6 rule and segments decoded into
  registers when a block is loaded, and a copy of the code selection in each of the 16
  add-compare-select state groups, loaded before the recursion starts, so that the
  recursion itself stays one cycle (*bdec Specification*, section 6.3). The decision
  cycle ends each burst one cycle later. The output stream of the bench is unchanged.
- Six assertions check the array writes whose index could pass its range (*bdec Design
  Review*, section 3.1), and a seventh holds each code copy equal to its source. Each was
  seen to fail once with its bound lowered.
- The flow places the SRAM input diodes itself at the end of global routing, wherever
  the strict antenna estimate of an input reaches 90, so the layout needs no antenna ECO
  (*bdec Physical Design*, section 9).
- The clock branch buffers of each trunk repeater stand in a column, one per row, so that
  each Metal1 rail beside the clock root feeds two or three of them. At 117 MHz the VSS
  rail there would otherwise have carried the whole of the 70% current density limit
  (*bdec Power Grid*, section 6).
- `make signoff` runs the strict antenna deck and the sustained workload's power run
  beside the sign-off run, and judges the grid of both peak workloads.
- The ECO rounds name their macro output buffers by round, since a repeated name had
  stopped the second round. The last round repairs setup by sizing alone, puts a delay
  cell in front of each macro input under the hold margin on the extraction, and checks
  antennas against 95% of the cumulative limit, since the strict deck reads slightly more
  than the router's check.
- Unit benches of the level and reset synchronizers catch the two new mutant survivors at
  the modules' own ports (*bdec Test Plan*, section 9.1).

Release 1.1 (522d0b4) is still built from its commit with `make signoff`, which builds
the release 1.0 layout and its antenna ECO. Release 1.0 is built from 67e18f8.

## Targets and measured figures

The targets of the specification are listed below against the figures of release 2.0
(run 58 at cf34ba4) and of release 1.1 (run 48 at 522d0b4). Each figure names its run in
`runs/`.

| Target | Specification | Release 2.0, run 58 | Release 1.1, run 48 | State |
|---|---|---|---|---|
| Core clock | 117 MHz (8.547 ns), slow corner, 5% OCV, 0.3 ns setup uncertainty | +0.0989 ns in `bist`, +0.0992 ns in `func` at slow (`out_ready` to `u_out_stream/out_data[3]`); `shift` +3.70 ns | +0.237 ns at 9.615 ns | met |
| Hold | at slow and fast, 50 ps uncertainty | +0.0503 ns at fast in every mode (`u_block_decoder/walk_index[0][1]`), +0.0964 ns at slow | +0.0498 ns at fast | met |
| Hold at macro inputs (review R6) | +0.050 ns after the last ECO | +0.0517 ns worst at fast (`u_di3` `A_DIN[20]`); 0.0286 ns in run 56 before the fix | +0.0498 ns | met |
| Macro clock lead (review R6) | 0.75 to 0.9 ns at slow, never lagging | 36 of 36 macro clock pins in the window at slow, none lagging at slow or fast | 35 of 36 | met |
| Burst interval | `burst_cycles` at most 5,000 | 2,938 cycles | 2,938 | met |
| Block interval | `block_cycles` at most 5,000 | 2,945 cycles | 2,945 | met |
| Block-ending timeslot | `timeslot_cycles` at most 59,904 | 39,040 cycles | 39,032 | met |
| Size | about 32,000 cells; at most 48,000 logic cells | 43,304 logic cells (sign-off's count), 48,558 cells from synthesis, 64,645 placed | 44,641 logic, 50,251 in all | size goal met, 1.35 times the estimate |
| Outline | frozen die of 3,765.60 x 2,362.50 um | as frozen, 55.9% utilization (1.236 mm2 of cells) | 56.0% | met |
| Pins, layers, scan | as specified; 8 chains | as specified; shift through every chain passes on the final netlist | same | met |
| Clock slew | 150 ps at typical | 107.6 ps worst, every mode | 108.7 ps | met |
| Static IR drop | 24 mV per rail at 1.25 times peak | memory BIST 134.76 mW: 5.36 mV VDD and 6.04 mV VSS, 6.70 and 7.55 mV at 1.25 times; sustained 31.18 mW: 3.65 and 4.54 mV at 1.25 times | 8.37 and 9.73 mV at 1.25 times | met |
| Current density | 70% of the LEF DC limit | worst wire 39.3% of the target (VSS Metal1), vias 10.1%; taps 21.7 to 33.6 mA, 140.4 mA in all, at 1.25 times BIST | 88.9%, vias 18.8% | met |
| Antenna, strict deck | cumulative ratio at most 200 with a diode counted only where the metal reaches it | 0 markers, with no antenna ECO (32 markers on 8 gates in run 56) | 0 after the ECO | met |
| Clock wires in the ECO rounds | untouched unless edited | 255, 218 and 135 clock nets rewired without an edit in rounds 1 to 3 | 284, 244, 126 | open |
| Coverage | 90% of lines and branches | 99.19% and 98.75% | 99.18% and 98.73% | met |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 16 of 20 | 28 of 30 and 16 of 20 | met, 7 survivors listed |
| DRC and LVS | no marker; LVS clean | 0 markers (590 rules); LVS passes | same | met |
| Sign-off | SIGNOFF PASS | run 58: 29 checks pass, own steps 9 of 9; run 59 release bars: 30 checks pass | run 48 and 49: pass | met |

## Status

Release 2.0 signs off at its commit. The flow's final extraction gives sign-off's worst
slack in every mode and corner to 0.1 ps (`make path-report` on run 58's build).

Open items, each a row of `signoff/pending`:

- `lock_cells`: the locked planned size of 64,000 cells is twice the specification's
  32,000. A goal in `signoff/bdec.toml` holds the logic cells to 48,000 instead; synthesis
  gives 43,304 by sign-off's count (run 58), 1.35 times the estimate, at three lanes.

Not applied or not checked:

- The kit's extra DRC rules, which the release bars leave out above 10,000 cells, were not
  run.
- The stages from synthesis to detailed routing were run once, at 8796714 (run 56), and not
  again at cf34ba4; the later commits change only the ECO rounds, reports and documents.
- The reasons given for the seven mutant survivors rest on reading the RTL. Unit benches
  catch two of them at the modules' ports; the locked top-level bench still does not.

Weaknesses found and not mended:

- The ECO rounds still give new wire to clock nets that they did not edit (255, 218 and 135
  in run 58, `make clock-wires` fails on them). A way to hold those wires exists
  (`flow/clock_wires.tcl`) but is not in the rounds, since its only trial did not converge
  (*bdec Physical Design*, section 7.1).
- The SRAM diode threshold of the global route stage (estimate 90) was fitted to the
  release 1.1 layout, and the last round's 95% antenna limit rests on the two gates of
  run 56.
- A front-end reset seen in the decision cycle closes a burst's block as incomplete where
  the 104 MHz RTL wrote it (review finding G2); no bench run sweeps that case.
- The worst setup path at slow is the `out_ready` input budget (+0.099 ns).
- Sign-off's power counts the SRAM enables as independent pins. Counted by access, memory
  BIST is about 172 mW rather than 134.76 mW, which scales to about 9.6 mV on VSS and
  42.9 mA at the largest tap at 1.25 times, still inside the limits (an estimate, *bdec
  Power Grid*, section 5.0).

## Hand-off

After `make signoff`, `make handoff` writes the hand-off views into `build/handoff/` and
reads each back in OpenROAD: the GDS as judged, an abstract LEF with the ten TopMetal2
supply taps as `VDD` and `VSS` pins, Liberty models of `func` at slow, typical and fast at
117 MHz (one corner a session), the final netlist with and without supply pins, the SPEF of
the three RC corners, an SDC of each mode that sources no tool file, and the IR drop and
current density reports of both peak workloads (`make grid-report`). No view is committed.
On run 58's build every view was built and read back (40 files). *bdec Integration Notes*
gives the outline, pins, taps, clocks, budgets, resets, test access and known weaknesses.

## Building and testing

The project needs the tools of its machine: `signoff` (the sign-off command, which the
project configures in `signoff/` and never copies or wraps), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 kit (`$PDK_ROOT`) and Python 3 with NumPy.
`imagemagick` (a Debian package) reduces the layout picture.

| Command | What it does |
|---|---|
| `bash .ci/run` | installs what CI needs and runs `make ci` |
| `make ci` | the test command: test cases against their generator, lock, design, bench, coverage and mutants (6 threads), the unit benches (the synchronizer benches among them), and beside them synthesis to placement (8 threads), the floorplan and scan check, and the early sign-off of the placed database |
| `make cases` | regenerates `tests/cases/` from the reference model in `model/` |
| `make bench` | the top-level bench on the RTL through `signoff` |
| `make place` | synthesis (ORFS), floorplan, power grid, scan and placement under `build/flow/` |
| `make gds` | clock tree, global and detailed route, ECO on extracted parasitics, final database and GDS |
| `make scan-sim`, `make xcheck` | scan shift through every chain, and the four-state reset check |
| `make picture` | the layout picture in `runs/` |
| `make routed-picture` | the routed layout picture in `runs/` |
| `make signoff` | the whole flow to GDS, with the SRAM input diodes placed at global route, then the whole sign-off run and the project's own checks, the strict antenna deck among them, on the flow's final layout (`build/flow/`); `RECORD=1` renews `runs/signoff.csv`, and `RELEASE=1` applies the release bars, under which an open item fails |
| `make handoff` | after `make signoff`: the hand-off views in `build/handoff/` (GDS, abstract LEF, Liberty at slow, typical and fast, netlists with and without supply pins, SPEF, a standalone SDC of each mode, the grid reports), each read back in OpenROAD |
| `make grid-report` | after `make signoff`: drop, tap currents, current density per layer and drop maps of both peak workloads in `build/handoff/grid/` |
| `make path-report` | after `make signoff`: worst paths, hold at every macro input, clock insertion, and the flow's own slack beside sign-off's, in `build/reports/paths/` |
| `make path-clock-report` | the clock arrival at register and macro clock pins of both clocks in every mode at slow, typical and fast, on the final stage's extraction, in `build/reports/paths/clock_arrival.txt` |
| `make clock-wires` | the wire and pins of every clock net in each routed stage, compared stage to stage; fails where a clock net changed wire without an edit |
| `make antenna-strict` | the strict copy of the kit's antenna deck, written into `build/antenna/` from the kit's deck, on the ECO's GDS (`ANTENNA_GDS=` another); fails on any marker |

`build/` is never committed. Each stage saves its database there, and `make` rebuilds
every result from the committed files.

## Documents

The specification is `doc/spec.rst`, with the ports and word formats in
`doc/interface.rst`, the review table in `doc/design_review.rst`, the integration notes
in `doc/integration.rst` and the test plan in `doc/test_plan.rst`. Each unit has its own
section: `doc/front_end.rst`, `doc/detector.rst`, `doc/equalizer.rst`,
`doc/channel_decoding.rst`, `doc/viterbi.rst`, `doc/memory_bist.rst`,
`doc/physical.rst` and `doc/power_grid.rst`.
