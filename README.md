# Bagan-RCM

Bagan-RCM is the RPC phi-eta cluster matcher of a barrel muon sector-trigger
ASIC. For every 40.08 MHz bunch crossing it takes the fired-strip maps of six
resistive-plate chamber layers and up to eight drift-tube segments, builds
phi and eta clusters, looks up each segment's extrapolation and windows in
one 512x32 SRAM per layer, lets the segments claim the nearest clusters in
quality order, and returns three 192-bit match words ten cycles later. It is
one flat level, `bagan_rcm`, in IHP SG13G2 at 120.24 MHz (8.3167 ns), three
core cycles per crossing, with a 20 MHz register ring for masks and tables.

![Routed base revision, release 1.0.1, run r18](runs/r18_final.png)

The specification is `doc/spec.rst`, the port and register datasheet is
`doc/interface.rst`, the integration notes are `doc/integration.rst`, the
review findings with their coverage are in `doc/design_review.rst`, and
the release notes are `doc/release_notes.rst`. Run records and the run
table are in `runs/`.

## Status

**Release 1.0.1 is commit `4f2d7d4`.** It releases the two revisions of
release 1.0 again, laid out by a flow that gives one layout in any
folder. Release 1.0 (commit `f990f57`) was signed off, but a clean
checkout of it in another folder gave another base layout and failed its
record (2,838 excepted endpoints against 2,836): the clock stage sorted
the memories' read-data registers by address, and the addresses followed
the folder's path and the environment (run r18,
`runs/r18_repeatable_layout.rst`). The flow now sorts them by name, runs
every layout stage in a fixed view of the checkout and run folder with a
fixed environment (`flow/run_stage`), fixes the thread count at 8, and
`scripts/compare_stages` compares two builds stage by stage and names the
first difference. Signing off the repeating flow's layout brought three
more flow fixes (clock pin slew and setup margins in the repair stage, the
setup margin at global route; run r18, section 5). The RTL, the
final-revision patch, the testbench, the constraints and the floorplan are
those of release 1.0.

Each revision was rebuilt from a clean checkout of commit `4f2d7d4`,
the base in `/var/cache/bagan_rcm/r101/base` and the final revision in
`/tmp/bagan_rcm_release_101/second_parent/final_checkout`, and `make
signoff` and `make signoff-final` with `SIGNOFF_FLAGS=--release` gave
**SIGNOFF PASS** with 30 checks each, the record included (run r18,
section 6). Each layout is identical at every stage, byte for byte, to
those that two other clones in folders of other paths and parents built
for the record, where `--release` also passed for both revisions. The
figures below come from that rebuild.

The base revision is **signed off**: SIGNOFF PASS with all 30 checks
that apply (the lock among them), in both modes at the three corners, and
the project's own checks (clock report, scan shift on the routed netlist,
four-state run, floorplan check, final-revision bench) passed. The final
revision is **signed off** by its own configuration, whose `[frozen]`
check holds its outline, pins and pin order to the base's, with the same
limits file, and its bench gives the base's latency and throughput
(`scripts/compare_revisions`). It is judged from inside its patched copy,
where no lock stands beside it, so its lock check is not applicable; the
limits file it includes is the one that the base's lock check compares.
`runs/signoff.csv` holds both revisions' records.

Release 1.0 (commit `f990f57`, run r17) holds the same two revisions, laid
out by the flow before run r18. Run r15 reworked the clock trees and hold
repair of the base at their cause: the trees are balanced by delay
buffers, each memory clock leads its read-data registers by 0.2 to 0.3
ns, the scan chains follow the clock gates, and the hold margins were
cut. Hold cells fell from 1,971 to 135, the area added from placement to
the routed database from 88,728 to 42,821 um2, and the clk spread at the
slow corner from 531 to 305 ps.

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
| Core clock, setup at slow corner | 8.3167 ns, slack >= 0 | +0.158 ns | +0.070 ns | run r18, sign-off |
| Placed timing before routing | WNS no worse than -0.42 ns | +0.374 ns, TNS 0 | +0.328 ns, TNS 0 | runs r15 to r18 |
| Hold at every corner | slack >= 0 | +0.002 ns (fast) | +0.003 ns | run r18, sign-off |
| Latency, last strip to last match word | at most 12 cycles | 10 cycles | 10 cycles | bench, workload run |
| Throughput | 3 cycles per crossing | 3.000 | 3.000 | bench, workload run, compare_revisions |
| Size | about 29,000 cells | 27,210 cells (PHI_CLUSTERS = 3) | 28,956 cells | synthesis, runs r11, r12 |
| Utilization (own formula) | 52% at RTL freeze, final near 56% | 52.13% | 58.07%, a missed estimate (open item 3) | runs r11, r12 |
| Outline | near 1.4:1 | core 1,473.60 x 1,050.84 um, die 1,496.64 x 1,073.52 um (1,606,673 um2) | the same, pins and pin order too (`[frozen]` check) | runs r11, r16 |
| Global route overflow | 0 | 0 | 0 | runs r15 to r18 |
| DRC, LVS, antennas | clean | 0 DRC, LVS match, 0 antenna faults | the same | run r18, sign-off |
| Clock skew at each SRAM, register minus memory | -100 to +400 ps | +133 to +331 ps (slow) | +114 to +314 ps (slow) | run r18, clock_report.tcl |
| Static IR drop | 3% per rail | 0.047% (ideal supply at every TopMetal2 pin), 0.090% fed at strap ends (run r14, release 1.0 layout) | 0.052% | run r18, sign-off, ir-study |
| Power, workload run | -- | 9.48 mW (clock trees 3.90 mW) | 10.59 mW (clock trees 4.42 mW) | run r18, sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off mutants |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | sign-off coverage |
| Scan chains | 7 on clk, 1 on ring_clk | 7 x 712 and 300 flops, all shift | 6 x 826, 821 and 300 flops, all shift | scan_shift_sim on the routed netlist |

