# Bagan-RCM

Bagan-RCM is the RPC phi-eta cluster matcher of a barrel muon sector-trigger
ASIC. For every 40.08 MHz bunch crossing it takes the fired-strip maps of six
resistive-plate chamber layers and up to eight drift-tube segments, builds
phi and eta clusters, looks up each segment's extrapolation and windows in
one 512x32 SRAM per layer, lets the segments claim the nearest clusters in
quality order, and returns three 192-bit match words ten cycles later. It is
one flat level, `bagan_rcm`, in IHP SG13G2 at 120.24 MHz (8.3167 ns), three
core cycles per crossing, with a 20 MHz register ring for masks and tables.

![Routed production revision with spare cells and memory antenna diodes, release 1.2.1, run r24](runs/r24_final.png)

The specification is `doc/spec.rst`, the port and register datasheet is
`doc/interface.rst`, the integration notes are `doc/integration.rst`, the
review findings with their coverage are in `doc/design_review.rst`, and
the release notes are `doc/release_notes.rst`. Run records and the run
table are in `runs/`.

## Status

**Release 1.2.1** (run r24) puts antenna diodes at the six table
memories and adds a strict antenna check of the GDS. Read on the GDS
with a driver or diode counted only from the layer on which it joins a
gate's net, release 1.2's base revision breaks the kit's antenna limit of
200 on two memory inputs (232.7 and 208.2 on Metal3), which neither
sign-off nor the flow's `check_antennas` reports, since the memories'
abstracts carry no metal of their own and the kit's deck counts a diode
anywhere on the net. The route stage now puts a diode beside every memory
input and every gate that a memory output drives (`flow/block_diodes.tcl`,
1,330 in the base revision and 1,329 in the production revision), and the
repair stage keeps them on their pins' nets and gives a diode to each gate
within 10% of the limit (`flow/eco.tcl`). `scripts/antenna_check` (`make
antenna-check`, also `final-` and `metal-`, and in the three sign-off
targets) runs the kit's deck made strict at run time and fails on any
marker; `make antenna-cases` shows it failing and passing on small
layouts. The RTL, constraints, floorplan, pins and the stages up to the
clock tree are those of release 1.2.

The three revisions of release 1.2.1 were laid out in the working
checkout from the code of commit `5124b63` (run r24). The strict
check finds no marker in any of them, and each passed sign-off (`signoff
run --record`): base 29 checks with the locked limits compared, setup
+0.183 ns, hold +0.052 ns; production 29 checks, setup +0.353 ns, hold
+0.036 ns; metal change 29 checks, setup +0.351 ns, hold +0.036 ns,
124 nets routed again. The hand-off views of the three were written
again and their abstracts compared (both comparisons 4 passed, 0
failed). Sign-off then passed again with `--release` on the same
layouts, the record compared (base 30 checks in 1,287 s with the locked
limits compared, production 30 in 1,637 s, metal change 30 in 1,677 s,
side by side), and `bash .ci/run` passed from a clean clone of `5124b63`
with an empty `HOME` (13 passed, 0 failed, 1,118 s, beside the
sign-offs); the commits after it add only records and documents. Not
done for release 1.2.1 (open item 6): a rebuild of the layouts from a
clean clone. Release
1.2's clean-clone proofs below hold for the layouts of release 1.2, not
for these.

**Release 1.2** (commit `130bc5b`) makes the final revision, the one
that goes to masks, ready for a metal-only change, and carries one out on
it (runs r20 to r23). Its figures come from clean clones; the commits
after `130bc5b` add only records and documents. Its layout inputs are
those of `3a22beb`, of which two clean clones (run r22, section 5)
rebuilt the production and metal-change revisions, one of them the base
revision too, each to SIGNOFF PASS with `--release`, equal to each other
in every stage, the metal-change stage and GDS included
(`runs/r22_compare_clones.txt`), and the base equal to a clean build of
release 1.1 (`752e035`) in all 14 stages (`runs/r22_compare_base.txt`).
The two commits after `3a22beb` make `make handoff` safe under `-j`
(`38242be`) and correct the specification and the interface datasheet
(`130bc5b`). A clean clone of `38242be` ran `make -j3 handoff` alone on
the machine in 5,586 s: it rebuilt the three revisions, identical to run
r22's in netlist, DEF and GDS, wrote their hand-off views and found the
three abstracts equal in outline and pins (run r23). Pulled to
`130bc5b`, the same clone ran `make handoff` again without rebuilding a
layout, then `make signoff` (1,001 s, beside the CI run), `make
signoff-final` (976 s) and `make signoff-metal` (1,287 s) with
`--release`, each SIGNOFF PASS. The production and metal-change
revisions passed 30 checks, with lock, rebuilt, levels and faults not
applicable, since they run from patched copies without the locked limits
beside them. The base passed 29 with lock not applicable, as the clone
had no locked limits beside it, and 30 with the limits compared when
`make signoff` ran again with a copy of them beside the clone (926 s
alone). `bash .ci/run` passed from a clean clone of `130bc5b` with an
empty `HOME` (12 passed, 0 failed, 886 s, beside the first base
sign-off).

