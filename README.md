# Bagan-RCM

Bagan-RCM is the RPC phi-eta cluster matcher of a barrel muon sector-trigger
ASIC. For every 40.08 MHz bunch crossing it takes the fired-strip maps of six
resistive-plate chamber layers and up to eight drift-tube segments, builds
phi and eta clusters, looks up each segment's extrapolation and windows in
one 512x32 SRAM per layer, lets the segments claim the nearest clusters in
quality order, and returns three 192-bit match words ten cycles later. It is
one flat level, `bagan_rcm`, in IHP SG13G2 at 120.24 MHz (8.3167 ns), three
core cycles per crossing, with a 20 MHz register ring for masks and tables.

![Routed base revision, release 1.1, run r19](runs/r19_final.png)

The specification is `doc/spec.rst`, the port and register datasheet is
`doc/interface.rst`, the integration notes are `doc/integration.rst`, the
review findings with their coverage are in `doc/design_review.rst`, and
the release notes are `doc/release_notes.rst`. Run records and the run
table are in `runs/`.

## Status

**Release 1.1 is commit `752e035`.** It lays both revisions out with clock
trees that the flow builds itself, planned for power and depth (run r19,
`runs/r19_clock_distribution.rst`). Release 1.0.1 (commit `4f2d7d4`) was
signed off, but its tree builder put a buffer at every branch point: the
clock trees took 3.90 mW of 9.48 mW in the base, and a register's clock
arrived 3.08 ns after the edge at the slow corner. Every register now sits
at the same depth (trunk, top tree, clock gate, a driver beside the gate,
leaf buffer), gates with too many or too distant registers are cloned by
region, the ungated registers get a buffer in place of a gate, and no
balance buffers are needed. The repair stage on the routed database now
times its own rerouted result, and its hold reading agrees with sign-off's
within 1 ps (37 ps apart before). The RTL, the final-revision patch, the
testbench (now locked with its cases), the constraints and the floorplan
are those of release 1.0.1, and so are the outline and pins.

Each revision was rebuilt from a clean clone of commit `752e035` with
nothing else running, the base in `/var/cache/bagan_rcm/r11proof/base_clone`
and the final revision in
`/tmp/bagan_rcm_release_11/other_parent/final_checkout`, and `make
signoff` and `make signoff-final` with `SIGNOFF_FLAGS=--release` gave
**SIGNOFF PASS** with 30 checks each, the lock (base) and the record
included, and the project's own checks passed (clock report at three
corners, scan shift through every chain of the routed netlist, four-state
run, floorplan check, final-revision bench). `scripts/compare_stages`
found every stage of each, from synthesis to the GDS, identical to the
layouts that clean clones of commit `da4c36b` (the same flow) built in
`/var/cache/bagan_rcm/rel11`, from which the record was taken. The
hand-off views of both revisions (`make views`, `make final-views`) have
equal abstracts, and each equals release 1.0.1's (run r19, section 6).
The figures below come from that layout.

The base revision is **signed off**: SIGNOFF PASS with all 30 checks
that apply, in both modes at the three corners. The final revision is
**signed off** by its own configuration, whose `[frozen]` check holds its
outline, pins and pin order to the base's, with the same limits file,
and its bench gives the base's latency and throughput
(`scripts/compare_revisions`). It is judged from inside its patched copy,
where no lock stands beside it, so its lock check is not applicable; the
limits file it includes is the one that the base's lock check compares.
`runs/signoff.csv` holds both revisions' records.

The clock figures of release 1.0.1 and release 1.1 are listed in the
following table, from sign-off (slow corner for delays, typical for
power) and, for hold cells, area added and hops, from
`scripts/closure_report.tcl` on the same layouts.

