.. ==========================================================================
.. release_notes.rst
.. Contents, figures and open items of release 1.0.1
.. ==========================================================================

=================================
Bagan-RCM Release 1.0.1 Notes
=================================

1 Release
=========

Release 1.0.1 of Bagan-RCM is commit ``4f2d7d4``. It holds two revisions
of the level ``bagan_rcm``, built by one flow in one outline with one pin
order. Both were rebuilt from clean checkouts of that commit in folders
of different paths, gave identical layouts, and gave SIGNOFF PASS under
``signoff run --release`` (run r18, section 6). On 8 threads, ``make
signoff`` took 40 minutes and ``make signoff-final`` 51 alone, and 45 and
55 minutes side by side in two clones.

Release 1.0 (commit ``f990f57``, run r17) holds the same RTL, patch,
testbench, constraints and floorplan. Its base revision rebuilt to the
signed-off layout only in the folder where it was built: the clock stage
ordered objects by their addresses, which follow the folder and the
environment. Release 1.0.1 changes the flow only, as listed in the
following table.

====================================  ==========================================================
Change                                Reason (run r18)
====================================  ==========================================================
Read-data registers sorted by name    The memory clocks joined the net chosen by address order
Every stage run by ``run_stage``      A tool's result can follow its objects' addresses, which
                                      follow the checkout's path and the environment; the stage
                                      gets the same ones in any folder
Thread count fixed at 8               Some tools' results follow the thread count; every figure
                                      of the release comes from 8
Clock pin slew in the repair stage    One flop's clock pin read 158 ps at the typical corner on
                                      the routed wire, over sign-off's 150 ps; pins over 0.20 ns
                                      at the slow corner get a larger buffer
Global route repair to 0.25 ns        Antenna diodes took the final revision from +0.077 to
                                      -0.124 ns after the repair
Repair stage setup to 0.10 ns         Nets that the repair changes are estimated until routed;
                                      the final revision read +0.052 ns there and -0.016 ns at
                                      sign-off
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
Target                                          Specification         Base (run r18)         Final (run r18)
==============================================  ====================  =====================  =====================
Setup at the slow corner                        slack >= 0            +0.158 ns              +0.070 ns
Hold at every corner                            slack >= 0            +0.002 ns              +0.003 ns
Latency, last strip to last match word          at most 12 cycles     10 cycles              10 cycles
Throughput                                      3 cycles a crossing   3.000                  3.000
Clock skew at each SRAM (register minus SRAM)   -100 to +400 ps       +133 to +331 ps        +114 to +314 ps
Static IR drop, ideal supplies at the pins      3% per rail           0.047%                 0.052%
DRC, LVS, antennas                              clean                 clean                  clean
Outline, pins, pin order                        frozen with the base  frozen                 equal (``[frozen]``)
Utilization (own formula)                       near 56% (final)      52.13%                 58.07%
Mutants caught, control mutants                 26 of 30, 14 of 20    28 of 30, 20 of 20     28 of 30, 20 of 20
Coverage, lines and branches                    90%                   100%, 100%             100%, 100%
Power, workload run                             --                    9.48 mW                10.59 mW
==============================================  ====================  =====================  =====================

Each revision's sign-off configuration includes the locked limits
unchanged, and ``runs/signoff.csv`` holds the record of both.

4 Open items
============

``signoff/pending`` is empty: no check of either revision is open. The
following figures missed an aim or an estimate, or hold little margin,
and none is a target of the specification.

- Hold is met by 2 ps (base, a memory data input at the fast corner) and
  3 ps (final): the repair stage repairs hold to 0.03 ns on its own
  extraction, and sign-off reads up to 28 ps less.
- The final revision fills 58.07% of the frozen outline, against the
  plan's estimate of about 56%, because of its 768 held strip bits. The
  outline stays as frozen, and the floorplan check keeps its band (51 to
  57%) for the base.
- The clk registers spread over 317 ps (base) and 425 ps (final) at the
  slow corner, against the 150 ps aimed at by the clock work of run r15.
  The final revision's spread was 268 ps in release 1.0; its ungated
  registers now sit 100 to 120 ps after the gated groups once routed, a
  cause not yet traced.
- The area added from placement to the routed database is 43,163 um2
  (base) and 45,255 um2 (final), against an aim of 40,000 um2.
- The IR figure holds the 28 TopMetal2 straps ideal; fed at the strap
  ends only, release 1.0's base dropped 0.090% (run r14), and the study
  was not repeated on release 1.0.1.
- The layouts repeat on this machine image (one set of tool binaries, one
  kernel, 8 threads); another image may give other layouts, and
  ``scripts/compare_stages`` names the first stage that differs.

The parent-level grid, flat timing across the boundary and the chip's
fill and density are the parent level's work (``doc/integration.rst``).
