.. ==========================================================================
.. r02_first_placement.rst
.. First floorplan and placement, four phi clusters
.. ==========================================================================

=======================================
Run r02: First Floorplan and Placement
=======================================

1 What was run
==============

The netlist of run r01 at ``PHI_CLUSTERS`` = 4 went through the layout
stages ``flow/floorplan.tcl``, ``flow/grid.tcl`` and ``flow/place.tcl`` with
8 threads, timed with ``constraints/func.sdc`` as committed. Global routing
was then run once in a separate session on the placed database, only to read
congestion and slew. The run folder is ``build/flow_run01``.

2 Result
========

The floorplan and placed figures are listed in the following table. Setup is
at the slow corner with ideal clocks, hold at either corner.

=====================================  ===============================
Figure                                 Value
=====================================  ===============================
A (scan flops, one tie per tied pin)   615,713 um2
Core                                   1,525.44 x 1,088.64 um
Utilization by the formula             52.08%
West strip                             225.12 um
Placed setup WNS, TNS                  +0.378 ns, 0
Placed hold WNS (ideal clocks)         -0.477 ns
Global route overflow                  0 (Metal2 62%, Metal3 57%)
Setup WNS after global route           +0.081 ns
Placement run time                     123 s
=====================================  ===============================

The worst placed path is a table read, from ``A_CLK`` of layer 1's memory
to its ``first_entry`` register (6.79 ns clock to output, two wire buffers).

3 Fault and fix
===============

The electrical report after global routing showed the scan enable
unbuffered:

.. code-block:: text

   u_strip_capture/overflow_pending$_DFF_PN0_/SCE    2.51   97.72  -95.21 (VIOLATED)

``func.sdc`` holds ``scan_en`` at 0, and ``repair_design`` leaves a net of
constant value alone, so the net that reaches all 5,557 scan flops kept one
driver. The layout stages now time the design with both test inputs free
(run r03).
