# bdec

bdec is the GSM/EDGE blind-modulation burst decoder of a 12-carrier base-station
receiver. It takes every uplink burst of 12 carriers and 8 timeslots from the digital
front end, finds each burst's modulation (GMSK or 8PSK), equalizes it into 4-bit soft
bits, deinterleaves the four bursts of a radio block, decodes CS-1 to CS-4 and MCS-1 to
MCS-9 with a 64-state Viterbi decoder and sends each checked block on a 32-bit
valid/ready stream. It is one flat block in IHP SG13G2 with a 104 MHz core clock, a
26 MHz front-end clock and 14 SRAM macros.

![Routed layout](runs/routed.png)

The picture shows the routed block of release 1.1 (run 48 in `runs/`) without its supply:
deinterleave macros along the north edge and back to back in the middle, burst buffers
along the south edge, the logic in the two bands between them, and fill cells in grey.

## Release 1.1

Release 1.1 is commit 522d0b4: the layout of release 1.0 with an `sg13g2_antennanp` diode
at 81 SRAM inputs, added by a scripted ECO on the routed database of release 1.0. The
RTL (that of e1c7627), constraints and flow are those of release 1.0, so `make` builds the
release 1.0 database first (`build/flow/6_final.odb`) and the ECO stage (`eco/`) writes
`build/eco/`, from which the GDS, sign-off and hand-off are taken. Run 48, `make signoff
RECORD=1 NUM_CORES=12` in a clean clone of 522d0b4 with an empty build folder, an empty
`HOME` and the locked limits beside it, gives SIGNOFF PASS (30 checks pass, `lock`, `frozen`
and the RTL proof among them), and the project's own steps pass, 9 of 9 with the strict
antenna deck (15,076 s). The release bars on run 48's build at the record commit 84a6f02
(run 49) also give SIGNOFF PASS.

What changed since release 1.0, and why:

- A stricter copy of the kit's antenna deck, which counts a diode only where the metal up
  to the judged layer reaches it, marked gates inside `u_bb0` at a cumulative ratio of 274
  and inside `u_di1` at 207 against 200 on the release 1.0 GDS. The router's check adds
  the routed ratio alone and leaves out the macro pin's own ratio from its LEF, so neither
  the flow's repair nor sign-off saw them. Every SRAM input whose estimate reaches 100 now
  has a diode (81 on all 14 macros), and the deck gives 0 markers. No cell moved; 200 nets
  changed wire and the signal wire grew by 730 um (*bdec Physical Design*, section 9).
- `make antenna-strict` writes the strict copy of the deck into `build/` from the kit's
  own deck and runs it on the final GDS. It is an own step of `make signoff`.
- `make path-report` and `make path-clock-report` give the earliest, mean and latest
  clock arrival at register and macro clock pins for both clocks in every mode at slow,
  typical and fast (*bdec Integration Notes*, section 5.2).
- The array writes whose index can pass the range were listed (*bdec Design Review*,
  section 3.1). The RTL holds every one inside, so none needs a change. The mutant
  survivors were traced through the RTL (*bdec Test Plan*, section 9.1).

Release 1.0 is still built from its commit 67e18f8 with `make signoff`. At release 1.1,
`make gds` builds the same release 1.0 layout (run 48 reproduced its signal wire and via
count), and `make -f flow/flow.mk build/flow/6_final.gds` gives its GDS.

## Targets and measured figures

