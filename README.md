# bdec

bdec is the GSM/EDGE blind-modulation burst decoder of a 12-carrier base-station
receiver. It takes every uplink burst of 12 carriers and 8 timeslots from the digital
front end, finds each burst's modulation (GMSK or 8PSK), equalizes it into 4-bit soft
bits, deinterleaves the four bursts of a radio block, decodes CS-1 to CS-4 and MCS-1 to
MCS-9 with a 64-state Viterbi decoder and sends each checked block on a 32-bit
valid/ready stream. It is one flat block in IHP SG13G2 with a 117 MHz core clock, a
26 MHz front-end clock and 14 SRAM macros. Release 2.0 is the 117 MHz grade, and
releases 1.0 and 1.1 are the 104 MHz grade of the same block in the same outline.
Release 2.1 is the same grade with its sustained power cut by clock gating and four
defects at the ports mended. Release 2.2 is release 2.1 with its TopMetal2 edge straps
drawn as two bars each, within the kit's width for metal without slits; it is the
present release.

![Routed layout](runs/routed.png)

The picture shows the routed block of release 2.2 (run 71 in `runs/`) without its supply:
deinterleave macros along the north edge and back to back in the middle, burst buffers
along the south edge, the logic in the two bands between them, and fill cells in grey.

## Release 2.2

Release 2.2 mends the supply grid of release 2.1 and changes nothing else: the RTL
(freeze 712b033) and every flow script but the grid's are those of release 2.1, and signals
do not use TopMetal2. Each
40 um TopMetal2 edge strap was one shape, wider than the 30 um that the kit allows
TopMetal2 without slits (rule Slt.c.TM2 of the kit's extra rules). `flow/pdn.tcl` now
draws each as two bars of 17.5 um with a 5 um slot in the same 40 um band (f7717e4), the
slot being the kit's space beside a wide line (TM2.bR). Taps, notches, mesh and
TopMetal1 straps stay where they were, and the tap pins cross both bars.

- Run 71: `make signoff RECORD=1 NUM_CORES=14` at f7717e4 in a clean clone with an empty
  build folder, an empty `HOME` and the locked limits beside it gives SIGNOFF PASS with 29
  checks (13,907 s on this machine). Setup (+0.121 ns), hold (+0.0446 ns), power, cell
  area, the macro clock lead and the clock-wire counts equal run 68's; `runs/signoff.csv`
  is unchanged. The project's own steps pass 10 of 11 (`make clock-wires` fails, see
  Status).
- Run 74: the release bars (`make signoff RELEASE=1 NUM_CORES=8`) on run 71's build give
  SIGNOFF PASS with 30 checks, `record` among them (3,185 s); own steps 10 of 11 again.
- Run 73: the kit's extra rules on the whole of run 71's GDS (`signoff run
  signoff/bdec_extra.toml -j 14 --only drc`): drc passes with no marker (9,008 s). Release
  2.1's GDS gave 9 markers of Slt.c.TM2 there (run 69).
- CI (`.ci/run` in a clean clone of 2aa33ac with an empty `HOME`): 7 of 7 steps in
  1,591 s, beside runs 73 and 74.
- Drop at 1.25 times memory BIST: 5.58 mV on VDD and 6.23 mV on VSS (5.47 and 6.12 in
  run 66); largest tap 29.43 mA; worst TopMetal2 element 3.0% of its DC limit
  (*bdec Power Grid*, section 5.8).
- The kit's decks on nine windows cut from run 71's GDS around every end, notch and tap
  of the edge straps (`scripts/clip_gds.py`; the kit's `run_drc.py`, main and extra
  rules, density left out): no marker of any slit or TopMetal2 rule. The windows give
  9,013 markers of 53 other rules, every one within 0.5 um of a window's cut edge, where
  the cut leaves parts of vias and cells, and none further inside. The same window of the south edge
  with its slots filled in gives 2 markers of Slt.c.TM2.
- *Run record: release 2.2* gives the runs and commands.

## Release 2.1

Release 2.1 is commit aba2c15, with the RTL freeze at 712b033. It cuts the power of the
sustained MCS-9 workload on four carriers by the power plan of *bdec Specification*,
section 3.4, and mends three defects seen at the ports, with the ports, the cycle budgets
and the timing of release 2.0 unchanged.

