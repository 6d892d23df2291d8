# Bagan-RCM

Bagan-RCM is the RPC phi-eta cluster matcher of a barrel muon sector-trigger
ASIC. For every 40.08 MHz bunch crossing it takes the fired-strip maps of six
resistive-plate chamber layers and up to eight drift-tube segments, builds
phi and eta clusters, looks up each segment's extrapolation and windows in
one 512x32 SRAM per layer, lets the segments claim the nearest clusters in
quality order, and returns three 192-bit match words ten cycles later. It is
one flat level, `bagan_rcm`, in IHP SG13G2 at 120.24 MHz (8.3167 ns), three
core cycles per crossing, with a 20 MHz register ring for masks and tables.

![Routed layout, run r11](runs/r11_final.png)

The specification is `doc/spec.rst`, the port and register datasheet is
`doc/interface.rst`, the integration notes are `doc/integration.rst`, and
the review findings with their coverage are in `doc/design_review.rst`. Run
records and the run table are in `runs/`.

## Status

The RTL is frozen, and the base revision is **signed off**: `make signoff`
from a clean checkout of commit `8e50bbb` (run r13, step 4) rebuilt the
level to GDS and gave SIGNOFF PASS with all 29 checks that apply, in both
modes at the three corners (bench, coverage, mutants, gate simulation,
equivalence, RTL match, crossings, clocks, setup, hold, slew, load and
fanout, parasitics, power, IR drop, grid, routing, antennas, DRC, LVS,
goals and the run record in `runs/signoff.csv`), and the project's own
checks (clock report, scan shift, four-state run, floorplan check,
final-revision bench) passed. The figures below are those of that
rebuild, which repeats the recorded one (run r13, step 2). Run r11 first
reached SIGNOFF PASS, built stage by stage.

RTL freeze: the RTL of commit `01b1bb6` is frozen. Its scan-inserted
netlist has a cell area A of 557,891.7 um2 (27,210 cells without ABC's
buffers and the memories, 5,284 scan flops, each tie cell counted once for
every pin that it ties). The utilization formula at 52% gives a core of
1,473.60 x 1,050.84 um (1.402:1) and a die of 1,496.64 x 1,073.52 um, or
1,606,673 um2; `flow/floorplan.tcl` uses that outline from now on
(`FLOW_CORE_SIZE`). After freeze, an RTL change needs a reason from a
report, a review or a failing test.

The targets of the specification and the measured results are listed in the
following table.

| Target                          | Specification               | Measured                                  | Source |
|---------------------------------|-----------------------------|-------------------------------------------|--------|
| Core clock, setup at slow corner | 8.3167 ns, slack >= 0      | +0.268 ns (memory read)                   | run r13, sign-off |
| Placed timing before routing    | WNS no worse than -0.42 ns  | +0.358 ns, TNS 0                          | run r13 |
| Hold at every corner            | slack >= 0                  | +0.048 ns worst (fast), both modes        | run r13, sign-off |
| Latency, last strip to last match word | at most 12 cycles    | 10 cycles, base and final revision        | bench, workload run |
| Throughput                      | 3 cycles per crossing       | 3.000, base and final revision            | bench, workload run |
| Size                            | about 29,000 cells          | 27,210 cells at PHI_CLUSTERS = 3; final revision 28,956 | synthesis, runs r01 and r11 |
| Utilization (own formula)       | 52% at RTL freeze, final near 56% | 52.13% base, 58.07% final revision in the base outline | run r11, floorplan.tcl |
| Outline                         | near 1.4:1                  | core 1,473.60 x 1,050.84 um, die 1,496.64 x 1,073.52 um (1,606,673 um2) | run r11, frozen |
| Global route overflow           | 0                           | 0                                         | run r13 |
| DRC, LVS, antennas              | clean                       | clean: 0 DRC, LVS match, 0 antenna faults | run r13, sign-off |
| Clock skew, SRAM to its read registers | under 100 ps         | 76 ps worst (layer 1, slow)               | run r13, clock_report.tcl |
| Static IR drop                  | 3% per rail                 | 0.054% (ideal supply at every TopMetal2 pin); power 9.87 mW | run r13, sign-off |
| Mutants caught                  | 26 of 30, 14 of 20 control  | 28 of 30, 20 of 20                        | run r13, sign-off mutants |
| Coverage                        | 90% lines and branches      | 100% and 100%                             | run r13, sign-off coverage |
| Scan chains                     | 7 on clk, 1 on ring_clk     | 7 x 712 and 300 flops, all shift          | run r13, scan_shift_sim on the routed netlist |

