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

The design is **not signed off**. The second full sign-off run (run r09,
RTL of commit `cebc731`, flow of commit `7dcdab4`) gives SIGNOFF FAIL with
only setup on one builder path, one SRAM slew pin, one SRAM load pin and
the unwritten run record open, each listed with its figure and cause in
`signoff/pending`. Bench, gate simulation, equivalence, RTL match,
crossings, clocks, hold, parasitics, power, IR drop, routing, antennas, DRC
and LVS pass. RTL freeze is not declared: the worst setup path calls for an
RTL change first (below).

The targets of the specification and the measured results are listed in the
following table.

| Target                          | Specification               | Measured                                  | Source |
|---------------------------------|-----------------------------|-------------------------------------------|--------|
| Core clock, setup at slow corner | 8.3167 ns, slack >= 0      | -0.057 ns on 1 endpoint (builder stage 1) | run r09, sign-off |
| Placed timing before routing    | WNS no worse than -0.42 ns  | +0.357 ns, TNS 0                          | run r04 |
| Hold at every corner            | slack >= 0                  | +0.064 ns worst (fast)                    | run r09, sign-off |
| Latency, last strip to last match word | at most 12 cycles    | 10 cycles, base and final revision        | bench, workload run |
| Throughput                      | 3 cycles per crossing       | 3.000, base and final revision            | bench, workload run |
| Size                            | about 29,000 cells          | 27,510 cells at PHI_CLUSTERS = 3 (28,819 with ABC buffers and memories) | run r01, sign-off size |
| Utilization (own formula)       | 52% at RTL freeze           | 52.13% (not yet frozen)                   | run r04, check_floorplan |
| Outline                         | near 1.4:1                  | core 1,473.60 x 1,050.84 um, die 1,496.64 x 1,073.52 um (1,606,673 um2) | run r08 |
| Global route overflow           | 0                           | 0                                         | run r09 |
| DRC, LVS, antennas              | clean                       | clean                                     | run r09, sign-off |
| Clock skew, SRAM to its read registers | under 100 ps         | 82 ps worst                               | run r08, clock_report.tcl |
| Static IR drop                  | 3% per rail                 | 0.054% (ideal supply at every TopMetal2 pin); power 9.88 mW | run r09, sign-off |
| Mutants caught                  | 26 of 30, 14 of 20 control  | 28 of 30, 20 of 20                        | sign-off mutants |
| Coverage                        | 90% lines and branches      | 100% and 100%                             | sign-off coverage |
| Scan chains                     | 7 on clk, 1 on ring_clk     | 6 x 713, 709 and 300 flops, all shift     | scan_shift_sim on the placed netlist |

Closed: specification, interface datasheet, reference model, full RTL,
testbench, the choice of `PHI_CLUSTERS`, constraints for both modes, the
flow to GDS with scan chains and clock trees, the floorplan, clock, scan
shift and four-state checks, the pin order file, and the final-revision
patch with its bench.

Open, in the order planned:

1. Builder stage 1 misses setup by 0.057 ns at sign-off: the registered
   mask select drives 256 mask gates through a buffer tree of about 1.8 ns.
   The RTL fix is to register each builder's selected mask, with the mask
   commit moved so that a crossing still sees one mask version. It comes
   before RTL freeze, and the outline is then set from the frozen netlist.
2. One SRAM A_DOUT load (69.6 fF against 64) and one A_DIN slew (0.686 ns
   against 0.595): an ECO stage on the routed database. The flow-only
   0.25 ns hold uncertainty at the SRAM clock pins, which closed hold in
   r09 at the cost of about 2,500 hold cells, is to be replaced by an ECO
   hold fix on extracted parasitics.
3. The IR-drop figure rests on ideal supplies at every TopMetal2 pin; the
   real bump or pad positions are to be given as sources.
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
