.. ==========================================================================
.. r17_release_rebuild.rst
.. Release 1.0 rebuilt from clean checkouts of its commit
.. ==========================================================================

==================================================
Run r17: Release 1.0 Rebuilt from Clean Checkouts
==================================================

1 What was run
==============

Each step cloned the commit twice, each clone into a folder of its own
with an empty ``HOME``. In the first clone ``bash .ci/run`` ran and then
``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release``; in the second,
``make signoff-final FLOW_THREADS=7 SIGNOFF_FLAGS=--release``. The two
ran at the same time. The steps are listed in the following table.

=====  ========  ======================================  ==========================================
Step   Commit    Revision                                Verdict
=====  ========  ======================================  ==========================================
1      2317113   base, ``make signoff``                  SIGNOFF FAIL: 29 passed, record failed
1      2317113   final, ``make signoff-final``           SIGNOFF PASS: 30 passed, record included
2      f990f57   base, ``make signoff``                  SIGNOFF PASS: 30 passed, record included
2      f990f57   final, ``make signoff-final``           SIGNOFF PASS: 30 passed, record included
=====  ========  ======================================  ==========================================

2 Step 1
========

CI passed its 11 steps in 356 s. The final revision repeated run r16 to
the figure: the same trees, 109 hold cells at the tree stage, setup
+0.090 ns, hold +0.025 ns, and its record passed. The base's tree stage
started from the same placement as run r15 (same synthesis, same placed
slack) but its first legalization read another wire length (2,097,829
against 2,097,771 um), and from there the balance delayed 41 sub-trees in
its first pass where run r15 delayed 33. The tree builder follows the
process's memory layout (run r13), and the clean folder's paths differ
from run r15's. The base then passed every check but the record:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 2836, recorded as 2838 (within 0.02)

Its figures were setup +0.140 ns, hold +0.016 ns, clk spread 294 ps,
power 9.46 mW, and the project's checks passed (clock report at the three
corners, 8 chains shifting, four-state run, floorplan check, final-revision
bench). ``signoff run --record`` on that clean layout gave SIGNOFF PASS
with 29 checks and wrote the base's rows of ``runs/signoff.csv``, which
the next step's commit carries.

3 Step 2: the release
=====================

Commit ``f990f57`` carries the base's record from the clean layout of
step 1. Its clean rebuilds ran in the same folders as step 1. CI passed
its 11 steps again. The base repeated step 1's trees (41 sub-trees
delayed in the first pass, the same legalized wire length) and gave
SIGNOFF PASS with 30 checks, the lock and the record among them; the
project's checks passed (clock report at the three corners, 8 chains
shifting, four-state run, floorplan check, final-revision bench).
The final revision repeated step 1 and run r16 to the figure and gave
SIGNOFF PASS with 30 checks, its frozen check finding no change of
ports, pins, pin order or outline; its clock report, scan shift, four-state
run and bench comparison passed. The figures of the release are listed in the following table.

======================================  ====================  ====================
Figure                                  Base                  Final
======================================  ====================  ====================
Setup, slow                             +0.140 ns             +0.090 ns
Hold, worst corner                      +0.016 ns             +0.025 ns
clk spread, slow                        294 ps                268 ps
Register minus memory clock, slow       +132 to +319 ps       +115 to +296 ps
Routed cell area                        626,055 um2           695,169 um2
Power (clock trees)                     9.46 mW (3.88 mW)     10.58 mW (4.41 mW)
IR drop, ideal supplies at the pins     0.050%                0.052%
DRC, LVS, antennas                      clean                 clean
Latency, throughput                     10, 3.000             10, 3.000
======================================  ====================  ====================

``make views`` then wrote the hand-off views of each revision in its
clone, and ``scripts/compare_abstracts`` found the two abstracts equal in
outline (1,496.64 x 1,073.52 um) and in the direction, use and 836 shapes
of all 676 pins. The layout picture of the release's base is
``runs/r17_final.png``.