| Figure | Aim | 1.0.1 base, run r18 | 1.1 base, run r19 | 1.0.1 final, run r18 | 1.1 final, run r19 |
|---|---|---|---|---|---|
| Clock power | 2.6 mW (2.9 final) | 3.90 mW | 2.77 mW | 4.42 mW | 2.96 mW |
| Mean clk arrival | 2.0 ns | 3.08 ns | 1.78 ns | 3.23 ns | 1.77 ns |
| clk spread | 150 ps | 340 ps | 220 ps | 423 ps | 216 ps |
| Tree and balance buffers | 1,000 (base) | 2,570 | 941 | 2,735 | 1,055 |
| Area added, placement to routed | 30,000 um2 (base) | 43,163 um2 | 24,826 um2 | 45,255 um2 | 26,824 um2 |
| Hold cells | 200 | 131 | 89 | 141 | 68 |
| Hold slack | +0.010 ns | +0.002 ns | +0.056 ns | +0.003 ns | +0.033 ns |
| Setup slack | 0 | +0.158 ns | +0.263 ns | +0.070 ns | +0.198 ns |
| Scan shift hops across clock groups | 198 | 198 | 163 | 190 | 178 |

The clock nets before and after are drawn in `runs/r19_clock_before.png`
and `runs/r19_clock_after.png`.

Release 1.0.1 (commit `4f2d7d4`, run r18) holds the same two revisions,
laid out by a flow that first made every stage repeat in any folder, and
release 1.0 (commit `f990f57`, run r17) the same again with the tree
builder's balanced trees of run r15.

RTL freeze: the scan-inserted netlist of the frozen RTL has a cell area A
of 557,891.7 um2 (27,210 cells without ABC's buffers and the memories,
5,284 scan flops). The utilization formula at 52% gives a core of
1,473.60 x 1,050.84 um (1.402:1) and a die of 1,496.64 x 1,073.52 um, or
1,606,673 um2, which both revisions keep (`flow/floorplan.tcl`,
`FLOW_CORE_SIZE`).

The targets of the specification and the measured results of both
revisions are listed in the following table.

| Target | Specification | Base revision | Final revision | Source |
|---|---|---|---|---|
| Core clock, setup at slow corner | 8.3167 ns, slack >= 0 | +0.263 ns | +0.198 ns | run r19, sign-off |
| Placed timing before routing | WNS no worse than -0.42 ns | +0.374 ns, TNS 0 | +0.328 ns, TNS 0 | runs r15 to r19 |
| Hold at every corner | slack >= 0 | +0.056 ns (fast) | +0.033 ns (fast) | run r19, sign-off |
| Latency, last strip to last match word | at most 12 cycles | 10 cycles | 10 cycles | bench, workload run |
| Throughput | 3 cycles per crossing | 3.000 | 3.000 | bench, workload run, compare_revisions |
| Size | about 29,000 cells | 27,210 cells (PHI_CLUSTERS = 3) | 28,956 cells | synthesis, runs r11, r12 |
| Utilization (own formula) | 52% at RTL freeze, final near 56% | 52.13% | 58.07%, a missed estimate (open item 3) | runs r11, r12 |
| Outline | near 1.4:1 | core 1,473.60 x 1,050.84 um, die 1,496.64 x 1,073.52 um (1,606,673 um2) | the same, pins and pin order too (`[frozen]` check) | runs r11, r16 |
| Global route overflow | 0 | 0 | 0 | runs r15 to r19 |
| DRC, LVS, antennas | clean | 0 DRC, LVS match, 0 antenna faults | the same | run r19, sign-off |
| Clock skew at each SRAM, register minus memory | -100 to +400 ps | +162 to +313 ps (slow) | +132 to +351 ps (slow) | run r19, clock_report.tcl |
| Static IR drop | 3% per rail | 0.056% (ideal supply at every TopMetal2 pin), 0.093% fed at strap ends | 0.050% | run r19, sign-off, ir-study |
| Power, workload run | -- | 8.33 mW (clock trees 2.77 mW) | 9.13 mW (clock trees 2.96 mW) | run r19, sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off mutants |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | sign-off coverage |
| Scan chains | 7 on clk, 1 on ring_clk | 7 x 712 and 300 flops, all shift | 6 x 826, 821 and 300 flops, all shift | scan_shift_sim on the routed netlist |

