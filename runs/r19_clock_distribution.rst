.. ==========================================================================
.. r19_clock_distribution.rst
.. Clock trees planned for power and depth, release 1.1
.. ==========================================================================

=============================================================
Run r19: Clock Trees Planned for Power and Depth, Release 1.1
=============================================================

1 Where the clock went in release 1.0.1
=======================================

``scripts/clock_tree_report.tcl`` (new, run by ``make closure-report``)
measured the routed base of release 1.0.1 with sign-off's own outputs:
the power of every clock cell from sign-off's power table on the bench's
workload activity at the typical corner, each clock net's switching power
split by the capacitance of its wire and of its load pins, and the
insertion delay at the slow corner on sign-off's slow parasitics without
derates. The parts add up to sign-off's clock power to within 0.01%. The
excerpt is ``runs/r19_clock_before.txt`` and the picture of the clock
nets ``runs/r19_clock_before.png``.

The clock power of the base is split as follows.

=========================  ======  ========  =====
Part                       Cells   mW        Share
=========================  ======  ========  =====
Tree buffers               2,234   1.850     47%
Balance buffers            336     0.203     5%
Memory clock buffers       38      0.088     2%
Clock gates                93      0.174     4%
Clock wire (35.4 pF)       --      0.921     24%
Register clock pins        --      0.227     6%
Tree cell inputs           --      0.432     11%
Total (sign-off)           --      3.899     100%
=========================  ======  ========  =====

The gated clk registers saw 2,029 ps from the port to their gate, 178 ps
in the gate and 871 ps from the gate to the register, 3,079 ps in all at
the slow corner, and the ungated ones 3,187 ps. Between port and register
lay 11 to 20 buffers. The trees held 234 mm of routed wire, 202 mm of it
below the gates (41 um a gated register, 58 um an ungated one), and the
builder's H-trees put 15 buffers under every gate of 32 registers and 65
under one of 114. The two segment-word gates each drove registers up to
713 um from their leaf buffer. The clk registers spread over 340 ps.

2 Plan
======

The plan follows from three findings of section 1. Three quarters of the
clock power is in the tree buffers, their inputs and the wire, all of
which scale with the number of branch points and not with the registers.
Two thirds of the insertion delay lies above the gates, in a tree that
the builder drew across the whole die for each gate. The balance buffers
were needed only because gated and ungated branches had different depths
and loads.

- Depth. Every register has the same cells on its path: a trunk from the
  port, a top tree, the clock gate, a driver beside the gate, a leaf
  buffer and the register. The ungated registers get a buffer
  (``sg13g2_buf_1``) in place of a gate. Equal depth makes the branches track each other over corners,
  so the structure balances them and no balance buffers are needed.
- Leaves. Registers are cut into clusters of at most 8, the kit's fanout
  limit, by halving along the wider side of their box, and a cluster
  wider than 300 um (width plus height) is cut again, so that no leaf
  buffer drives the 713 um of section 1. Each leaf buffer sits at the
  centroid of its cluster. The slew at the register pins, 150 ps at the
  typical corner, is held by the trim below at 0.20 ns at the slow one.
- Gates. A driver takes at most 8 leaves, so a gate with more than 8
  leaves, or with leaves more than 400 um apart, is cloned by region, the
  clones named after the gate with ``_cloneN``. Each gate and its driver
  sit at the centroid of their registers. The equivalence check proves
  clock gates as enables and takes cloned gates as they are.
- Top tree. The gates and the memory clock pins are the sinks of a top
  tree whose last nodes drive up to 8 sinks each. The level above them
  has a power of two of nodes, and from there each node drives two,
  placed midway between them, so that the long upper wires come in equal
  pairs as in an H-tree. The root sits at the centroid of the sinks and a
  trunk of ``sg13g2_buf_16`` every 450 um joins it to the ``clk`` pin on
  the south edge. Nodes, drivers and trunk take ``sg13g2_buf_16``, leaves
  ``sg13g2_buf_4`` before the trim.
- Memory clocks. Each ``A_CLK`` is a sink of the top tree's last level,
  one gate, one driver and one leaf ahead of its read-data registers, and
  ``sg13g2_buf_2`` in series bring it within 0.30 ns of them, as before.