Run 66 was `make signoff RECORD=1 NUM_CORES=14` at 6bd646f in a clean clone with an empty
build folder, an empty `HOME` and the locked limits beside it: SIGNOFF PASS with 29
checks, `lock`, the locked bench and `rtl` among them (6,127 s). Its hold at three write
inputs of `u_bb3` was under review R6's +0.050 ns, because the third ECO round read that
hold before its clock lead trim. Commit aba2c15 moves the read after the trim, and run 68
ran the third round again on a copy of run 66's build (the stages before it unchanged):
SIGNOFF PASS with 29 checks, hold +0.0446 ns at the one macro input still under the
margin (3,073 s). The release bars on run 68's build at f79ba30 (run 70) give SIGNOFF PASS with 30
checks, `record` among them. The
project's own steps pass 10 of 11: `make clock-wires` fails (see Status). *Run record:
release 2.1* gives the runs.

The power of release 2.1 against release 2.0 (run 60, built again from cf34ba4) is
listed below. Sign-off's figures are at the typical corner on the final netlist and
extraction, over the bench's sustained window (78,101 to 3,914,563 ns in both runs) and
over the no-burst stretch after it (to 3,948,000 ns).

| Figure | Release 2.0, run 60 | Release 2.1, run 68 | Target |
|---|---|---|---|
| Sustained workload, sign-off's `power_mw` | 31.18 mW | 13.78 mW (44.2%) | at most 24.94 mW, met |
| Energy in the window, `workload_energy_nj` | 119,612 nJ | 52,868 nJ (44.2%) | at most 95,690 nJ, met |
| Clock group | 15.26 mW | 5.30 mW | |
| Sequential group | 11.94 mW | 4.69 mW | |
| Combinational group | 3.58 mW | 3.64 mW | |
| Macro group | 0.40 mW | 0.15 mW | |
| Internal, switching, leakage | 21.47, 9.68, 0.028 mW | 9.04, 4.72, 0.029 mW | |
| No-burst stretch | 21.44 mW | 3.07 mW | |
| Memory BIST on all 14 macros | 134.76 mW (run 58) | 118.27 mW | |

What changed since release 2.0, and why:

- Power (*bdec Specification*, section 3.4): every unit has a unit gate, open only while
  it has work, and register groups that loaded in every cycle load only with their valid.
  The tree puts each gate at the head of its branch except where its enable comes from an
  input port or has under 3.5 ns of ideal setup slack. The macro port clocks run behind
  gates enabled by the port's registered access, and the macro BIST clock pins take the
  gated BIST clock.
- A front-end reset drops the record of a finished burst that the block tracker has not
  taken (*bdec Interface*, section 6.2). A record that waited across the reset had taken
  the reader's burst count below zero, after which no record left until the next reset.
- The type 3 header takes part in the choice between CS-4 and MCS-1 to MCS-4, which share
  one stealing code (*Channel decoding*, sections 3.1 and 3.5). A clean MCS-1 to MCS-4
  block whose hard bits passed the CS-4 check, about one in 65,536, had left as a false
  CS-4 block marked good.
- The block decoder takes a bank read only with the valid bit of its request, so no
  power-up value reaches a bank or a check.
- The constant bits of the header and GMSK burst positions are written as constants, so
  the register proof (`rtl`) matches every register.
- A port bench of `bdec` (`tests/unit/top`, run by `make unit`) holds the three defects'
  cases at three, four and eight lanes and from 48 random power-up states. Each of its
  tests fails on the RTL before the mends.
- CI counts its steps by name, and `make unit` runs every folder before its verdict.

Release 2.0 (cf34ba4, RTL freeze 6c7e6f6, sign-off runs 58 and 59) is still built from
its commit with `make signoff`, and so are releases 1.1 (522d0b4) and 1.0 (67e18f8). The
ECO scripts that only release 1.1 needs stay in `eco/`, outside CI, and run at 522d0b4.

## Targets and measured figures

