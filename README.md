# bdec

bdec is the GSM/EDGE blind-modulation burst decoder of a 12-carrier base-station
receiver. It takes every uplink burst of 12 carriers and 8 timeslots from the digital
front end, finds each burst's modulation (GMSK or 8PSK), equalizes it into 4-bit soft
bits, deinterleaves the four bursts of a radio block, decodes CS-1 to CS-4 and MCS-1 to
MCS-9 with a 64-state Viterbi decoder and sends each checked block on a 32-bit
valid/ready stream. It is one flat block in IHP SG13G2 with a 104 MHz core clock, a
26 MHz front-end clock and 14 SRAM macros.

![Routed layout](runs/routed.png)

The picture shows the routed block of run 32 in `runs/` without its supply: deinterleave
macros along the north edge and back to back in the middle, burst buffers along the south
edge, the logic in the two bands between them, and fill cells in grey.

## Targets and measured figures

The targets of the specification are listed below against the figures measured so far.
Each figure names the run in `runs/` and the commit that gave it. Run 29 took the RTL of
657b234, the frozen RTL, through the whole flow to GDS with the flow of 43fd636, and run 30
is `make signoff` on it. Run 32 repeated both ECO rounds and the final stage on run 29's
routed database with the lead trim of 2cc8d08, and run 33 is `make signoff` on that GDS.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 104 MHz (9.615 ns), slow corner, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.172 ns (`func` and `bist` at slow), +8.894 ns in `shift` | sign-off run 33, 2cc8d08 | met |
| Hold | at slow and fast, 50 ps uncertainty | +0.021 ns at fast and +0.037 ns at slow (`bist`, `u_di4` `A_BIST_ADDR[0]`), every mode | sign-off run 33, 2cc8d08 | met |
| Burst interval | `burst_cycles` at most 5,000 | 2,938 cycles | bench `workload`, sign-off run 33 | met |
| Block interval | `block_cycles` at most 5,000 | 2,945 cycles | bench `workload`, sign-off run 33 | met |
| Block-ending timeslot | `timeslot_cycles` at most 59,904 | 39,032 cycles | bench `full_load`, sign-off run 33 | met |
| Size | about 32,000 cells; at most 48,000 logic cells (1.5 times) | 43,409 logic cells, 48,725 in all, 9,008 flops, at three lanes | synthesis, run 29, 657b234 | size goal met, 1.4 times the estimate |
| Outline | 1.6:1, 56% utilization | core 3,756.00 x 2,347.38 um (die 3,765.60 x 2,362.50 um, `die_area_um2` 8,896,230), 55.9% routed (63,952 cells, 1.228 mm2) | run 32, 2cc8d08 | frozen |
| Pins | sample stream west, output and test east | as specified | floorplan check on the final database, run 33 | met |
| Layers | signals Metal1 to TopMetal1, TopMetal2 supply only | as specified | floorplan check on the final database, run 33 | met |
| Scan | full scan, 8 chains (7 on `clk`, 1 on `fe_clk`) | 9,000 scan flops in 8 chains, shift through every chain passes on the final netlist | `make signoff`, run 33 | met |
| Clock slew | sign-off's bar: 150 ps at typical on every register clock pin | 113.52 ps worst (`u_bb1/write_q`), every mode | sign-off run 33 | met |
| Macro clock lead (review R6) | 0.75 to 0.9 ns at slow, never lagging | 36 of 36 macro clock pins at 0.752 to 0.896 ns; 0.241 ns or more at fast | final stage on sign-off's extraction, run 32, 2cc8d08 | met |
| Static IR drop | 2% of 1.2 V (24 mV) per rail at 1.25 times peak | 7.88 mV (0.66%) at memory BIST power of 118.64 mW; 9.85 mV on VSS and 8.01 mV on VDD at 1.25 times | sign-off run 33 (`ir`), grid check | met |
| Current density | 70% of the LEF DC limit on every wire and via | worst wire 65.6% of the 70% limit (a Metal1 rail beside the clock root), vias 13.8%; taps 19.2 to 29.6 mA, 123.59 mA in all against 123.59 mA from the power | grid check in run 33 | met |
| Coverage | 90% of lines and branches | 99.2% and 98.7% | sign-off run 33 | met |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 16 of 20 | sign-off run 33 | met |
| DRC and LVS | no marker, main and well rules; LVS clean | 0 markers; LVS passes | sign-off run 33 | met |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF OPEN: in run 33 28 checks pass and rtl stays open on its random runs (137 differences), its one pending item | sign-off run 33 (2cc8d08) | open |