- Trim. The branches have the same cells but not the same loads. At the
  tree stage each leaf, then each driver, then each leaf again takes the
  cell that brings its registers' mean arrival nearest the median, on the
  global route's parasitics. The repair stage trims the leaves again on
  the extracted wires, where a resized cell keeps its parasitics and the
  result is exact, and then moves the registers at either end of the
  spread in by their leaf, driver, ungated buffer or top-tree node.
- Scan. The clones split a gate's registers, so the chains are stitched
  again at the tree stage with each group's registers together and cut
  into chains of equal length, a synchronizer's two stages never apart.
- Layers. Restricting the clock nets to Metal3 to Metal5 at the global
  route was weighed and left out: it moved the mean arrival by +9 ps and
  the spread by -2 ps.

3 Trials at the tree stage
==========================

Each variant was built on release 1.0.1's placement and judged at the
slow corner on the placement estimate and at the global route. The
variants are listed in the following table.

========================================================  =======  ===========  ===========
Variant                                                   Leaves   Spread,      Spread,
                                                                   placement    global route
========================================================  =======  ===========  ===========
Clusters of 8, groups of 64, top tree of 3 levels         703      331 ps       --
Clusters no wider than 80 um                              1,562    --           --
H-tree upper levels, clusters to 300 um, groups to 400    722      250 ps       211 ps
Trim on the placement estimate, every level               722      420 ps       --
Trim on the global route: leaves                          722      --           183 ps
Trim on the global route: drivers, leaves                 722      --           192 ps
Trim on the global route: nodes, leaves                   722      --           203 ps
Trim on the global route: leaves, drivers, leaves         722      --           169 ps
The same, with a delay cell and both directions           722      --           141 ps
Last nodes and drivers on ``sg13g2_buf_8``                722      --           284 ps
========================================================  =======  ===========  ===========

The first builds left the gates' inputs up to 110 ps apart: the root of a
five-way top tree sat next to one of its children and 600 um from the
others. Pairs at
midpoints removed that. Clusters no wider than 80 um needed 1,562 leaves,
over the aim of 1,000 buffers in all. A trim on the placement estimate
put the branches in another order than the global route did, and
overshot. A buffer is not always slower on a smaller drive: a leaf with
one or two registers is about as fast on any buffer (100 to 126 ps at
the slow corner), and a
smaller driver speeds up the gate in front of it, so the trim tries both
directions, and ``sg13g2_dlygate4sd1_1`` serves a light leaf that must be
slowed. Smaller last nodes and drivers, meant to save power where section 1 found
it, widened the spread to 284 ps and were taken out.

4 The repair stage against sign-off
===================================

The repair stage read up to 37 ps more hold slack than sign-off on the
same paths of release 1.0.1 (the memory data inputs of table 3), and 111
ps more at the slow corner. Extraction, derates, uncertainty and clock
latency with two corners loaded were ruled out: the flow's scaled SPEF
and sign-off's agree to 1 aF a net, and register-to-register arrivals to
0.05 ps. There were two causes.

- The stage judged hold on the routed wires, rerouted 75 nets and never
  timed again. A rerouted neighbour took 25 fF of coupling off the net
  into ``A_DIN[9]`` of table 3, and sign-off read that hold at 0.002 ns
  where the stage had read 0.039 ns. The stage now extracts its own
  result in a session of its own, reads it back, and repairs hold again
  below 0.03 ns, up to two more rounds.
- The constraints were read before the parasitics, so ``at_mean_arrival``
  chose the port budgets' reference register on a tree without wires; it
  sat 18 ps late (slow) and 7 ps late (fast) once extracted, and every
  port path read that much more hold slack. The stage now reads the
  parasitics first.

Rerun from release 1.0.1's routed database, the stage then read within
1.0 ps of sign-off's timing scripts, run on its result, on their 100
worst endpoints at both corners, and their hold rose from +0.002 to
+0.035 ns. The tree and global-route
stages still read the constraints before any parasitics (the first on
the placement estimate), which puts their port paths up to 18 ps off;
they repair with margins and were left as they are.

5 Layout runs
=============

