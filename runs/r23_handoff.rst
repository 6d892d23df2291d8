.. ==========================================================================
.. r23_handoff.rst
.. Hand-off views of release 1.2 from a clean clone
.. ==========================================================================

=====================================================
Run r23: Hand-Off Views of Release 1.2
=====================================================

1 Aim
=====

Run r22 rebuilt the three revisions of release 1.2 from clean clones and
signed them off, but ``make handoff`` did not complete: under ``make
-j3`` the target ran two makes of the final revision side by side, one for
its views and one for its layout (through ``metal-eco``), and both
rewrote the same input stamps of ``build/final_flow``. This run makes the
target safe under ``-j``, writes the views of all three revisions from a
clean clone, compares their abstracts, and signs the revisions off again
on the release commit.

2 Change
========

``final-views`` now waits for ``final-finish`` (``Makefile``, commit
``38242be``). Within one make, ``final-finish`` runs once, and both the
views of the final revision and the metal-only change start after it, so
only one make at a time works in ``build/final_flow``. The base revision's
views and the final revision's layout still build side by side, in
different folders. No stage script and no stage input changed, so every
content stamp is that of run r22.

Commit ``130bc5b`` then changed the specification and the interface
datasheet, in the base files and in the document hunks of both patches;
the patches' other hunks are byte for byte those of ``3a22beb``.

3 Rebuild
=========

A clean clone of ``38242be`` under ``/var/cache`` ran ``make -j3
handoff`` alone on the machine. The steps are listed in the following
table.

=====================================  =========  ============================================
Step                                   Time       Result
=====================================  =========  ============================================
``make -j3 handoff`` at ``38242be``    5,586 s    exit 0; three layouts and their views; both
                                                  abstract comparisons 4 passed, 0 failed
``make -j3 handoff`` after a pull of   184 s      exit 0; no layout stage and no base or final
``130bc5b``, in the same clone                    view ran again (content stamps equal); the
                                                  metal-change views, a target without an
                                                  output file, were written again; comparisons
                                                  4 passed, 0 failed each
=====================================  =========  ============================================

The layouts equal those of run r22. The SHA-256 of the synthesized
netlist, the routed DEF, the final DEF and the GDS (write times set to
zero), computed with the functions of ``scripts/compare_stages``, are
listed in the following table beside run r22's
(``runs/r22_compare_base.txt``, ``runs/r22_compare_clones.txt``); the
metal-change netlist, which only ``make signoff-metal`` builds, was hashed
after that target (section 5).

=============  ================  ====================  ====================
Revision       File              This run              Run r22
=============  ================  ====================  ====================
base           ``synth.v``       ``d317a650d4bff4dc``  ``d317a650d4bff4dc``
base           ``6_route.def``   ``9c83e5277d64fb65``  ``9c83e5277d64fb65``
base           ``final.def``     ``9a911d74d94fd679``  ``9a911d74d94fd679``
base           ``final.gds``     ``91bd79ba9ba7c0a6``  ``91bd79ba9ba7c0a6``
production     ``synth.v``       ``4f4a91cf730cc896``  ``4f4a91cf730cc896``
production     ``6_route.def``   ``61d7bcc5a49745c4``  ``61d7bcc5a49745c4``
production     ``final.def``     ``7a571e49a23caf21``  ``7a571e49a23caf21``
production     ``final.gds``     ``9e8f13e3ba58b024``  ``9e8f13e3ba58b024``
metal change   ``synth.v``       ``095017b6e9063ed6``  ``095017b6e9063ed6``
metal change   ``final.def``     ``75fcb772a5e0cc5d``  ``75fcb772a5e0cc5d``
metal change   ``final.gds``     ``280445f6ab814515``  ``280445f6ab814515``
=============  ================  ====================  ====================

4 Views
=======

Each revision's ``handoff`` folder holds the GDS, the abstract LEF, the
netlist without fill cells, SPEF and a Liberty timing model at the slow,
typical and fast corners, and the evaluated SDC of both modes at each
corner; every corner and mode is written in an OpenROAD session of its
own (``flow/handoff.tcl``). The folders hold 173, 190 and 190 MB. The
three Liberty models of each revision differ, and the clock's
``min_clock_tree_path`` on ``clk`` in the final revision reads 1.416 ns
(slow), 0.910 ns (typical) and 0.629 ns (fast), so the fast view carries
fast delays.

``scripts/compare_abstracts`` compared the base abstract with the
production one, and the production abstract with the metal-change one.
Each comparison passed its four checks: outline (``SIZE 1496.64 BY
1073.52``, ``CLASS BLOCK``), 676 pin names, the direction and use of 676
pins, and 836 pin shapes.

5 Sign-off
==========

The same clone, at ``130bc5b``, then ran the sign-off targets with
``SIGNOFF_FLAGS=--release`` one after the other. The results are listed
in the following table.

======================  =========  ===========================================================
Target                  Time       Result
======================  =========  ===========================================================
``make signoff``        1,001 s    SIGNOFF PASS, 29 checks; lock not applicable, since the
                                   clone had no locked limits beside it; CI ran beside it
``make signoff-final``  976 s      SIGNOFF PASS, 30 checks; setup +0.382 ns, hold +0.046 ns
                                   (fast), clock spread 175 ps, clock power 3.33 mW, power
                                   9.74 mW
``make signoff-metal``  1,287 s    SIGNOFF PASS, 30 checks; setup +0.381 ns, hold +0.045 ns
                                   (fast), clock spread 175 ps, clock power 3.33 mW, power
                                   9.74 mW, 119 nets re-routed; masks as in run r22 (Via4 2
                                   vias, Metal5 3.99 um2 changed)
``make signoff`` again  926 s      SIGNOFF PASS, 30 checks, the locked limits compared (a
                                   copy beside the clone), alone on the machine
======================  =========  ===========================================================

Every target ran on layouts already built, so the times are those of
sign-off, the project's checks and the benches. The final and
metal-change sign-offs have lock, rebuilt, levels and faults not
applicable, as in run r22: the two revisions run from patched copies
that have no locked limits beside them. The project's checks in each
target passed (clock report, scan shift on the routed netlist, four-state
run, benches; in ``make signoff`` also the floorplan check). The base
figures equal run r19's (setup +0.263 ns, hold +0.056 ns, clock power
2.77 mW, power 8.33 mW). The record rows of ``runs/signoff.csv`` were not
written again; sign-off's record check with ``--release`` held the
layouts to them.

The comparisons' and the sign-off targets' verdict lines are in
``runs/r23_handoff.txt``.

``bash .ci/run`` passed from another clean clone of ``130bc5b`` with an
empty ``HOME`` (12 passed, 0 failed, 886 s, beside the first ``make
signoff``).

6 Not checked
=============

The views were read by the abstract comparison and the Liberty check of
section 4 only; they were not loaded into a parent design, and the SPEF
and SDC were not read back by another tool. ``metal-views`` has no output
file, so every ``make handoff`` writes the metal-change views again.