- **Production revision with spares** (the final revision, re-signed
  off). 26 spare groups of 25 kit cells (two scan flops with reset, two
  multiplexers for their load path, NAND, NOR, AOI, OAI, inverters, two
  buffer strengths, a delay cell, two antenna diodes, tie cells) sit where
  a late change lands: the reply and control registers, the register
  ring, the strip capture and previous-crossing select, the builders'
  inputs, the claim units' order stage and the output formatter. They
  take 8,661.9 um2 with the four spare revision ties, 1.25% of the
  standard-cell area of release 1.2.1 (aim 1.5%). The spare flops are clocked on leaves
  of the planned tree and sit on the scan chains. `ID` bits 7:4 are the
  metal revision (0 here, `ID` still reads `32'h5243_4D02`), each bit a
  tie cell of its own with a spare of the other value beside it. The
  plan and its mending are in `runs/r20_spare_plan.rst`.
- **Metal-change revision** (`eco/metal.patch` on top of the final
  patch): `CONTROL` bits 13:8 enable the previous-crossing OR for each
  layer's 32 eta strips, bits 5:0 now for the 96 phi strips only, and
  `ID` reads `32'h5243_4D12`. `flow/metal_eco.tcl` (`make
  metal-finish`) makes the change on the production revision's routed
  database with 46 spare cells and the revision tie: no cell added,
  moved or resized, 27 gate pins moved, 120 nets routed again (109
  changed and 11 whose held wires stood in the way) in release 1.2; in
  release 1.2.1 it takes 47 spare cells, one of them a spare antenna
  diode beside a multiplexer input on a new command-data wire, and
  takes the wiring of 124 nets from the routing session (run r24). The changed nets
  are routed in a session of their own (`flow/metal_route.tcl`) in which
  every other wire is held as special wiring and new wires stay on
  Metal1 to Metal4. Its sign-off holds the base layers, ports, pins, pin
  order and outline to the production database (`[frozen]`), and
  equivalence is proved against the resynthesized changed RTL. The
  feasibility map and the first six attempts are in
  `runs/r21_metal_change.rst`, the held routing and seven more attempts
  in `runs/r22_metal_held.rst`.
- **Masks changed** (`scripts/compare_masks`, layer by layer between
  the two GDS files): Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4,
  and also **Via4 and Metal5** (2 vias and 3.90 um2 in one piece in
  release 1.2.1, 2 vias and 3.99 um2 in release 1.2), which misses the
  aim of Metal1 to Metal4 and their vias only (open item 1): in release
  1.2 the one Metal5 link of `previous_select[2]`, and in release 1.2.1
  that of `spare_config_reply_2_tielo_net_1`, the one changed net that
  the stage's log names as losing Metal5 wiring; a net whose pins change
  is routed again whole. Run r21's layout of the same
  change, routed on the whole database, changed Metal5 by 20.1 um2 in 9
  pieces and Via4 by 18 vias. No base
  layer, TopVia or TopMetal changed.

In release 1.2 the base revision was that of release 1.1, built by the
same code paths (the spares are added only where `FLOW_SPARES` is 1,
which only the final revision's targets set); release 1.2.1 adds the
antenna diodes to all three revisions.

The production revision and the metal-change revision against release
1.1's final revision are listed in the following table, from sign-off
(slow corner for setup, fast for hold, typical for power) and
`make closure-report` on the same layouts. The closure report was not
run on release 1.2.1's layouts, so its rows (spread, own-formula
utilization, hold cells) have no figure there.

