.. ==========================================================================
.. release_notes.rst
.. Contents, figures and open items of release 1.0
.. ==========================================================================

===============================
Bagan-RCM Release 1.0 Notes
===============================

1 Release
=========

Release 1.0 of Bagan-RCM is commit ``f990f57``. It holds two revisions
of the level ``bagan_rcm``, built by one flow in one outline with one pin
order. Both were rebuilt from clean checkouts of that commit and gave
SIGNOFF PASS under ``signoff run --release`` with 30 checks each (run r17,
step 2).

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
Target                                          Specification         Base (run r17)         Final (run r17)
==============================================  ====================  =====================  =====================
Setup at the slow corner                        slack >= 0            +0.140 ns              +0.090 ns
Hold at every corner                            slack >= 0            +0.016 ns              +0.025 ns
Latency, last strip to last match word          at most 12 cycles     10 cycles              10 cycles
Throughput                                      3 cycles a crossing   3.000                  3.000
Clock skew at each SRAM (register minus SRAM)   -100 to +400 ps       +132 to +319 ps        +115 to +296 ps
Static IR drop, ideal supplies at the pins      3% per rail           0.050%                 0.052%
DRC, LVS, antennas                              clean                 clean                  clean
Outline, pins, pin order                        frozen with the base  frozen                 equal (``[frozen]``)
Utilization (own formula)                       near 56% (final)      52.13%                 58.07%
Mutants caught, control mutants                 26 of 30, 14 of 20    28 of 30, 20 of 20     28 of 30, 20 of 20
Coverage, lines and branches                    90%                   100%, 100%             100%, 100%
Power, workload run                             --                    9.46 mW                10.58 mW
==============================================  ====================  =====================  =====================

Each revision's sign-off configuration includes the locked limits
unchanged, and ``runs/signoff.csv`` holds the record of both.

4 Open items
============

``signoff/pending`` is empty: no check of either revision is open. The
following figures missed an aim or an estimate, and none is a target of
the specification.

- The final revision fills 58.07% of the frozen outline, against the
  plan's estimate of about 56%, because of its 768 held strip bits. The
  outline stays as frozen, and the floorplan check keeps its band (51 to
  57%) for the base.
- The clk registers spread over 294 ps (base) and 268 ps (final) at the
  slow corner, against the 150 ps aimed at by the clock work of run r15.
- The area added from placement to the routed database is 42,821 um2
  (base, run r15) and 45,341 um2 (final, run r16), against an aim of
  40,000 um2.
- The IR figure holds the 28 TopMetal2 straps ideal; fed at the strap
  ends only, the base drops 0.090% (run r14).

The parent-level grid, flat timing across the boundary and the chip's
fill and density are the parent level's work (``doc/integration.rst``).
