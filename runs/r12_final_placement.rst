.. ==========================================================================
.. r12_final_placement.rst
.. Final revision placed in the frozen outline, a first look
.. ==========================================================================

==========================================================
Run r12: Final Revision Placed in the Frozen Outline
==========================================================

1 What was run
==============

``make final-bench`` applied ``eco/final.patch`` to a copy of the frozen
base in ``build/final/tree``, and ``make -f <project>/Makefile place
FLOW_DIR=build/flow FLOW_THREADS=4`` ran synthesis, the floorplan with the
frozen outline, the grid and placement there. ``scripts/check_floorplan.tcl``
and one timing query on the placed database followed. The run goes no
further than placement: it shows whether the final revision fits the
frozen outline and pins before its own layout run.

2 Figures
=========

The figures of the placed final revision are listed in the following
table, beside those of the frozen base (run r11).

=======================================  ===================  ===================
Figure                                   Base, run r11        Final, run r12
=======================================  ===================  ===================
cells, without ABC buffers and memories  27,210               28,956
flops                                    5,284                6,077
A (scan flops, ties per pin)             557,891.7 um2        621,446.5 um2
utilization in the frozen outline        52.13%               58.07%
placed standard-cell area                583,646 um2          649,739 um2
placed setup WNS, slow, ideal clocks     +0.358 ns            +0.336 ns
builder A stage 1, worst path            --                   +1.162 ns
scan chains                              7 x 712, 300         6 x 826, 821, 300
=======================================  ===================  ===================

The worst path is a memory read in both. In the final revision the
builders' stage 1 starts at ``CONTROL`` and the previous-crossing select,
whose enable reaches 128 gates through a buffer tree of about 2 ns, and
still has 1.162 ns to spare at placement.

3 Findings
==========

- ``scripts/check_floorplan.tcl`` fails its utilization item on the final
  revision: 58.07% against its band of 51 to 57%. The plan expected the
  final revision near 56%; its previous-crossing store adds 793 flops.
  The other eleven items pass, pins and tables included.
- Timing at placement leaves the same margin as the base, so the final
  revision's own layout run starts from the same flow.