Each run below laid the base out from release 1.0.1's placement on 8
threads, from the tree stage to GDS, and ``signoff run`` judged it. All of
them passed every check but the record, whose figures they change. The
runs are listed in the following table (sign-off's figures, slow corner).

=====  ============================================  =======  =======  ========  ========  ======
Run    Flow                                          Setup    Hold     Clock     Mean      Spread
                                                     (ns)     (ns)     (mW)      arrival   (ps)
                                                                                 (ns)
=====  ============================================  =======  =======  ========  ========  ======
1      Trees and global-route trim                   +0.262   +0.032   2.763     1.753     254
2      1 and scan chains stitched by group           +0.434   +0.054   2.779     1.770     265
3      2 with last nodes and drivers on buf_8        --       --       --        --        --
4      2 and a trim on the extracted wires           +0.454   +0.061   2.902     1.766     253
5      2 and drivers put back beside their gates     +0.263   +0.056   2.765     1.783     220
=====  ============================================  =======  =======  ========  ========  ======

Run 5 also checks setup as well as hold on the repair stage's extracted
result. Run 3 was stopped at the global route, where its spread read 284 ps
(section 3). Run 4's final revision missed setup by 5 ps. Run 5 is the
flow of this release.

The trim on the extracted wires of run 4 narrowed the spread to 183 ps in
the repair stage's own view (without derates; on run 1's routed database
it took 254 ps to 154 ps there), but it resized 375 leaves, and legalizing
them moved them and their neighbours and rerouted 534 nets, so sign-off
read 253 ps. It also added 0.12 mW of clock power, and it was
taken out. The largest single spread in runs 1 to 4 came from a clock
gate, the kit's weakest drive, whose driver had been legalized 40 um away
(265 ps through the gate against about 200 ps elsewhere). Run 5 puts each
driver back beside its gate and legalizes the drivers again with the
gates and leaves held.

6 Release 1.1
=============

The flow of run 5 is commit ``da4c36b``. Both revisions were built from
clean clones of it with ``make signoff`` and ``make signoff-final``, the
base in ``/var/cache/bagan_rcm/rel11/base`` and the final revision in
``/var/cache/bagan_rcm/rel11/final``, and ``signoff run --record`` took
the record from those layouts. Sign-off passed every check of both
revisions but the record, and the project's checks passed (clock report
at three corners, scan shift through every chain of the routed netlist,
four-state run, floorplan check, final-revision bench). The figures of the
two releases are listed in the following table, with sign-off's
parasitics and figures unless a row says otherwise; release 1.0.1's are
those of run r18, and the register-to-memory skew and the hops come from
``scripts/clock_report.tcl`` and ``scripts/closure_report.tcl`` on the
flow's own extraction. The clock picture of the release 1.1 base is
``runs/r19_clock_after.png``.

==============================================  ==================  ==================  ==================  ==================
Figure                                          1.0.1 base          1.1 base            1.0.1 final         1.1 final
==============================================  ==================  ==================  ==================  ==================
Clock power (aim 2.6 mW base, 2.9 mW final)     3.90 mW             2.77 mW             4.42 mW             2.96 mW
Power, workload run                             9.48 mW             8.33 mW             10.59 mW            9.13 mW
Mean clk arrival, slow (aim 2.0 ns)             3.08 ns             1.78 ns             3.23 ns             1.77 ns
clk spread, slow (aim 150 ps)                   340 ps              220 ps              423 ps              216 ps
Tree and balance buffers (aim 1,000 base)       2,570               941                 2,735               1,055
Clock gates, clones included                    93                  158                 95                  175
Routed clock wire                               234 mm              170 mm              240 mm              175 mm
Area added, placement to routed (aim 30,000)    43,163 um2          24,826 um2          45,255 um2          26,824 um2
Hold cells (aim 200)                            131                 89                  141                 68
Hold slack (aim +0.010 ns)                      +0.002 ns           +0.056 ns           +0.003 ns           +0.033 ns
Repair stage's hold reading less sign-off's     up to +37 ps        under 1 ps          --                  under 1 ps
Setup slack                                     +0.158 ns           +0.263 ns           +0.070 ns           +0.198 ns
Register minus memory clock, slow               +133 to +331 ps     +162 to +313 ps     +114 to +314 ps     +132 to +351 ps
Scan shift hops across clock groups             198                 163                 190                 178
Standard-cell area, routed                      626,589 um2         608,252 um2         695,082 um2         676,651 um2
Utilization, routed (cells and memories)        71.35%              70.17%              75.78%              74.59%
==============================================  ==================  ==================  ==================  ==================