Closed: specification, interface datasheet, reference model, full RTL and
its freeze, testbench, the choice of `PHI_CLUSTERS`, constraints for both
modes, the flow to GDS with scan chains, clock trees and a repair stage on
the routed database's extracted parasitics, the floorplan, clock, scan
shift and four-state checks, the pin order file, and the final-revision
patch with its bench.

Open:

1. The IR-drop figure rests on ideal supplies at every TopMetal2 pin; the
   chip's real supply points are to be given as sources, with the drop
   budget shared between the levels.
2. The final revision's own layout run in the frozen outline and pins, with
   its own sign-off configuration. Placed there (run r12), it fills 58.07%
   of the outline, above the plan's 56%, so the floorplan check's
   utilization band (51 to 57%) fails on it; placed setup is +0.336 ns.
3. The tree stage repairs hold with a 0.15 ns margin, and the flow times
   the memory clock pins with 0.25 ns more hold uncertainty up to the
   routed database; together they gave 1,950 hold cells in run r11, and
   the share of each was not measured. Hold at the memories could be left
   to the repair stage on extracted parasitics instead.

Survivors of the mutant draws that no port-level test can show are
explained here. The quality order treating an absent slot 0 as valid changes
only the order of two table reads of one crossing, and an absent segment
claims nothing. The reply synchronizer's first stage inverted keeps every
edge, and its one extra edge falls within two ring cycles of the ring reset's
release, when nothing can be outstanding.

## Test command

The test command is `bash .ci/run` (also `make ci`). It runs these make
targets in about six minutes: `model-test`, `check-cases`, `bench`,
`mutants`, `coverage`, `four-state`, `final-bench`, `place` (synthesis,
floorplan, grid and placement), `check-floorplan`, `early` (`signoff run
--early` on the placed database) and `scan-sim`, and ends with a line
`N passed, N failed`. `make signoff` rebuilds the level from a clean
checkout to GDS (synthesis, floorplan, grid, placement, clock trees,
routing, extraction, the repair stage on the routed database, fill and
GDS) and runs the sign-off command and the project's own checks (clock
report, scan shift on the final netlist, four-state run, floorplan check,
final-revision figures); it takes about an hour on 8 threads. `make
handoff` then writes the hand-off views (GDS, abstract LEF, Liberty at
three corners, netlist, SPEF and evaluated SDC) into `build/flow/handoff`.

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the slang front end,
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in
`$PDK_ROOT`. Only SIGNOFF PASS from `signoff` counts as signed off.

## Layout of the repository

| Folder         | Contents |
|----------------|----------|
| `rtl/`         | Verilog, one module per file; `bagan_rcm.v` is the top |
| `tb/`          | self-checking testbench |
| `model/`       | reference model |
| `tests/cases/` | generated test cases and their generator; `tests/model/` the model's checks |
| `constraints/` | SDC files by mode (`func`, `scan_shift`) |
| `flow/`        | synthesis settings and the layout stages |
| `scripts/`     | the project's own checks |
| `signoff/`     | sign-off configuration and locked limits |
| `doc/`         | specification, interface datasheet, integration notes, design review |
| `runs/`        | run table, run records, layout pictures |
| `eco/`         | the final-revision patch and the script that applies it to a copy |

The design is one flat level, so no hierarchical flat-timing script is
needed.
