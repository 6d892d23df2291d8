.. ==========================================================================
.. r13_clean_rebuild.rst
.. Rebuilds of the frozen base from clean checkouts, and the run record
.. ==========================================================================

=====================================================
Run r13: Rebuilds from Clean Checkouts and the Record
=====================================================

1 What was run
==============

Run r11 was built stage by stage in one folder. Four rebuilds from clean
checkouts followed, each a ``git clone`` of the project into a folder of
its own with an empty ``HOME`` and 8 threads. They are listed in the
following table.

=====  ========  ==================================  =========================================
Step   Commit    Command                             Verdict
=====  ========  ==================================  =========================================
1      31d1e08   ``make signoff``                    SIGNOFF FAIL: 28 passed, record failed
2      27e0ac7   ``make finish``, then ``signoff     SIGNOFF PASS: 28 passed, record written
                 run ... --record``
3      5bef746   ``make signoff``                    SIGNOFF FAIL: 28 passed, record failed
4      8e50bbb   ``make signoff``                    SIGNOFF PASS: 29 passed, record included
=====  ========  ==================================  =========================================

2 Step 1: the record missed
===========================

The first rebuild passed every check but the run record, which read
2,844 excepted endpoints against run r11's 2,842; the other 16 figures lay
within their bounds. Its tree stage gave +0.307 ns setup where run r11's
gave +0.331 ns from the same placed database (synthesis and placement
were equal to the byte), with layer 3's memory clock on another delay
net. The tree stage, run once more on 8 threads from that placement,
gave run r11's trees, so the tree builder did not repeat exactly. Commit
``27e0ac7`` runs it on one thread; three runs from that placement then
gave the same trees and the same stage report.

3 Step 2: the record
====================

The rebuild of commit ``27e0ac7`` gave the trees of run r11 again. Its
route stage, run a second time from its tree database, repeated its global
route figures and the detailed router's violation counts over the eight
iterations of its first pass, after which it was stopped. The repair stage found six pins over their limits and mended
them with three buffers and three larger drivers. Sign-off with
``--record`` gave SIGNOFF PASS with 28 checks and wrote
``runs/signoff.csv``. Its figures are listed in the following table.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
setup, func, slow               +0.268 ns
hold, worst of three corners    +0.048 ns (fast, both modes)
setup, scan_shift, slow         +0.924 ns
power                           9.87 mW (clock 4.25 mW, memories 2.01 mW)
IR drop                         0.054% (0.64 mV)
DRC, LVS, antennas              0 violations, match, 0 faults
routed cell area                672,373 um2
wire length                     2,181,253 um, 263,280 vias
excepted endpoints              2,842
==============================  ==========================================

4 Step 3: the other tree again
==============================

The rebuild of commit ``5bef746`` had the same synthesis and placement,
and with the tree builder on one thread it still got the trees of step 1
(tree-stage setup +0.307 ns, 1,790 and 152 hold cells where step 2 had
1,797 and 153), and the record failed again on 2,844 excepted endpoints.
The trees therefore follow the process's memory layout, not the thread
count. Four tree-stage runs from that placement under ``setarch -R``,
without address-space randomization, all gave the trees of step 2, and
commit ``8e50bbb`` makes ``make`` run every layout stage that way.

5 Step 4: the sign-off run
==========================

The rebuild of commit ``8e50bbb`` ran every layout stage under
``setarch -R``. It got the trees of step 2, and its detailed router gave
the same violation counts in all sixteen iterations and its repair stage
the same nine changed cells. ``make signoff`` then gave SIGNOFF PASS with
29 checks, the run record among them, and not applicable: lock (no locked
files beside the clone), frozen, rebuilt, levels and faults. This is the
run that signs the base revision off.
