# Bagan-RCM

Bagan-RCM is the RPC phi-eta cluster matcher of a barrel muon sector-trigger
ASIC. For every 40.08 MHz bunch crossing it takes the fired-strip maps of six
resistive-plate chamber layers and up to eight drift-tube segments, builds
phi and eta clusters, looks up each segment's extrapolation and windows in
one 512x32 SRAM per layer, lets the segments claim the nearest clusters in
quality order, and returns three 192-bit match words ten cycles later. It is
one flat level, `bagan_rcm`, in IHP SG13G2 at 120.24 MHz (8.3167 ns), three
core cycles per crossing, with a 20 MHz register ring for masks and tables.

![Placed layout, run r04](runs/r04_place.png)

The specification is `doc/spec.rst`, the port and register datasheet is
`doc/interface.rst`, and the review findings with their coverage are in
`doc/design_review.rst`. Run records are in `runs/`.

## Status

The design is **not signed off**. The figures below come from commit
`b62cb47` (RTL of `df08a0f`) and the runs named in the table; the layout has been taken
through placement, and the clock tree, routing, GDS and the full sign-off
run are the work in progress.

The targets of the specification and the measured results are listed in the
following table.

| Target                          | Specification               | Measured                                  | Source |
|---------------------------------|-----------------------------|-------------------------------------------|--------|
| Core clock, slow corner         | 8.3167 ns, setup slack >= 0 | +0.357 ns at placement (ideal clocks)     | run r04 |
| Placed timing before routing    | WNS no worse than -0.42 ns  | +0.357 ns, TNS 0                          | run r04 |
| Hold, fast corner               | slack >= 0                  | -0.504 ns before the clock tree (SRAM inputs) | run r04, open |
| Latency, last strip to last match word | at most 12 cycles    | 10 cycles                                 | bench, workload run |
| Throughput                      | 3 cycles per crossing       | 3.000                                     | bench, workload run |
| Size                            | about 29,000 cells          | 27,510 cells at PHI_CLUSTERS = 3          | run r01 |
| Utilization (own formula)       | 52% at RTL freeze           | 52.13% (before freeze)                    | run r04 |
| Outline                         | near 1.4:1                  | core 1,473.60 x 1,050.84 um, die 1,496.64 x 1,073.52 um | run r04 |
| Global route overflow           | 0                           | 0                                         | run r04 |
| Static IR drop                  | 3% per rail                 | not run                                   | open |
| DRC, LVS, antennas              | clean                       | not run                                   | open |
| Mutants caught                  | 26 of 30, 14 of 20 control  | 27 of 30, 19 of 20                        | signoff mutants |
| Coverage                        | 90% lines and branches      | 100% and 100%                             | signoff coverage |

Closed: specification, interface datasheet, reference model, full RTL,
testbench (nine runs, every output checked every cycle), the choice of
`PHI_CLUSTERS`, constraints for both modes, the flow through placement with
scan replacement and chains, and the floorplan check.

Open: clock tree, hold repair, routing, GDS, the full sign-off run with DRC,
LVS and IR drop, RTL freeze and the final-revision patch. Items that fail
stand in `signoff/pending`.

## Test command

CI runs `bash .ci/run`, which calls these make targets: `model-test`,
`check-cases`, `bench`, `mutants`, `coverage`, `place`, `check-floorplan`
and `early`.
It ends with a line `N passed, N failed`.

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

The design is one flat level, so no hierarchical flat-timing script is
needed.
