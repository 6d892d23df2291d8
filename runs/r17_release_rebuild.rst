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
