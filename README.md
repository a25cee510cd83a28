# bdec

bdec is the GSM/EDGE blind-modulation burst decoder of a 12-carrier base-station
receiver. It takes every uplink burst of 12 carriers and 8 timeslots from the digital
front end, finds each burst's modulation (GMSK or 8PSK), equalizes it into 4-bit soft
bits, deinterleaves the four bursts of a radio block, decodes CS-1 to CS-4 and MCS-1 to
MCS-9 with a 64-state Viterbi decoder and sends each checked block on a 32-bit
valid/ready stream. It is one flat block in IHP SG13G2 with a 117 MHz core clock, a
26 MHz front-end clock and 14 SRAM macros. Release 2.0 is the 117 MHz grade, and
releases 1.0 and 1.1 are the 104 MHz grade of the same block in the same outline.
Release 2.1, the same grade with its sustained power cut by clock gating, is a candidate
that is not yet signed off (see below).

![Routed layout](runs/routed.png)

The picture shows the routed block of the release 2.1 candidate (run 64 in `runs/`) without its supply:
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

## Release 2.1 candidate: power recovery

Commit 1d50979 (RTL freeze c65c671) cuts the power of the sustained MCS-9 workload on four
carriers, the load that a receiver carries day and night, with the function, the ports,
the cycle counts and the timing of release 2.0 unchanged. Run 64, `make signoff RECORD=1
NUM_CORES=14` at that commit in a clean clone with an empty build folder, an empty `HOME`
and the locked limits beside it, gives the figures below. It is **not signed off**:
sign-off gives SIGNOFF FAIL with 28 checks passed and `rtl` failed (64 of 9,294 registers
whose next states the proof does not match against the RTL), and review R6's hold margin
at the macro inputs is missed at six write-port pins of `u_bb1`. Release 2.0 stays the
signed-off release until a new run at a corrected commit passes (*Run record: release 2.1
candidate*, sections 4 and 5).

The power of run 64 against release 2.0, built again from cf34ba4 (run 60), is listed
below. Sign-off's figures are at the typical corner on the final netlist and extraction,
over the bench's sustained window (78,101 to 3,914,563 ns in both runs) and over the
no-burst stretch after it (to 3,948,000 ns).

| Figure | Release 2.0, run 60 | Release 2.1 candidate, run 64 | Target |
|---|---|---|---|
| Sustained workload, sign-off's `power_mw` | 31.18 mW | 13.68 mW (43.9%) | at most 24.94 mW, met |
| Energy in the window, `workload_energy_nj` | 119,612 nJ | 52,487 nJ (43.9%) | at most 95,690 nJ, met |
| Clock group | 15.26 mW | 5.20 mW | |
| Sequential group | 11.94 mW | 4.67 mW | |
| Combinational group | 3.58 mW | 3.66 mW | |
| Macro group | 0.40 mW | 0.15 mW | |
| Internal, switching, leakage | 21.47, 9.68, 0.028 mW | 8.95, 4.71, 0.029 mW | |
| No-burst stretch | 21.44 mW | 2.97 mW | |
| SRAM counted by access (estimate) | 3.34 mW | 3.34 mW | |
| Memory BIST on all 14 macros | 134.76 mW (run 58) | 118.24 mW | |