The targets of the specification are listed below against the figures of release 1.1,
run 48 at 522d0b4. Each figure names its run in `runs/`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 104 MHz (9.615 ns), slow corner, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.237 ns in `func` and `bist` at slow (`u_blind_detector/detect_fit_8psk[0]` to `u_equalizer/u_tap_table/difference[5]`); `shift` +5.29 ns | sign-off run 48, 522d0b4 | met |
| Hold | at slow and fast, 50 ps uncertainty | +0.0498 ns at fast in `func` and `bist` (`u_di1` `A_ADDR[6]`), +0.0503 ns in `shift` at fast, +0.0875 ns at slow, every mode | sign-off run 48 | met |
| Burst interval | `burst_cycles` at most 5,000 | 2,938 cycles | bench `workload`, sign-off run 48 | met |
| Block interval | `block_cycles` at most 5,000 | 2,945 cycles | bench `workload`, sign-off run 48 | met |
| Block-ending timeslot | `timeslot_cycles` at most 59,904 | 39,032 cycles | bench `full_load`, sign-off run 48 | met |
| Size | about 32,000 cells; at most 48,000 logic cells (1.5 times) | 44,641 logic cells, 50,251 in all, at three lanes | synthesis, run 48 | size goal met, 1.4 times the estimate |
| Outline | frozen: die at most 8,896,230 um2; 1.6:1, 56% utilization | die 3,765.60 x 2,362.50 um (8,896,230 um2), core 3,756.00 x 2,347.38 um, 56.0% routed (65,577 cells, 1.241 mm2) | sign-off goal and floorplan check, run 48 | met |
| Pins | sample stream west, output and test east | as specified | floorplan check on the final database, run 48 | met |
| Layers | signals Metal1 to TopMetal1, TopMetal2 supply only | as specified | floorplan check on the final database, run 48 | met |
| Scan | full scan, 8 chains (7 on `clk`, 1 on `fe_clk`) | 9,000 scan flops in 8 chains, shift through every chain passes on the final netlist | `make signoff`, run 48 | met |
| Clock slew | sign-off's bar: 150 ps at typical on every register clock pin | 108.7 ps worst (`u_burst_reader/absent_place[0]`), every mode | sign-off run 48 | met |
| Macro clock lead (review R6) | 0.75 to 0.9 ns at slow, never lagging | 35 of 36 macro clock pins in the window at slow; `u_di6/A_CLK` leads by 0.721 ns; none lags at slow or fast | final stage of the ECO, run 48 | not met by 0.029 ns at one pin |
| Static IR drop | 2% of 1.2 V (24 mV) per rail at 1.25 times peak | 7.78 mV (0.65%) on VSS and 6.69 mV on VDD at memory BIST power of 119.47 mW; 9.73 mV on VSS and 8.37 mV on VDD at 1.25 times | sign-off run 48 (`ir`), grid check | met |
| Current density | 70% of the LEF DC limit on every wire and via | worst wire 88.9% of the 70% limit (a VSS Metal1 rail beside the clock root), vias 18.8%; taps 19.3 to 29.8 mA, 124.45 mA in all against 124.45 mA from the power | grid check in run 48 | met |
| Antenna, strict deck | cumulative ratio at most 200 with a diode counted only where the metal reaches it | 0 markers (20 on release 1.0, worst 274.0) | own step of `make signoff`, run 48 (run 47 for release 1.0) | met |
| Coverage | 90% of lines and branches | 99.18% and 98.73% | sign-off run 48 | met |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 16 of 20 | sign-off run 48 | met |
| DRC and LVS | no marker, main and well rules; LVS clean | 0 markers (590 rules); LVS passes | sign-off run 48 | met |
| Flow parasitics | no net of the flow's SPEF unread | 0 STA-1648 and STA-1650 warnings in the ECO and final logs | `make signoff`, run 48 | met |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS: 30 checks pass, 4 not applicable (`rebuilt`, `levels`, `faults`, and `record`, which the run renewed); own steps 9 of 9 | sign-off run 48, 522d0b4 | met |

## Status

Release 1.1 signs off at its commit. The ECO moved no cell and resized none, and the
release 1.0 figures hold except where the detailed router of the ECO rerouted clock nets
beside the diode nets (*Run record: release 1.1*, section 3): hold at fast fell from
+0.0500 ns to +0.0498 ns at `u_di1` `A_ADDR[6]` (and `u_di0` `A_ADDR[7]` is at +0.0499
ns), and the lead of `u_di6/A_CLK` fell from 0.772 ns to 0.721 ns. Sign-off's hold bar,
with the 50 ps uncertainty inside, is met.

The release bars, `signoff run signoff/bdec_eco.toml --release` on run 48's build at the
record commit 84a6f02 (run 49), also give SIGNOFF PASS: 31 checks pass, `lock`, `frozen` and
`record` among them, with nothing open other than the pending row below.

Open items, each a row of `signoff/pending`:

