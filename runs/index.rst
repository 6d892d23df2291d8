.. ==========================================================================
.. index.rst
.. Table of the layout runs
.. ==========================================================================

=========
Run Table
=========

Each run that decided something has a record in this folder. The runs are
listed in the following table. Setup is at the slow corner, and every
figure before the clock tree uses ideal clocks. Area is the standard-cell
area at the stage reached.

=====  ============  ==================  =========  =========  =========  ========  =====  ============
Run    Clusters      Stage reached       WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC    Area (um2)
=====  ============  ==================  =========  =========  =========  ========  =====  ============
r01    3, 4, 5       synthesis           --         --         --         --        --     446,774 (3)
r02    4             placement           +0.378     0          -0.477     0         --     634,375
r03    4             placement           +0.282     0          -0.482     0         --     641,567
r04    3             placement           +0.357     0          -0.504     0         --     580,214
r05    3             placement           +0.339     0          -0.333     0         --     578,748
r06    3             clock tree          +0.235     0          +0.145     --        --     675,937
r07    3             routed, GDS         +0.250     0          -0.026     0         0      677,434
r08    3             sign-off            -0.029     -0.037     -0.082     0         0      677,867
r09    3             sign-off            -0.057     -0.057     +0.064     0         0      681,275
r10    3             sign-off            +0.366     0          +0.081     0         0      700,351
r11    3             sign-off, freeze    +0.259     0          +0.046     0         0      672,333
r12    3, final      placement           +0.336     0          --         --        --     649,739
r13    3             sign-off, clean     +0.268     0          +0.048     0         0      672,373
r14    3             IR study            --         --         --         --        --     --
r15    3             sign-off            +0.214     0          +0.007     0         0      626,250
r16    3, final      sign-off            +0.090     0          +0.025     0         0      695,170
r17    3             sign-off, clean     +0.140     0          +0.016     0         0      626,055
r18    3, final      sign-off, clean     +0.158     0          +0.002     0         0      626,589
r19    3, final      sign-off, clean     +0.263     0          +0.056     0         0      608,252
r20    final         sign-off            +0.382     0          +0.046     0         0      686,745
r21    metal change  sign-off            +0.379     0          +0.045     --        0      686,745
r22    metal change  sign-off, clean     +0.381     0          +0.045     --        0      686,745
r23    metal change  hand-off, clean     +0.381     0          +0.045     --        0      686,745
r24    3, final      sign-off, diodes    +0.183     0          +0.052     0         0      615,386
=====  ============  ==================  =========  =========  =========  ========  =====  ============

Overflow is that of a global route run on the placed database up to run
r05, and of the layout's own global route from run r07 on. Figures of run
r06 use placement parasitics and propagated clocks, and those of run r07
the flow's own extraction at nominal RC. From run r08 on they are
sign-off's, with the maximum RC at the slow corner and the minimum at the
fast one, and hold is the worst over the three corners. DRC counts the
router's markers in run r07 and the kit's deck from run r08 on. Run r05
was not kept, and the layouts of runs r06 and r07 are in
``build/flow_cts``. Run r10 had registered masks that the frozen RTL does
not keep, and run r11 is the layout of the frozen RTL in its frozen
outline; both passed through the repair stage on the routed database. Run
r12 places the final revision in the frozen outline, and run r13 rebuilds
the frozen base from clean checkouts; its row gives the recorded rebuild.
Run r14 is an IR-drop study on run r13's layout with the supplies fed at
the strap ends only. Run r15 reworks the base's clock trees and hold
repair and signs the base off again, and run r16 lays the final revision
out in the frozen outline and pins and signs it off. Run r17 rebuilds both
revisions from clean checkouts for release 1.0; its row gives the base's
clean rebuild, and the final revision's repeated run r16. Run r18 finds
why a clean checkout in another folder did not repeat run r17, makes the
flow repeat in any folder, and rebuilds both revisions for release 1.0.1;
its row gives the base, and the final revision had setup +0.070 ns, hold
+0.003 ns and 695,082 um2. Run r19 replaces the tree builder by the
project's own clock trees of equal depth, has the repair stage time its
own routed result, and rebuilds both revisions for release 1.1; its row
gives the base, and the final revision had setup +0.198 ns, hold +0.033
ns and 676,651 um2.
Run r20 adds spare cells and the metal revision field to the final
revision, mends the spare plan after run r21's first attempts, and signs
the production revision off; its row gives that revision. Run r21 makes
the metal-only change on run r20's routed database; its row gives the
metal-change revision, whose global route covers only the changed nets.
Run r22 routes the same change in a session of its own with every other
wire held, and rebuilds the production and metal-change revisions from
clean clones for release 1.2; its row gives the metal-change revision of
the release. Run r23 rebuilds the three revisions of release 1.2 from a
clean clone with ``make handoff``, writes their hand-off views, compares
their abstracts and signs them off again; its row gives the metal-change
revision. Run r24 puts antenna diodes at the memories, adds a
strict antenna check of the GDS and lays out and signs off the three
revisions of release 1.2.1 again; its row gives the base, and the
production revision had setup +0.353 ns, hold +0.036 ns and 694,144 um2.