What changed, and why (*bdec Specification*, section 3.4, which also gives the breakdown
of release 2.0's power by place):

- Half of release 2.0's sustained power went to registers and tree branches clocked while
  their unit had nothing to do: 6.58 mW of registers on the free clock and 5.83 mW of their
  trees. Every unit now has a unit gate, open only while it has work, and register groups
  that loaded in every cycle load only with the valid that goes with them. The block
  decoder's stage gate, open in every cycle in release 2.0, is open in 7.6%. Synthesis has
  112 clock gates against 65, and 43,176 logic cells against 43,317.
- Every gate stood at its registers, so its branch buffer, branch wire, balance delay cells
  and pin buffer toggled in every cycle (4.98 mW). The tree now puts each gate at the head
  of its branch, beside its trunk buffer, except a gate fed by an input port or with under
  3.5 ns of ideal setup slack on its enable (9 of 116); those parts fall to 0.40 mW.
- The macro port clocks run behind gates enabled by the port's registered access, and the
  macro BIST clock pins take the gated BIST clock, so their 32 branches stop when idle.
- The plan was reviewed by one reviewer with only the requirements and the plan (*bdec
  Design Review*, section 5, findings P1 to P8); the RTL held in the two serious cases, and
  the plan's text and the tree's rule for tight enables were corrected.
- `make signoff` also runs the no-burst stretch (`signoff/bdec_idle.toml`) and `make
  clock-wires`; `make gate-activity`, `power-breakdown`, `sram-access` and `power-estimate`
  report the gates' open shares and the power by place and unit.

## Targets and measured figures

The targets of the specification are listed below against the figures of the release 2.1
candidate (run 64 at 1d50979, not signed off), release 2.0 (run 58 at cf34ba4) and release
1.1 (run 48 at 522d0b4). Each figure names its run in `runs/`; the state column is that of
the release 2.1 candidate.

| Target | Specification | 2.1 candidate, run 64 | Release 2.0, run 58 | Release 1.1, run 48 | State |
|---|---|---|---|---|---|
| Sustained power | at most 80% of release 2.0's 31.18 mW and 119,612 nJ | 13.68 mW, 52,487 nJ | 31.18 mW | 28.53 mW at 104 MHz | met |
| Core clock | 117 MHz (8.547 ns), slow corner, 5% OCV, 0.3 ns setup uncertainty | +0.0868 ns in `bist` and `func` at slow | +0.0989 ns | +0.237 ns at 9.615 ns | met |
| Hold | at slow and fast, 50 ps uncertainty | +0.0287 ns at fast (`u_bb1` `A_DIN[14]`) | +0.0503 ns | +0.0498 ns | met |
| Hold at macro inputs (review R6) | +0.050 ns after the last ECO | +0.0287 ns at fast; 6 pins under the margin at fast, 4 at slow, all on `u_bb1`'s write port | +0.0517 ns | +0.0498 ns | open |
| Macro clock lead (review R6) | 0.75 to 0.9 ns at slow, never lagging | 36 of 36 in the window | 36 of 36 | 35 of 36 | met |
| Burst interval | `burst_cycles` at most 5,000 | 2,938 | 2,938 | 2,938 | met |
| Block interval | `block_cycles` at most 5,000 | 2,945 | 2,945 | 2,945 | met |
| Block-ending timeslot | `timeslot_cycles` at most 59,904 | 39,040 | 39,040 | 39,032 | met |
| Size | about 32,000 cells; at most 48,000 logic cells | 43,173 logic cells (sign-off's count), 48,316 from synthesis, 65,459 placed | 43,304, 48,558, 64,645 | 44,641 logic | size goal met |
| Outline | frozen die of 3,765.60 x 2,362.50 um | as frozen, 56.1% (1.254 mm2 of cells) | 55.9% | 56.0% | met |
| Pins, layers, scan | as specified; 8 chains | as specified; shift through every chain passes | same | same | met |
| Clock slew | 150 ps at typical | 123.9 ps | 107.6 ps | 108.7 ps | met |
| Static IR drop | 24 mV per rail at 1.25 times peak | memory BIST 118.24 mW: 6.68 mV VDD, 8.62 mV VSS at 1.25 times; sustained 13.68 mW: 2.17 and 2.68 mV | 6.70 and 7.55 mV | 8.37 and 9.73 mV | met |
| Current density | 70% of the LEF DC limit | worst wire 36.3% of the target (VDD Metal1), vias 7.7%; taps up to 29.5 mA at 1.25 times BIST | 39.3%, 10.1% | 88.9%, 18.8% | met |
| Antenna, strict deck | cumulative ratio at most 200 | 0 markers | 0 | 0 | met |
| Clock wires in the ECO rounds | untouched unless edited | 314, 222 and 140 clock nets rewired without an edit | 255, 218, 135 | 284, 244, 126 | open |
| Coverage | 90% of lines and branches | 99.20% and 98.24% | 99.19% and 98.75% | 99.18% and 98.73% | met |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 16 of 20 | 27 and 16 | 28 and 16 | met, 7 survivors listed |
| RTL proof (`rtl`) | every register proved against the RTL | 64 of 9,294 registers not matched | pass | pass | open |
| DRC and LVS | no marker; LVS clean | 0 markers of the main rules; LVS passes; extra rules: no result (run 65 unfinished) | same | same | met for the main rules |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 28 checks pass, `rtl` fails; own steps 9 of 11 | PASS (runs 58, 59) | PASS | open |

## Status

The release 2.1 candidate meets its power target but is not signed off. What stays open
for it, with its figure:

- `rtl` fails on 64 of 9,294 registers. Two RTL registers, `u_burst_reader.detector_base[0]`
  and `equalizer_base[0]`, load a constant 1 behind a clock gate with no reset, and
  synthesis made them constants, which the proof, starting the RTL register at either
  value, does not match; the 40 read-address registers of the burst buffers are formed
  from them. Commit 93f8615 writes bit 0 of both bases as the constant it is; the proof of
  that RTL against run 64's final netlist leaves 24 points, all bits of
  `u_block_decoder.u_read.place_position`, whose cause was not found. A further RTL change
  and a new run from an empty build folder are needed.
- Hold at six macro inputs of `u_bb1`'s write port is +0.0287 to +0.05 ns at fast, under
  review R6's +0.050 ns. The last ECO round reads hold on its own extraction and found only
  three inputs under the margin.
- The ECO rounds still give new wire to clock nets that they did not edit (314, 222 and 140),
  and `make clock-wires`, now a step of `make signoff`, fails on them.
- The kit's extra DRC rules (`signoff/bdec_extra.toml`, run 65 on run 64's GDS) had not
  finished after 105 minutes, when the session that ran them ended, and gave no result.
- The SRAM diode threshold (estimate 90) and the last round's 95% antenna limit were not
  derived again. On run 64 the worst estimate after the diodes is 174.3 and the strict deck
  finds 0 markers, so both held on this layout, but no new figure sets them.
- The no-burst stretch is the 33 us after the sustained window in run `workload`, the only
  stretch without bursts that the locked bench holds; it has no timeslot-end word (review
  finding P4).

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