- `lock_cells`: the locked planned size of 64,000 cells is twice the specification's
  32,000. A goal in `signoff/bdec.toml` holds the logic cells to 48,000 instead; synthesis
  gives 44,641 (run 48), 1.4 times the estimate, at three lanes, the count nearest the
  estimate.

Not applied or not checked:

- Six array writes whose index the RTL holds in range have no simulation check. The
  assertions for them change the synthesized netlist, which would rebuild the layout, so
  they wait for the next RTL change (*bdec Design Review*, section 3.1).
- The kit's extra DRC rules, which the release bars leave out above 10,000 cells, were not
  run.
- The reasons given for the six mutant survivors rest on reading the RTL, without a proof
  or a simulation of the sequences they name (*bdec Test Plan*, section 9.1). No new test
  catches any of them.

Weaknesses found and not mended:

- `u_di6/A_CLK` leads its registers by 0.721 ns at slow, 0.029 ns short of review R6's
  window, since the ECO rerouted its clock root (run 48).
- Hold at fast is met by +0.0498 ns (run 48), 0.2 ps under the flow's repair margin of
  +0.050 ns, at two macro address inputs.
- A VSS Metal1 rail beside the clock root carries 88.9% of the 70% current density limit
  at 1.25 times memory BIST power (run 48), the grid's smallest margin.
- The burst reader's wait constant can be raised by two cycles with no test noticing: the
  output words arrive later and the specification defines no cycle-exact schedule.
- Repair at global routing no longer reroutes repaired nets as it goes, and leaves the slow
  corner further from closure, which the ECO rounds must take up.

Timing here is that of one flat block, so flat timing across a hierarchy does not apply.
The sign-off power and drop are those of memory BIST, the larger peak: 119.47 mW (run 48)
against 28.53 mW (5.68 mV of drop on VDD and 7.11 mV on VSS at 1.25 times) for the
sustained MCS-9 workload on the same routed database. The clock tree estimates clock
wires with the platform's Metal5 figures, since the platform's clock figure had put long
branches up to 2.75 ns later than sign-off's extraction (run 22), and the ECO rounds trim
the macro clock leads on their own extraction.

## Hand-off

After `make signoff`, `make handoff` writes the hand-off views into `build/handoff/` and
reads each back in OpenROAD: the GDS as judged, an abstract LEF with the ten TopMetal2
supply taps as `VDD` and `VSS` pins, Liberty models of `func` at slow, typical and fast
(one corner a session), the final netlist with and without supply pins, the SPEF of the
three RC corners, an SDC of each mode that sources no tool file, and the IR drop and
current density reports of both peak workloads (`make grid-report`). No view is committed.
*bdec Integration Notes* gives the outline, pins, taps, clocks, budgets, resets, test
access and known weaknesses for the chip team. The views of run 48 come from the
signed-off database of release 1.1.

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
| `make gds` | clock tree, global and detailed route, ECO on extracted parasitics, final database and GDS of the release 1.0 layout |
| `make scan-sim`, `make xcheck` | scan shift through every chain, and the four-state reset check |
| `make picture` | the layout picture in `runs/` |
| `make routed-picture` | the routed layout picture in `runs/` |
| `make signoff` | the whole flow to GDS, with the SRAM input diodes placed at global route, then the whole sign-off run and the project's own checks, the strict antenna deck among them, on the flow's final layout (`build/flow/`); `RECORD=1` renews `runs/signoff.csv`, and `RELEASE=1` applies the release bars, under which an open item fails |
| `make handoff` | after `make signoff`: the hand-off views in `build/handoff/` (GDS, abstract LEF, Liberty at slow, typical and fast, netlists with and without supply pins, SPEF, a standalone SDC of each mode, the grid reports), each read back in OpenROAD |
| `make grid-report` | after `make signoff`: drop, tap currents, current density per layer and drop maps of both peak workloads in `build/handoff/grid/` |
| `make path-report` | after `make signoff`: worst paths, hold at every macro input, clock insertion, and the flow's own slack beside sign-off's, in `build/reports/paths/` |
| `make path-clock-report` | the clock arrival at register and macro clock pins of both clocks in every mode at slow, typical and fast, on the final stage's extraction, in `build/reports/paths/clock_arrival.txt` |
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
