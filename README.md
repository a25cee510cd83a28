# bdec

bdec is the GSM/EDGE blind-modulation burst decoder of a 12-carrier base-station
receiver. It takes every uplink burst of 12 carriers and 8 timeslots from the digital
front end, finds each burst's modulation (GMSK or 8PSK), equalizes it into 4-bit soft
bits, deinterleaves the four bursts of a radio block, decodes CS-1 to CS-4 and MCS-1 to
MCS-9 with a 64-state Viterbi decoder and sends each checked block on a 32-bit
valid/ready stream. It is one flat block in IHP SG13G2 with a 104 MHz core clock, a
26 MHz front-end clock and 14 SRAM macros.

![Routed layout](runs/routed.png)

The picture shows the routed block of run 23 in `runs/` without its supply: deinterleave
macros along the north edge and back to back in the middle, burst buffers along the south
edge, the logic in the two bands between them, and fill cells in grey.

## Targets and measured figures

The targets of the specification are listed below against the figures measured so far.
Each figure names the run in `runs/` and the commit that gave it. Run 23 took the RTL of
82497fc through the whole flow to GDS with the flow of 7f05b30, and run 25 is
`make signoff` on it. The RTL has changed once since (18974de, see Status).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 104 MHz (9.615 ns), slow corner, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.146 ns (`func` and `bist` at slow), +4.811 ns in `shift` | sign-off run 25, 7f05b30 | met |
| Hold | at slow and fast, 50 ps uncertainty | +0.040 ns at fast, +0.060 ns at slow, every mode | sign-off run 25, 7f05b30 | met |
| Burst interval | `burst_cycles` at most 5,000 | 2,938 cycles | bench `workload`, sign-off run 25 | met |
| Block interval | `block_cycles` at most 5,000 | 2,945 cycles | bench `workload`, sign-off run 25 | met |
| Block-ending timeslot | `timeslot_cycles` at most 59,904 | 39,032 cycles | bench `full_load`, sign-off run 25 | met |
| Size | about 32,000 cells; at most 48,000 logic cells (1.5 times) | 43,606 logic cells, 49,037 in all, 9,018 flops, at three lanes | synthesis, run 23, 82497fc | size goal met, 1.4 times the estimate |
| Outline | 1.6:1, 56% utilization | core 3,756.00 x 2,347.38 um (die 3,765.60 x 2,362.50 um, `die_area_um2` 8,896,230), 55.9% routed (64,323 cells, 1.236 mm2) | run 23, 7f05b30 | frozen |
| Pins | sample stream west, output and test east | as specified | floorplan check on the final database, run 25 | met |
| Layers | signals Metal1 to TopMetal1, TopMetal2 supply only | as specified | floorplan check on the final database, run 25 | met |
| Scan | full scan, 8 chains (7 on `clk`, 1 on `fe_clk`) | 9,010 scan flops in 8 chains, shift through every chain passes on the final netlist | `make signoff`, run 25 | met |
| Macro clock lead (review R6) | 0.75 to 0.9 ns at slow, never lagging | 35 of 36 macro clock pins at 0.762 to 0.890 ns, `u_di4` `A_CLK` at 0.936 ns; 0.294 ns or more at fast | final stage on sign-off's extraction, run 23, 7f05b30 | one pin 36 ps over the window |
| Static IR drop | 2% of 1.2 V (24 mV) per rail at 1.25 times peak | 8.39 mV (0.70%) at memory BIST power of 118.85 mW; 10.49 mV on VSS and 8.65 mV on VDD at 1.25 times | sign-off run 25 (`ir`), grid check | met |
| Current density | 70% of the LEF DC limit on every wire and via | worst wire 74.8% of the 70% limit (a Metal1 rail beside the clock root), vias 15.8%; taps 19.2 to 29.6 mA, 123.81 mA in all against 123.80 mA from the power | grid check in run 25 | met |
| Coverage | 90% of lines and branches | 99.2% and 98.7% | sign-off run 25 | met |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 16 of 20 | sign-off run 25 | met |
| DRC and LVS | no marker, main and well rules; LVS clean | 0 markers; LVS passes | sign-off run 25 | met |
| Sign-off | SIGNOFF PASS at every level | not signed off: in run 27 (RTL of 18974de, setup +0.329 ns, hold +0.047 ns) 27 checks pass; clocks fails on one pin's clock slew (173.68 ps against 150 ps at typical) and rtl stays open on its random runs (138 differences); run 25 (RTL of 82497fc) passed 28 checks and failed rtl alone | sign-off runs 25 (7f05b30) and 27 (8371211) | open |