The targets of the specification are listed below against the figures of release 2.2
(run 71 at f7717e4, from an empty build folder), release 2.0 (run 58 at cf34ba4) and
release 1.1 (run 48 at 522d0b4). Each figure names its run in `runs/`; the state column
is that of release 2.2. Release 2.1's figures (run 68) equal release 2.2's except the drop,
the tap currents and the extra DRC rules.

| Target | Specification | Release 2.2, run 71 | Release 2.0, run 58 | Release 1.1, run 48 | State |
|---|---|---|---|---|---|
| Sustained power | at most 80% of release 2.0's 31.18 mW and 119,612 nJ | 13.78 mW, 52,868 nJ | 31.18 mW | 28.53 mW at 104 MHz | met |
| Core clock | 117 MHz (8.547 ns), slow corner, 5% OCV, 0.3 ns setup uncertainty | +0.121 ns in `bist` and `func` at slow | +0.0989 ns | +0.237 ns at 9.615 ns | met |
| Hold | at slow and fast, 50 ps uncertainty | +0.0446 ns at fast (`u_bb3` `A_DIN[1]`) | +0.0503 ns | +0.0498 ns | met |
| Hold at macro inputs (review R6) | +0.050 ns after the last ECO | +0.0446 ns at fast at `u_bb3` `A_DIN[1]`, the one input under the margin, as in run 68 | +0.0517 ns | +0.0498 ns | open |
| Macro clock lead (review R6) | 0.75 to 0.9 ns at slow, never lagging | 35 of 36 in the window; `u_tb` `A_BIST_CLK` at 0.749 ns; none lags | 36 of 36 | 35 of 36 | open (1 ps) |
| Burst interval | `burst_cycles` at most 5,000 | 2,938 | 2,938 | 2,938 | met |
| Block interval | `block_cycles` at most 5,000 | 2,945 | 2,945 | 2,945 | met |
| Block-ending timeslot | `timeslot_cycles` at most 59,904 | 39,040 | 39,040 | 39,032 | met |
| Size | about 32,000 cells; at most 48,000 logic cells | 43,510 logic cells (sign-off's count), 48,703 from synthesis, 65,795 placed | 43,304, 48,558, 64,645 | 44,641 logic | size goal met |
| Outline | frozen die of 3,765.60 x 2,362.50 um | as frozen, 56.2% (1.261 mm2 of cells) | 55.9% | 56.0% | met |
| Pins, layers, scan | as specified; 8 chains | as specified; shift through every chain passes | same | same | met |
| Clock slew | 150 ps at typical | 119.6 ps | 107.6 ps | 108.7 ps | met |
| Static IR drop | 24 mV per rail at 1.25 times peak | memory BIST 118.27 mW: 5.58 mV VDD, 6.23 mV VSS at 1.25 times; sustained 13.78 mW: 2.05 and 2.72 mV | 6.70 and 7.55 mV | 8.37 and 9.73 mV | met |
| Current density | 70% of the LEF DC limit | worst wire 27.8% of the target (VDD Metal1), vias 5.6%; taps up to 29.43 mA at 1.25 times BIST | 39.3%, 10.1% | 88.9%, 18.8% | met |
| Antenna, strict deck | cumulative ratio at most 200 | 0 markers | 0 | 0 | met |
| Clock wires in the ECO rounds | untouched unless edited | 328, 254 and 172 clock nets rewired without an edit | 255, 218, 135 | 284, 244, 126 | open |
| Coverage | 90% of lines and branches | 99.21% and 98.17% | 99.19% and 98.75% | 99.18% and 98.73% | met |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 15 of 20 | 27 and 16 | 28 and 16 | met, 8 survivors |
| RTL proof (`rtl`) | every register proved against the RTL | pass; 6 of 31,753 points rest on 20,000 random cycles | pass | pass | met |
| DRC and LVS | no marker; LVS clean | 0 markers of the main rules; LVS passes; extra rules: no slit or TopMetal2 marker, and none away from the cut edges, in nine windows of the edge straps (run 72); the whole GDS under the extra rules: 0 markers (run 73) | main rules: 0; extra rules: Slt.c.TM2 on every edge strap (run 69 found 9 markers on release 2.1's GDS, the same grid) | same as 2.0 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (run 71), release bars pass (run 74); own steps 10 of 11 | PASS (runs 58, 59) | PASS | met, own steps open |

## Status

Release 2.2 gives SIGNOFF PASS. What stays open, with its figure:

- Hold at `u_bb3` `A_DIN[1]` is +0.0446 ns at fast, under review R6's +0.050 ns. The
  third ECO round read +0.023 ns there after its trim and gave the input a delay cell of
  0.096 ns, so sign-off reads about 0.07 ns less hold there than the flow's reading
  predicts. The cause was not found.
  Sign-off's own hold check, which holds 50 ps of uncertainty, passes.
- `u_tb` `A_BIST_CLK` leads its collar by 0.749 ns at slow, 1 ps under review R6's lead
  window (35 of 36 pins inside it).
- The ECO rounds give new wire to clock nets that they did not edit (328, 254 and 172),
  and `make clock-wires`, a step of `make signoff`, fails on them. A way to hold those
  wires exists (`flow/clock_wires.tcl`) but is not in the rounds, since its only trial did
  not converge (*bdec Physical Design*, section 7.1).
- The SRAM diode threshold of the global route stage (estimate 90) and the last round's
  95% antenna limit were not derived again. On run 66 the worst estimate after the diodes
  is 156.3, and the strict deck finds 0 markers on runs 66, 68 and 71.
- At the tree stage of run 66 the worst path (`u_block_decoder/step[4]` to `walking`)
  ran through a chain of 28 `rebuffer` cells that the stage's setup repair had strung
  on it, -0.402 ns. The first ECO round's repair recovered it (-0.630 to -0.006 ns over
  the round), and no change was made for it.
- `make path-report` failed on run 66's build because it demanded an `fe_clk` arrival
  at the macros in `shift`, where `test_mode` shuts every macro port gate; the summary now
  expects none there. It was run again on the same sessions, not as a whole.

Open items, each a row of `signoff/pending`:

- `lock_cells`: the locked planned size of 64,000 cells is twice the specification's
  32,000. A goal in `signoff/bdec.toml` holds the logic cells to 48,000 instead; synthesis
  gives 43,510 by sign-off's count (run 68), 1.36 times the estimate, at three lanes.

Not applied or not checked:

- The reasons given for the mutant survivors rest on reading the RTL. Unit benches catch
  two of them at the modules' ports; the locked top-level bench still does not.
- An MCS-1 to MCS-4 block that passes the CS-4 check and then fails its own header or data
  check has no test, since it cannot be built without noise that also changes its hard
  bits; two CS-4 cases cover the same branch of the RTL.

Weaknesses found and not mended:

- A front-end reset seen in the decision cycle closes a burst's block as incomplete where
  the 104 MHz RTL wrote it (review finding G2); no bench run sweeps that case.
- In Verilator a reset held low from time 0 acts only at the first clock edge, so the
  power-up benches start their clocks before they assert the resets. With the resets
  asserted from time 0, checks in the SRAM wrappers and several units fired at the first
  edge from random initial states.
- Sign-off's power counts the SRAM enables as independent pins. Counted by access, memory
  BIST is about 155 mW rather than 118.27 mW (an estimate, *bdec Power Grid*, section 5.7).

## Hand-off

After `make signoff`, `make handoff` writes the hand-off views into `build/handoff/` and
reads each back in OpenROAD: the GDS as judged, an abstract LEF with the ten TopMetal2
supply taps as `VDD` and `VSS` pins, Liberty models of `func` at slow, typical and fast at
117 MHz (one corner a session), the final netlist with and without supply pins, the SPEF of
the three RC corners, an SDC of each mode that sources no tool file, and the IR drop and
current density reports of both peak workloads (`make grid-report`). No view is committed.
On run 71's build at f7717e4 every view was built and read back (40 files, 1,128 s). *bdec Integration Notes*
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
| `make ci` | the test command: test cases against their generator, lock, design, bench, coverage and mutants (6 threads), the unit benches (the synchronizer benches and the port bench of `bdec` among them), and beside them synthesis to placement (8 threads), the floorplan and scan check, and the early sign-off of the placed database |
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