| Figure | 1.1 final, run r19 | 1.2 production, runs r20 and r22 | 1.2 metal change, run r22 | 1.2.1 production, run r24 | 1.2.1 metal change, run r24 |
|---|---|---|---|---|---|
| Setup slack | +0.198 ns | +0.382 ns | +0.381 ns | +0.353 ns | +0.351 ns |
| Hold slack (aim +0.010 ns) | +0.033 ns | +0.046 ns | +0.045 ns | +0.036 ns | +0.036 ns |
| clk spread (aim 150 ps) | 216 ps | 175 ps | 175 ps | -- | -- |
| Clock power (aim 2.9 mW) | 2.96 mW | 3.33 mW | 3.33 mW | 3.34 mW | 3.34 mW |
| Power, workload run | 9.13 mW | 9.74 mW | 9.74 mW | 9.75 mW | 9.76 mW |
| Standard-cell area | 676,651 um2 | 686,745 um2 | 686,745 um2 | 694,144 um2 | 694,144 um2 |
| Utilization, own formula | 58.07% | 58.88% with spares | the same | -- | -- |
| Utilization, routed with memories | 74.59% | 75.24% | the same | 75.72% | 75.72% |
| Hold cells | 68 | 106 | the same | -- | -- |

The spare flops add ten ungated clock groups (21 against 11), each with
its own driver and leaf, which accounts for most of the 0.37 mW of clock
power over release 1.1; the spread fell with the new clustering.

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

The targets of the specification and the measured results of the three
revisions are listed in the following table, for release 1.2.1 (run
r24) where the source names that run.

| Target | Specification | Base revision | Final (production) revision | Metal-change revision | Source |
|---|---|---|---|---|---|
| Core clock, setup at slow corner | 8.3167 ns, slack >= 0 | +0.183 ns | +0.353 ns | +0.351 ns | run r24, sign-off |
| Placed timing before routing | WNS no worse than -0.42 ns | +0.374 ns, TNS 0 | +0.307 ns, TNS 0 | -- (not placed again) | runs r15 to r20 |
| Hold at every corner | slack >= 0 | +0.052 ns (fast) | +0.036 ns (fast) | +0.036 ns (fast) | run r24, sign-off |
| Latency, last strip to last match word | at most 12 cycles | 10 cycles | 10 cycles | 10 cycles | bench, workload run |
| Throughput | 3 cycles per crossing | 3.000 | 3.000 | 3.000 | bench, workload run, compare_revisions |
| Size | about 29,000 cells | 27,210 cells (PHI_CLUSTERS = 3) | 28,956 cells and 650 spare cells | 28,952 cells (resynthesized) | synthesis, runs r11, r12, r20 |
| Utilization (own formula) | 52% at RTL freeze, final near 56% | 52.13% | 58.88% with spares, a missed estimate (open item 4) | the same | runs r11, r20 |
| Outline | near 1.4:1 | core 1,473.60 x 1,050.84 um, die 1,496.64 x 1,073.52 um (1,606,673 um2) | the same, pins and pin order too (`[frozen]` check) | the same, base layers too (`[frozen]` check) | runs r11, r16, r22 |
| DRC, LVS, antennas | clean | 0 DRC, LVS match, 0 antenna faults; no marker of the strict antenna check | the same | the same | run r24, sign-off, antenna_check |
| Clock skew at each SRAM, register minus memory | -100 to +400 ps | +171 to +299 ps (slow) | +126 to +330 ps (slow) | +125 to +330 ps (slow) | run r24, clock_report.tcl |
| Static IR drop | 3% per rail | 0.055% (ideal supply at every TopMetal2 pin); 0.093% fed at strap ends in run r19 | 0.067% | 0.067% | run r24, sign-off; ir-study |
| Power, workload run | -- | 8.34 mW (clock trees 2.77 mW) | 9.75 mW (clock trees 3.34 mW) | 9.76 mW | run r24, sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off mutants |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | sign-off coverage |
| Scan chains | 7 on clk, 1 on ring_clk | 7 x 712 and 300 flops, all shift | 6 x 833, 827 and 304 flops, all shift | the same, all shift | scan_shift_sim on the routed netlist |