## Status

The block is not signed off. The RTL of 82497fc has been taken from synthesis to a filled
GDS (run 23) and judged by `make signoff` (run 25), and the RTL of 18974de likewise
(runs 26 and 27). In run 25 setup and hold in every mode at both
corners, capacitance and slew, DRC, LVS, routing, antenna, clocks, IR drop, power,
placement, macros, grid, equivalence, crossings, structure, gate simulation, coverage,
mutants and the register proof against the RTL pass, as do the project's floorplan and
scan check, scan shift, four-state reset check and grid checks of both peak workloads.
One item fails there; what fails is listed in `signoff/pending`:

- the RTL proof's random runs still differ from the RTL in the carry-save sum registers
  of the equalizer lanes (138 differences, first in cycle 631), while every one of those
  registers is proved. The RTL change of 82497fc removed one cause, an unknown bit that
  every lane loaded in the drain of a first half, but not the differences. The proof
  leaves 11 registers undecided, among them `closing_known[1:0]` and eight `survivor`
  bits, whose only value once loaded is 0: the proof's reading of the RTL holds them
  constant, while the flow keeps them as flops that start each random run at a value of
  their own. A differential simulation of the equalizer, with the RTL read the way the
  proof reads it, traced the lanes' differences to `survivor[0]` and `survivor[1]`
  starting at 1, though not at the cycle where sign-off saw the first one. 18974de
  stores only the known phase bit that can be 1; in the same simulation no netlist flop then sits on an RTL constant and no difference is left.
  Taken through the flow (run 26) and judged (run 27), 18974de removed those registers
  from the netlist, but the same 138 differences stayed, first in cycle 619; the cause
  is not found;
- in run 27 one clock pin, `u_blind_detector/detect_tsc[1]`, has 173.68 ps of clock slew
  at typical against 150 ps, in every mode; run 25's layout had none, and no ECO round
  has repaired it yet.

The RTL is frozen at 18974de, whose change (above) keeps function and follows the report
of run 25. Runs 23 and 25 carry the RTL of 82497fc, which holds the equalizer's
known-step read inside its three bits: in the drain of a first half the index passed the
end of the training bits while the issue registers still loaded, so every lane took an
unknown bit. The change before it (5c6fbc3) clears the equalizer's build index on an
abort, a reachable fault; the equalizer's unit bench aborts bursts in the build and fails
without that fix. The outline is frozen at the figures above.

The clock tree estimates clock wires with the platform's Metal5 figures, since the
platform's clock figure had put long branches up to 2.75 ns later than sign-off's
extraction (run 22), and both ECO rounds trim the macro clock leads on their own
extraction. On the final database of run 23, 35 of the 36 macro clock pins lead their
registers by 0.75 to 0.9 ns at slow; `u_di4` `A_CLK` leads by 0.936 ns after the second
round's trim, and none lags at fast.

The equalizer runs at three lanes, the count nearest the specification's 32,000 cells.
Synthesis gives 43,606 logic cells, 1.4 times that estimate, within the size rule's 1.5
times. The locked planned size of 64,000 cells is twice the specification's figure, so a
goal in `signoff/bdec.toml` holds the logic cells to 48,000 instead.

Timing here is that of one flat block, so flat timing across a hierarchy does not apply.
The sign-off power and drop are those of memory BIST, the larger peak: 118.85 mW against
27.76 mW (6.27 mV of drop) for the sustained MCS-9 workload on the same routed database
(run 25).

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
