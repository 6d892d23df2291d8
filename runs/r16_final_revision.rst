.. ==========================================================================
.. r16_final_revision.rst
.. Final revision laid out in the frozen outline and signed off
.. ==========================================================================

======================================================
Run r16: Final Revision in the Frozen Outline and Pins
======================================================

1 What was run
==============

``make final-finish`` applied ``eco/final.patch`` to a copy, synthesized
the patched RTL and ran the base revision's layout stages on it in a run
folder of its own, in the frozen outline with the frozen pin order, 6
threads. ``signoff run signoff/bagan_rcm_final.toml`` then judged it from
inside the patched tree, and the project's checks that apply to the final
revision followed. A first layout with the flow of run r13 came before
the flow changes of run r15 (the trial of section 2).

2 The trial: nominal parasitics in the repair stage
===================================================

With the flow of run r13 the final revision routed clean and passed 27
checks, but failed slack, electrical and the record:

.. code-block:: text

   FAIL  slack: setup/func/slow -0.128 ns, u_config/command_address[1] -> u_config/ack_data[4]
   FAIL  electrical: input10945/X 316.2 fF (at most 300), port buffer of seg_word[36]

The flow's own timing of the same database read +0.386 ns on that path and
no load over its limit. The repair stage read the kit's nominal extraction
at the slow corner, while sign-off takes 1.12 times the extracted
capacitance there and 0.88 times at the fast corner; with the same scaling
the flow read -0.128 ns and 316 fF, as sign-off did. ``flow/extract.tcl``
now writes each corner's parasitics scaled that way, and
``flow/eco.tcl`` reads them. A repair stage on the trial's routed
database with the scaled parasitics mended 18 pins and 4 setup endpoints,
and sign-off then passed every check but the record (setup +0.052 ns,
hold +0.102 ns).

3 The layout
============

The layout used the flow of run r15. Its figures by stage are listed in
the following table; the tree stage and global route use their own
estimates, and the repair stage reads the scaled extraction.

==========================================  =====================================
Stage                                       Figures
==========================================  =====================================
Synthesis and scan                          28,956 cells, 6,077 scan flops
Placement                                   setup +0.328 ns, TNS 0
Scan chains                                 6 x 826, 821 on ``clk``, 300 on ``ring_clk``
Clock trees and balance                     clk spread 0.179 ns (estimate), 109 hold cells
Global route                                overflow 0, setup +0.001 ns, hold -0.108 ns
Detailed route                              0 violations
Repair stage                                16 pins over a limit mended, 1 setup
                                            endpoint, 32 hold cells
==========================================  =====================================

The repair stage first buffered one memory output (``A_DOUT[14]`` of
layer 3) three more times in series, because the net kept its old routed
parasitics until it was routed again and each round read it over its load
limit once more. ``flow/eco.tcl`` now buffers a memory output once, and
the repair stage was run again on the same routed database; the figures
here are from that second repair.

4 Results
=========

Sign-off gave SIGNOFF PASS with 29 checks; its ``[frozen]`` check found
no change of ports, pins, pin order or outline against the base's layout.
The run record was written to ``runs/signoff.csv``. The figures are
listed in the following table, beside the base's of run r15.

========================================  ==================  ==================
Figure                                    Base, run r15       Final, run r16
========================================  ==================  ==================
Setup, slow                               +0.214 ns           +0.090 ns
Hold, worst corner                        +0.007 ns (fast)    +0.025 ns (slow)
Clock spread, clk, slow                   305 ps              268 ps
Register minus memory clock, slow         +119 to +316 ps     +115 to +296 ps
Hold cells (tree, route, repair stage)    110 + 0 + 25        109 + 0 + 32
Area added, placement to routed (um2)     42,821              45,341
Routed cell area (um2)                    626,250             695,170
Power (clock trees)                       9.54 mW (3.96 mW)   10.58 mW (4.41 mW)
IR drop, ideal supplies at the pins       0.049%              0.052%
Wire length                               2,269,530 um        2,350,529 um
DRC, LVS, antennas                        clean               clean
Latency, throughput (bench)               10, 3.000           10, 3.000
========================================  ==================  ==================

The worst setup path of the final revision is the ring's register read
into ``u_config/ack_data``, launched from ``u_config/command_address``.
``scripts/compare_revisions`` found the bench's latency and throughput
equal to the base's, ``scripts/clock_report.tcl`` passed at the three
corners, the scan chains shifted on the routed netlist, and the four-state
run passed in the patched tree. The layout picture is
``runs/r16_final.png``.

5 What was not checked
======================

The floorplan check was not run on the final revision, since its
utilization band (51 to 57%) is the base's and the final revision fills
58.07% of the frozen outline. The lock check does not apply inside the
patched tree, which has no copy of the locked limits beside it; the tree
includes the project's limits file unchanged. The setup margin of
+0.090 ns is the thinnest of the two revisions.
