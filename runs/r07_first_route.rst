.. ==========================================================================
.. r07_first_route.rst
.. First global and detailed route, fill and GDS
.. ==========================================================================

==========================================
Run r07: First Route to GDS
==========================================

1 What was run
==============

The tree database of run r06 (hold margin 0.15 ns) in ``build/flow_cts``
was taken through ``flow/route.tcl`` and ``flow/finish.tcl`` with 8
threads. ``flow/place.tcl`` had no port buffers yet. Run times are listed
in the following table.

========================================  ===========
Step                                      Time
========================================  ===========
Route stage (global route to ECO route)   16 min 26 s
Fill, database, DEF, GDS, picture         27 s
``scripts/clock_report.tcl`` (3 corners)  53 s
========================================  ===========

2 Global route
==============

The global route had no overflow with the layer adjustments of
``flow/settings.tcl``:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           99025         65434           66.08%             0 /  0 /  0
   Metal3          173448        107220           61.82%             0 /  0 /  0
   Metal4          245543         58539           23.84%             0 /  0 /  0
   Metal5          293342         64767           22.08%             0 /  0 /  0

Setup read +0.364 ns and hold +0.027 ns on the global route's parasitics,
so no repair ran there. Antenna repair found 95 violations and cleared them
in four rounds with 257 ``sg13g2_antennanp`` diodes, after which setup read
+0.236 ns.

3 Detailed route
================

The router went from 9,506 violations after the first pass to 0 after the
eighth. The check after it found 11 antenna nets on wires longer than the
global route had foreseen. One repair round (18 diodes) and an incremental
route cleared them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 11 net violations.
   [INFO GRT-0015] Inserted 18 diodes.
   [INFO ANT-0002] Found 0 net violations.

4 Fill and GDS
==============

Filler cells only (``sg13g2_fill_8`` to ``sg13g2_fill_1``, 41,640 of them)
fill the rows, and KLayout streamed the DEF with the platform's layer
technology written beside it. The platform's layer map puts every pin shape
on the drawing datatype as well as on the pin datatype (Metal2 10/0 and
10/2, Metal3 30/0 and 30/2), and no pin area in the GDS lies off the
drawing layer, so no pin copy is needed on this kit. The memory's GDS was
merged, with only its eight empty placeholder cells skipped.

5 Timing after extraction
=========================

The first routed report read -0.688 ns of hold at the slow corner. The
extracted parasitics had reached the timer at one corner only:

.. code-block:: text

   Found 40699 unannotated drivers.

``flow/finish.tcl`` and ``scripts/clock_report.tcl`` now write the
extraction to a SPEF and read it back at each corner, after which 294
drivers stay unannotated (the input ports and the ``scan_out`` buffers,
whose escaped names the reader does not match). The figures are compared in
the following table.

==============================  ==============  ==============
Figure                          Global route    Extracted
==============================  ==============  ==============
Setup WNS (slow)                +0.236 ns       +0.250 ns
Hold WNS                        +0.027 ns       -0.026 ns (fast)
Worst memory clock skew (slow)  --              -86 ps
Worst port register off mean    --              302 ps (slow)
==============================  ==============  ==============

The hold miss is ``scan_in[4]`` to the scan input of
``g_lookup[3].u_lookup/first_entry[25]``, the first flop of chain 4, whose
clock arrives 0.2 ns after the mean that the port's budget counts from.
The worst setup paths are builder A's stage 1 (``start_stage1[34]``,
``end_stage1[34]``) at +0.250 ns.

6 Decisions
===========

The ports had no buffers, which sign-off requires of every port that
switches, so ``flow/place.tcl`` now runs ``buffer_ports`` ahead of
``repair_design``. The memory clock target went from 0.05 to 0.08 ns
(run r06). Both changes took effect in run r08.