Closed: specification, interface datasheet, reference model, full RTL and
its freeze, testbench, the choice of `PHI_CLUSTERS`, constraints for both
modes, the flow to GDS (scan chains by clock gate, balanced clock trees,
memory clocks ahead of their read-data registers, a repair stage on the
routed database's parasitics scaled as sign-off scales them, layouts that
repeat in any folder, with a stage-by-stage comparison of two builds), both
revisions' layouts in the frozen outline and their sign-off, the
hand-off views of both revisions, the IR-drop study with supplies at the
strap ends (run r14), the integration and release notes, and the
project's own checks (floorplan, clock report, scan shift, four-state,
revision and abstract comparisons, closure report). `signoff/pending` is
empty.

Open, with the best figure and what limits it:

1. Clock skew: the clk registers spread over 317 ps (base) and 425 ps
   (final) at the slow corner (run r18, clock report), against the 150 ps
   aimed at by the clock work; the specification's own bound at the
   macros (-100 to +400 ps) is met. The balance steps by one buffer (0.12
   to 0.15 ns at the slow corner) and routing widens what it leaves;
   finer steps broke the clock slew limit (`runs/r15_clock_hold.rst`,
   section 5). In the final revision the ungated registers sit 100 to 120
   ps after the gated groups once routed, against 268 ps of spread in
   release 1.0; the cause is not traced yet.
2. Area added from placement to the routed database: 43,163 um2 (base)
   and 45,255 um2 (final, run r18, closure report) against an aim of
   40,000 um2, of which 31,469 um2 (base) are tree buffers at the
   builder's H-tree branch points.
3. The final revision fills 58.07% of the frozen outline against the
   plan's estimate of about 56%. The difference is the final drop's own
   logic (its 768 held strip bits), so the outline stays as frozen and
   the floorplan check's band (51 to 57%) is kept for the base.
4. Hold is met by 2 ps in the base (a memory data input at the fast
   corner) and 3 ps in the final revision (run r18): the repair stage
   repairs hold to 0.03 ns on its own extraction, and sign-off reads up
   to 28 ps less. Both pass; the margin is thin.
5. The IR figure assumes the chip holds all 28 TopMetal2 straps at their
   supply; fed at the strap ends only, release 1.0's base dropped 0.090%
   (run r14, `doc/integration.rst` section 8); the study was not repeated
   on release 1.0.1.
6. The layout repeats on this machine image: one set of tool binaries,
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
layout may then follow the folder). Run side by side in two clean
clones on this machine (with two sign-off runs, CI and the hand-off views
beside them for their first quarter hour), `make signoff` took 45 minutes
and `make signoff-final` 55 (run r18, section 6); alone, one after the
other in one clean clone, they took 40 and 51 minutes.
`SIGNOFF_FLAGS=--release` adds the release bars. In one checkout the two
targets run one after the other, since both remake the final revision's
patched copy. `python3 scripts/compare_stages FLOW_A FLOW_B` compares
two run folders stage by stage and names the first stage that differs.
`make handoff` then writes the hand-off views of both revisions (GDS, abstract
LEF, Liberty, netlist and SPEF at three corners, evaluated SDC of both
modes) into `build/flow/handoff` and `build/final_flow/handoff` and
compares their abstracts. `make closure-report` measures hold cells,
clock arrivals and area by stage of a routed run folder, and `make
ir-study` repeats the IR-drop study with supplies at the strap ends.

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the slang front end,
Verilator, Icarus Verilog, KLayout, Python 3, `unshare` and `setarch`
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