## Status

The block is not signed off: the verdict of run 33 is SIGNOFF OPEN. The frozen RTL
(657b234) has been taken from synthesis to a filled GDS (run 29, with both ECO rounds
repeated in run 32) and judged by `make signoff` (run 33). Setup and hold in every mode at
both corners, capacitance, slew and fanout, DRC, LVS, routing, antenna, clock slew and
port skew, IR drop, power, placement, macros, grid, equivalence, crossings, structure,
gate simulation, coverage, mutants and the register proof against the RTL pass (28
checks), as do the project's floorplan and scan check, scan shift, four-state reset check
and grid checks of both peak workloads. One item is open, listed in `signoff/pending`:

- the RTL proof's random runs differ from the RTL in the carry-save sum registers of the
  equalizer lanes (137 differences in runs 30 and 33, first in cycle 623; 138 in runs 25
  and 27), while every one of those registers is proved. Three RTL changes aimed at them:
  82497fc held the known-step read inside its three bits, 18974de stored only the known
  phase bit that can be 1 (a simulation of the equalizer alone had blamed ten registers
  that only ever loaded 0), and 657b234 reads the sample queue and tap selection inside
  their range (their unused pointer codes read past the end, an unknown value in the
  RTL). None removed the differences; the cause is not found.

Run 27 (RTL of 18974de) had failed clock slew on one pin, `u_blind_detector/detect_tsc[1]`
at 173.68 ps at typical: it sat 330 um from a leaf buffer that drove 0.33 pF of wire.
Both ECO rounds now buffer every register clock pin over 0.2 ns of slew at slow (43fd636);
run 29's second round buffered two, and clock slew passes (runs 31 and 33). A trial that
timed the macro clock lead again after each trim (run 28) ended 0.61 ns short of hold at
a macro input and was left out. Run 29 left `u_bb0` `B_CLK` at 0.503 ns, because a delay
cell in front of the pin buffer, at the far end of the branch wire, took far more than its
estimate; the trim's cells now go behind the pin buffer (2cc8d08), and in run 32 all 36
macro clock pins are in the window.

The RTL is frozen at 657b234, whose change (above) keeps function in every state that
reset reaches and follows the report of run 27; *bdec Specification*, section 10, gives
the changes before it. The outline is frozen at the figures above.

The clock tree estimates clock wires with the platform's Metal5 figures, since the
platform's clock figure had put long branches up to 2.75 ns later than sign-off's
extraction (run 22), and both ECO rounds trim the macro clock leads on their own
extraction. On the final database of run 32 all 36 macro clock pins lead their registers
by 0.75 to 0.9 ns at slow, and none lags at fast.

The equalizer runs at three lanes, the count nearest the specification's 32,000 cells.
Synthesis gives 43,409 logic cells (run 29), 1.4 times that estimate, within the size rule's 1.5
times. The locked planned size of 64,000 cells is twice the specification's figure, so a
goal in `signoff/bdec.toml` holds the logic cells to 48,000 instead.

Timing here is that of one flat block, so flat timing across a hierarchy does not apply.
The sign-off power and drop are those of memory BIST, the larger peak: 118.64 mW against
27.51 mW (5.79 mV of drop) for the sustained MCS-9 workload on the same routed database
(run 33).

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