Closed: specification, interface datasheet, reference model, full RTL and
its freeze, testbench, the choice of `PHI_CLUSTERS`, constraints for both
modes, the flow to GDS (clock trees of equal depth built by the flow,
scan chains by clock group, memory clocks ahead of their read-data
registers, a repair stage that times its own routed result on parasitics
scaled as sign-off scales them, layouts that repeat in any folder, with a
stage-by-stage comparison of two builds), both revisions' layouts in the
frozen outline and their sign-off, the hand-off views of both
revisions, the IR-drop study with supplies at the strap ends (runs
r14 and r19), the integration and release notes, and the project's own
checks (floorplan, clock report, scan shift, four-state, revision and
abstract comparisons, closure report with clock power and insertion
delay). `signoff/pending` is empty.

Open, with the best figure and what limits it:

1. Clock power: 2.77 mW (base) and 2.96 mW (final) against the aims of
   2.6 and 2.9 mW, after three attempts (run r19, section 7). The top
   tree's last nodes and their nets take 0.77 mW at the full clock rate,
   and the 158 gates with their clones 0.31 mW; smaller last nodes and
   drivers widened the spread to 284 ps.
2. Clock spread: 220 ps (base) and 216 ps (final) at the slow corner
   against the aim of 150 ps (340 and 423 ps in release 1.0.1), after
   three attempts (run r19, section 7). The tree stage trims on the global
   route's parasitics, and the routed clock nets came out up to 110 ps
   from them; a trim on the extracted wires moved too many cells when
   legalized.
3. The final revision fills 58.07% of the frozen outline by the plan's
   own formula against its estimate of about 56%, and 74.59% of the core
   once routed with the memories (75.78% in release 1.0.1). The
   difference is the final drop's own logic (its 768 held strip bits), so
   the outline stays as frozen and the floorplan check's band (51 to 57%)
   is kept for the base.
4. The layout repeats on this machine image: one set of tool binaries,
   one kernel, 8 threads. Another machine or tool version may give
   another layout; `scripts/compare_stages` then names the first stage
   that differs.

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
`N passed, N failed`.

`make signoff` rebuilds the base revision from a clean checkout to GDS
(synthesis, floorplan, grid, placement, clock trees, routing, extraction,
the repair stage on the routed database, fill and GDS) and runs the
sign-off command and the project's own checks (clock report, scan shift on
the routed netlist, four-state run, floorplan check, final-revision
bench); `make signoff-final` does the same for the final revision from
`eco/final.patch` on a copy, in `build/final_flow`, without the floorplan
check, whose utilization band is the base's. Every layout stage runs on
8 threads, a count that the Makefile fixes, through `flow/run_stage`, which
needs a private mount namespace (`unshare`, as root or with user
namespaces; `FLOW_FIXED_VIEW=0` runs a stage in place instead, and its
layout may then follow the folder). With nothing else running, each in
a clean clone, `make signoff` took 1,171 s (20 minutes) and `make
signoff-final` 1,735 s (29 minutes) by the system clock (run r19,
section 6); with release 1.0.1's flow they had taken 40 and 51 minutes.
`SIGNOFF_FLAGS=--release` adds the release bars. In one checkout the two
targets run one after the other, since both remake the final revision's
patched copy. `python3 scripts/compare_stages FLOW_A FLOW_B` compares
two run folders stage by stage and names the first stage that differs.
`make handoff` then writes the hand-off views of both revisions (GDS, abstract
LEF, Liberty, netlist and SPEF at three corners, evaluated SDC of both
modes) into `build/flow/handoff` and `build/final_flow/handoff` and
compares their abstracts. `make closure-report` measures hold cells,
clock arrivals and area by stage of a routed run folder, then, from the
sign-off output in `CLOSURE_SIGNOFF`, the clock power by part, the
insertion delay by clock group and the trees' shape
(`scripts/clock_tree_report.tcl`), and draws the clock nets
(`scripts/clock_image.py`); `make ir-study` repeats the IR-drop study
with supplies at the strap ends.

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the slang front end,
Verilator, Icarus Verilog, KLayout and its Python module (`$PYTHON_EXE`,
for the clock picture), Python 3, `unshare` and `setarch`
from util-linux, and the IHP SG13G2 PDK in `$PDK_ROOT`. Only SIGNOFF PASS
from `signoff` counts as signed off.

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
