# Bagan-RCM

Bagan-RCM is the RPC phi-eta cluster matcher of a barrel muon sector-trigger
ASIC. For every 40.08 MHz bunch crossing it takes the fired-strip maps of six
resistive-plate chamber layers and up to eight drift-tube segments, builds
phi and eta clusters, looks up each segment's extrapolation and windows in
one 512x32 SRAM per layer, lets the segments claim the nearest clusters in
quality order, and returns three 192-bit match words ten cycles later. It is
one flat level, `bagan_rcm`, in IHP SG13G2 at 120.24 MHz (8.3167 ns), three
core cycles per crossing, with a 20 MHz register ring for masks and tables.

![Routed layout, run r08](runs/r08_final.png)

The specification is `doc/spec.rst`, the port and register datasheet is
`doc/interface.rst`, and the review findings with their coverage are in
`doc/design_review.rst`. Run records and the run table are in `runs/`.

## Status

The design is **not signed off**. The full sign-off run (run r08) gives
SIGNOFF FAIL: 24 checks pass, among them bench, gate simulation,
equivalence, RTL match, crossings, clocks, routing, antennas, DRC and LVS,
and six fail, each listed with its figure and cause in `signoff/pending`.
Run r08 used the RTL of commit `cebc731` and the flow scripts as committed
with it, except for a 0.2 ns extra hold margin at the SRAM clock pins in
`flow/settings.tcl` and `flow/cts.tcl`, which was added after r08 and has
not been judged by a run yet. RTL freeze is not declared: the worst setup
path calls for an RTL change first (below).

The targets of the specification and the measured results are listed in the
following table.

| Target                          | Specification               | Measured                                  | Source |
|---------------------------------|-----------------------------|-------------------------------------------|--------|
| Core clock, setup at slow corner | 8.3167 ns, slack >= 0      | -0.029 ns on 2 endpoints (builder stage 1) | run r08, sign-off |
| Placed timing before routing    | WNS no worse than -0.42 ns  | +0.357 ns, TNS 0                          | run r04 |
| Hold at every corner            | slack >= 0                  | -0.082 ns on 6 SRAM address pins (fast)   | run r08, sign-off |
| Latency, last strip to last match word | at most 12 cycles    | 10 cycles, base and final revision        | bench, workload run |
| Throughput                      | 3 cycles per crossing       | 3.000, base and final revision            | bench, workload run |
| Size                            | about 29,000 cells          | 27,510 cells at PHI_CLUSTERS = 3 (28,819 with ABC buffers and memories) | run r01, sign-off size |
| Utilization (own formula)       | 52% at RTL freeze           | 52.13% (not yet frozen)                   | run r04, check_floorplan |
| Outline                         | near 1.4:1                  | core 1,473.60 x 1,050.84 um, die 1,496.64 x 1,073.52 um (1,606,673 um2) | run r08 |
| Global route overflow           | 0                           | 0                                         | run r08 |
| DRC, LVS, antennas              | clean                       | clean                                     | run r08, sign-off |
| Clock skew, SRAM to its read registers | under 100 ps         | 82 ps worst                               | run r08, clock_report.tcl |
| Static IR drop                  | 3% per rail                 | not measured (power check stopped)        | run r08, open |
| Mutants caught                  | 26 of 30, 14 of 20 control  | 28 of 30, 20 of 20                        | sign-off mutants |
| Coverage                        | 90% lines and branches      | 100% and 100%                             | sign-off coverage |
| Scan chains                     | 7 on clk, 1 on ring_clk     | 6 x 713, 709 and 300 flops, all shift     | scan_shift_sim on the placed netlist |

Closed: specification, interface datasheet, reference model, full RTL,
testbench, the choice of `PHI_CLUSTERS`, constraints for both modes, the
flow to GDS with scan chains and clock trees, the floorplan, clock, scan
shift and four-state checks, the pin order file, and the final-revision
patch with its bench.

Open, in the order planned:

1. Builder stage 1 misses setup by 0.029 ns at sign-off: the registered
   mask select drives 256 mask gates through a buffer tree of about 1.8 ns.
   The RTL fix is to register each builder's selected mask, with the mask
   commit moved so that a crossing still sees one mask version. It comes
   before RTL freeze, and the outline is then set from the frozen netlist.
2. SRAM input hold (fast corner) and the A_DOUT capacitance and A_ADDR slew
   limits: more hold margin at the SRAM pins in the flow, buffers at the
   read-data outputs, and an ECO stage on the routed database.
3. The scan stitcher's buffer names with bare brackets stopped the power
   and IR-drop checks and left 16 nets without full parasitics in run r08.
   The stitcher now names them without brackets (placement and scan shift
   checked), and the power, IR-drop and parasitics checks wait for the next
   sign-off run.
4. `runs/signoff.csv` once the layout closes, and the final revision's own
   layout run in the base outline.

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
checkout to GDS and runs the sign-off command and the project's own checks
(clock report, scan shift on the final netlist, four-state run, floorplan
check, final-revision figures); it takes about an hour on 8 threads.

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
| `doc/`         | specification, interface datasheet, design review |
| `runs/`        | run table, run records, layout pictures |
| `eco/`         | the final-revision patch and the script that applies it to a copy |

The design is one flat level, so no hierarchical flat-timing script is
needed.
