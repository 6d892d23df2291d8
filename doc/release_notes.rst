.. ==========================================================================
.. release_notes.rst
.. Contents, figures and open items of release 1.1
.. ==========================================================================

=============================
Bagan-RCM Release 1.1 Notes
=============================

1 Release
=========

Release 1.1 of Bagan-RCM is commit ``752e035``. It holds the two
revisions of the level ``bagan_rcm`` of release 1.0.1, with the same RTL,
patch, testbench (now locked with its cases), constraints, outline and
pins, laid out with clock trees that the flow builds itself (run r19).
Both were rebuilt from clean checkouts of that commit, gave layouts
identical at every stage to those that clean clones of commit ``da4c36b``
(the same flow) built in other folders, and gave SIGNOFF PASS under
``signoff run --release`` (run r19, section 6). On 8 threads with nothing
else running, ``make signoff`` took 20 minutes and ``make signoff-final``
29.

The changes from release 1.0.1 (commit ``4f2d7d4``) are in the flow
only, and are listed in the following table.

====================================  ==========================================================
Change                                Reason (run r19)
====================================  ==========================================================
Own clock trees of equal depth        The tree builder put a buffer at every branch point:
                                      2,570 buffers took 3.90 mW, and clocks arrived 3.08 ns
                                      after the edge; now 941 buffers, 2.77 mW and 1.78 ns
Clock gates cloned by region          A gate drives one driver of at most 8 leaves; larger or
                                      wider gates are cloned, the clones named ``_cloneN``
Trim of leaves and drivers            The branches' loads differ; each cell takes the drive that
                                      brings its registers nearest the median at the global route
Scan chains stitched again by group   Clones split a gate's registers, which then alternated
                                      along a chain (646 hops across groups; now 163)
Repair stage times its own result     It read up to 37 ps more hold slack than sign-off; it now
                                      extracts its rerouted result and repairs it again, and
                                      reads its parasitics before the constraints
====================================  ==========================================================

2 Revisions
===========

The two revisions are listed in the following table. The base revision's
RTL is in ``rtl/``; the final revision is the patch ``eco/final.patch``,
which ``make final-tree`` applies to a copy.

==============================  =========================================  ==========================================
Item                            Base revision                              Final revision
==============================  =========================================  ==========================================
``ID`` register                 ``0x52434D01``                             ``0x52434D02``
``CONTROL`` register (0x0001)   reads 0 and ignores writes                 bits 5:0 enable each layer's
                                                                           previous-crossing OR
Previous-crossing strip maps    none                                       each layer's map as masked at the
                                                                           preceding crossing, ORed into the
                                                                           current masked map when the crossing
                                                                           number is one more, modulo 3,564
Equal phi distances             lower cluster index                        narrower cluster, then lower index
Sign-off configuration          ``signoff/bagan_rcm.toml``                 ``signoff/bagan_rcm_final.toml``, with a
                                                                           ``[frozen]`` table on the base's outline,
                                                                           pins and pin order
Build                           ``make signoff``                           ``make signoff-final``
==============================  =========================================  ==========================================

3 Figures
=========

The measured figures of both revisions are listed in the following table,
against the specification's targets.

==============================================  ====================  =====================  =====================
Target                                          Specification         Base (run r19)         Final (run r19)
==============================================  ====================  =====================  =====================
Setup at the slow corner                        slack >= 0            +0.263 ns              +0.198 ns
Hold at every corner                            slack >= 0            +0.056 ns              +0.033 ns
Latency, last strip to last match word          at most 12 cycles     10 cycles              10 cycles
Throughput                                      3 cycles a crossing   3.000                  3.000
Clock skew at each SRAM (register minus SRAM)   -100 to +400 ps       +162 to +313 ps        +132 to +351 ps
Static IR drop, ideal supplies at the pins      3% per rail           0.056%                 0.050%
DRC, LVS, antennas                              clean                 clean                  clean
Outline, pins, pin order                        frozen with the base  frozen                 equal (``[frozen]``)
Utilization (own formula)                       near 56% (final)      52.13%                 58.07%
Mutants caught, control mutants                 26 of 30, 14 of 20    28 of 30, 20 of 20     28 of 30, 20 of 20
Coverage, lines and branches                    90%                   100%, 100%             100%, 100%
Power, workload run                             --                    8.33 mW                9.13 mW
==============================================  ====================  =====================  =====================

The clock figures of releases 1.0.1 and 1.1 are compared in the run
record of run r19, section 6. Each revision's sign-off configuration
includes the locked limits unchanged, and ``runs/signoff.csv`` holds the
record of both.

4 Open items
============

``signoff/pending`` is empty: no check of either revision is open. The
following figures missed an aim or an estimate, and none is a target of
the specification.

- Clock power is 2.77 mW (base) and 2.96 mW (final), against aims of 2.6
  and 2.9 mW; the top tree's last nodes and the gates with their clones
  take most of what remains at the full clock rate.
- The clk registers spread over 220 ps (base) and 216 ps (final) at the
  slow corner, against an aim of 150 ps; the tree stage trims on the
  global route's parasitics, which the routed clock nets miss by up to
  110 ps.
- The final revision fills 58.07% of the frozen outline, against the
  plan's estimate of about 56%, because of its 768 held strip bits. The
  outline stays as frozen, and the floorplan check keeps its band (51 to
  57%) for the base.
- The layouts repeat on this machine image (one set of tool binaries, one
  kernel, 8 threads); another image may give other layouts, and
  ``scripts/compare_stages`` names the first stage that differs.

The parent-level grid, flat timing across the boundary and the chip's
fill and density are the parent level's work (``doc/integration.rst``).