Commit ``752e035`` changes a comment of ``flow/cts.tcl`` and adds the
record and the documents, and is release 1.1. Each revision was rebuilt
from a clean clone of it with nothing else running, the base in
``/var/cache/bagan_rcm/r11proof/base_clone`` (``make signoff``, 1,171 s)
and the final revision in
``/tmp/bagan_rcm_release_11/other_parent/final_checkout`` (``make
signoff-final``, 1,735 s), both with ``SIGNOFF_FLAGS=--release``: SIGNOFF
PASS with 30 checks each, the lock (base) and the record included, and
the project's checks passed. ``scripts/compare_stages`` found all 14
stages of each, from the synthesized netlist to the GDS, identical to the
record's builds in ``/var/cache/bagan_rcm/rel11``, whose paths and
parents differ (``runs/r19_compare_base.txt``,
``runs/r19_compare_final.txt``). ``make views`` and ``make final-views``
wrote both revisions' hand-off views, ``scripts/compare_abstracts`` found
their abstracts equal, and each equal to release 1.0.1's, written again
from its clean clone. ``make ci`` passed 11 of 11.

The clock power of the release 1.1 base splits into tree buffers (941,
1.09 mW), clock gates (158, 0.31 mW), memory clock buffers (0.04 mW),
wire (26.8 pF, 0.78 mW), register clock pins (0.23 mW) and tree cell
inputs (0.34 mW). Its insertion delay is 1,210 ps from the port to the
gate, 208 ps in the gate and 365 ps from the gate to the register, with 9
buffers and a gate between port and register, and no leaf buffer drives a
register more than 206 um away (713 um before). The final revision's
ungated registers now lie inside the gated ones' range (1,662 to 1,753 ps
against 1,607 to 1,808 ps at the slow corner, closure report), where
release 1.0.1 had them 100 to 120 ps late. The IR-drop study with the
supplies at the strap ends, repeated on the release 1.1 base with ``make
ir-study``, read 1.10 mV on VDD and 1.12 mV on VSS (0.093%), against 1.07
mV in run r14.

7 Missed aims and what was not checked
======================================

Two aims of this release were missed, each after three attempts, and
stay open with their best figures.

- Clock power is 2.77 mW in the base and 2.96 mW in the final revision,
  a cut of 29% and 33% against the aims of 2.6 and 2.9 mW. The attempts
  were the trees of section 2, smaller last nodes and drivers (run 3,
  dropped for its spread), and the trim on the extracted wires (run 4,
  0.12 mW more). What remains is mostly full-rate: the top tree's 21 last
  nodes on ``sg13g2_buf_16`` and their nets take 0.77 mW, and the 158
  gates, clones included, 0.31 mW.
- The clk spread is 220 ps (base) and 216 ps (final) at the slow corner,
  against the aim of 150 ps and 340 and 423 ps before. The attempts were
  the global-route trim in five orders (section 3), the trim on the
  extracted wires with its two passes (run 4), and the drivers held
  beside their gates (run 5). What limits it is that the routed clock
  nets came out up to 110 ps from the global route's estimate on which
  the tree stage trims, that a leaf of one to three registers is about as
  fast on any buffer and slower cells break the slew bound, and that the
  top tree's western branches, over the tall west column, arrive later
  than the eastern ones.

Further weaknesses: the spread that the tree stage reaches moved by 30 ps
between runs 4 and 5 for a change that touched the drivers only, so it is
sensitive to legalization. The final revision's upper memory skew is
+351 ps against +314 ps before, within the specification's +400 ps. The
tree and global-route stages still read the constraints before any
parasitics, so their port paths can read up to 18 ps off; both repair
with margins. Clock power is sign-off's at the typical corner on the
workload activity, and the arrivals and spreads are at the slow corner.
The clock pictures draw the wires by their role in the trees, not by
layer.