Closed: specification, interface datasheet, reference model, full RTL and
its freeze, testbench, the choice of `PHI_CLUSTERS`, constraints for both
modes, the flow to GDS (clock trees of equal depth built by the flow,
scan chains by clock group, memory clocks ahead of their read-data
registers, a repair stage that times its own routed result on parasitics
scaled as sign-off scales them, layouts that repeat in any folder, with a
stage-by-stage comparison of two builds), the three revisions' layouts in
the frozen outline and their sign-off, the production revision's spare
cells and metal revision field, the metal-only change as a scripted stage
on the production database with its own sign-off and mask list, the
hand-off views of the three revisions with their abstracts compared,
antenna diodes at the memories with a strict antenna check of the GDS
(run r24), the IR-drop study with supplies at the strap ends (runs
r14 and r19), the integration and release notes, and the project's own
checks (floorplan, clock report, scan shift, four-state, revision,
abstract and mask comparisons, strict antennas, closure report with
clock power and insertion delay). `signoff/pending` is empty.

Open, with the best figure and what limits it:

1. Masks of the metal-only change: Via4 (2 vias) and Metal5 (3.90 um2 in
   one piece, run r24; 3.99 um2 in release 1.2) changed besides Metal1
   to Metal4 and their vias, against the aim of none. In release 1.2.1
   the piece is that of `spare_config_reply_2_tielo_net_1`, which the
   change reconnects; in release 1.2 it was the Metal5 link of
   `previous_select[2]` (the register's scan link to `frame_open`): the
   eta enables of select 2 need that signal, the register has no copy,
   and a net whose pins change is routed again whole. Attempts: Metal5
   withheld from the global route and connections kept off nets on
   Metal5 (run r21: 313, 108, 87 and 20.1 um2), the detailed router held
   to Metal4 on the routed database (9 violations unsolved), every other
   wire held in a routing session of its own (run r22: 3.99 um2), and
   six ways of keeping the old wire of `previous_select[2]` and joining
   the new pins to it (run r22, attempts 7 to 12: the routers do not see
   a net's own held wire, and a branch that meets the old wire only by
   overlap leaves overlapping vias and an open extraction). Meeting the
   aim needs the old wire's encoding opened at a point and the new
   branch started from it, which the stage does not do.
2. Clock power: 2.77 mW (base) and 3.34 mW (final, run r24) against the aims of
   2.6 and 2.9 mW (release 1.1's three attempts are in run r19, section
   7). The final revision's 0.37 mW over release 1.1 is mostly the spare
   flops' clock: they sit in 26 places, which adds ten ungated groups,
   each with a driver and a leaf at the full clock rate (run r20).
3. Clock spread: 220 ps (base) and 175 ps (final) at the slow corner
   against the aim of 150 ps, after three attempts (run r19, section 7);
   not measured again on release 1.2.1's layouts, whose trees are those
   of release 1.2.
   The tree stage trims on the global route's parasitics, and the routed
   clock nets came out up to 110 ps from them.
4. The final revision fills 58.88% of the frozen outline by the plan's
   own formula with its spares (58.07% without) against its estimate of
   about 56%, and 75.72% of the core once routed with the memories and
   the antenna diodes (75.24% in release 1.2). The
   outline stays as frozen, and the floorplan check's band (51 to 57%) is
   kept for the base.
5. The layout repeats on this machine image: one set of tool binaries,
   one kernel, 8 threads. Another machine or tool version may give
   another layout; `scripts/compare_stages` then names the first stage
   that differs.
6. Release 1.2.1 was laid out in the working checkout only (run r24):
   its layouts were not rebuilt from a clean clone, so their repetition
   in another folder was not shown for this release.

Weaknesses found and not mended: the spare flops are clocked all the
time (item 2); a memory diode counts as beside its pin within 100 um,
and the route stage's legalizer put some up to 72.3 um away; the repair
stage's round at a 10% tighter limit judges gates by the router's count
of metal, which read 1.2% under the GDS on the one gate compared (run
r24), so a gate further off is found only by the strict check, which
takes about 15 minutes a revision and is not part of CI; the metal change's command-data buffers lie up to 285 um
from the copies they tap, since the nearest free buffers were taken
first; the read-back of `ack_data[8]` enters at an input with 0.63 ns of
slack, the others at 1.4 to 2.0 ns; the metal change's routing session
leaves one Metal2 spacing marker of its own check between
`eco_ack_8_term` and a held net, which sign-off's routing and drc checks
of the finished layout do not report (run r22, section 4); the routing
session's DEF round trip of the held wires is checked only through
sign-off's routing, drc and LVS checks of the finished layout;
`scripts/compare_masks` can hang rather than fail if one of its worker
processes is killed; the final revision's case generator can carry
overflow-changing runs into its first strong crossing (the metal-change
revision's generator skips a crossing number there), though its cases
pass.

Survivors of the mutant draws that no port-level test can show are
explained here. The quality order treating an absent slot 0 as valid changes
only the order of two table reads of one crossing, and an absent segment
claims nothing. The reply synchronizer's first stage inverted keeps every
edge, and its one extra edge falls within two ring cycles of the ring reset's
release, when nothing can be outstanding.

## Test command

The test command is `bash .ci/run` (also `make ci`). It runs these make
targets: `model-test`, `check-cases`, `bench`, `mutants`, `coverage`,
`four-state`, `antenna-cases`, `final-bench`, `metal-bench`, `place` (synthesis,
floorplan, grid and placement), `check-floorplan`, `early` (`signoff run
--early` on the placed database) and `scan-sim`, and ends with a line
`N passed, N failed`.

`make signoff` rebuilds the base revision from a clean checkout to GDS
(synthesis, floorplan, grid, placement, clock trees, routing, extraction,
the repair stage on the routed database, fill and GDS) and runs the
sign-off command and the project's own checks (clock report, scan shift on
the routed netlist, four-state run, floorplan check, final-revision
bench, strict antenna check of the GDS); `make signoff-final` does the same for the final revision from
`eco/final.patch` on a copy, in `build/final_flow`, with its spare cells
(`FLOW_SPARES=1`) and without the floorplan check, whose utilization band
is the base's. `make signoff-metal` applies `eco/metal.patch` on top,
copies the production revision's routed database into
`build/metal_flow`, makes the change there (`flow/metal_eco.tcl`),
finishes the GDS, synthesizes the changed RTL for equivalence, and runs
the metal-change revision's sign-off, the clock report, the scan shift,
the four-state run, the mask comparison, its bench and the strict
antenna check. Every layout stage
runs on 8 threads, a count that the Makefile fixes, through
`flow/run_stage`, which needs a private mount namespace (`unshare`, as
root or with user namespaces; `FLOW_FIXED_VIEW=0` runs a stage in place
instead, and its layout may then follow the folder). With nothing else
running, release 1.1's `make signoff` took 1,171 s and `make
signoff-final` 1,735 s in clean clones (run r19, section 6); on the
slower machine image of run r22, release 1.2's `make signoff` took 4,345 s
alone in a clean clone, `make signoff-final` 5,546 s and `make
signoff-metal` 2,995 s (run r22, section 5), and on the faster image of
run r23 the three sign-off targets took 1,001 s, 976 s and 1,287 s on
layouts already built.
`SIGNOFF_FLAGS=--release` adds the release bars. In one checkout the
three targets run one after the other, since each remakes the final
revision's patched copy. `python3 scripts/compare_stages FLOW_A FLOW_B`
compares two run folders stage by stage and names the first stage that
differs (`--metal` for two metal-change folders).
`make handoff` (also with `-j`) then writes the hand-off views of the three revisions
(GDS, abstract LEF, Liberty, netlist and SPEF at three corners, evaluated
SDC of both modes) into `build/flow/handoff`, `build/final_flow/handoff`
and `build/metal_flow/handoff` and compares their abstracts; from a clean
clone, `make -j3 handoff` builds the three revisions and their views in
5,586 s (run r23). `make closure-report` measures hold cells,
clock arrivals and area by stage of a routed run folder, then, from the
sign-off output in `CLOSURE_SIGNOFF`, the clock power by part, the
insertion delay by clock group and the trees' shape
(`scripts/clock_tree_report.tcl`), and draws the clock nets
(`scripts/clock_image.py`); `make ir-study` repeats the IR-drop study
with supplies at the strap ends.

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the slang front end,
Verilator, Icarus Verilog, KLayout (with the kit's antenna deck, for
the strict antenna check) and its Python module (`$PYTHON_EXE`, for the
clock picture and the mask comparison; `python3` for the antenna check's
cases), Python 3, `unshare` and `setarch`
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
| `eco/`         | the final-revision and metal-change patches and the script that applies them to a copy |

The design is one flat level, so no hierarchical flat-timing script is
needed.
