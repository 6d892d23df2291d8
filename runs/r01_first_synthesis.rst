.. ==========================================================================
.. r01_first_synthesis.rst
.. First synthesis, cell count by unit and PHI_CLUSTERS
.. ==========================================================================

=====================================
Run r01: First Synthesis and Its Size
=====================================

1 What was run
==============

The full RTL (every unit, six table memories) was synthesized by the
project's synthesis settings (``flow/config.mk``: OpenROAD-flow-scripts,
Yosys with the slang front end, hierarchy kept, ``ABC_AREA = 1``, slow-corner
Liberty) once for each accepted value of ``PHI_CLUSTERS``. The top was
elaborated with the parameter set through ``VERILOG_TOP_PARAMS``. Cells were
counted by unit with ``flow/unit_cells.py``, which leaves out the buffers
that ABC adds and the table memories. The RTL is commit ``6bd5dde``.

2 Result
========

The totals are listed in the following table. The per-unit counts are in
``runs/r01/units_phi_clusters_N.txt``.

==============  =============  ==============  ===========  ============  =====================
PHI_CLUSTERS    Cells          ABC buffers     Flip-flops   Area (um2)    Distance from 29,000
==============  =============  ==============  ===========  ============  =====================
3               27,510         1,309           5,287        446,774       1,490
4               32,337         2,092           5,557        498,800       3,337
5               37,624         2,594           5,927        559,893       8,624
==============  =============  ==============  ===========  ============  =====================

The cluster builders grow fastest with the parameter (7,946, 9,768 and
11,900 cells), followed by the claim units, whose order matrices grow with
the square of the cluster count.

3 Decision
==========

``PHI_CLUSTERS`` is set to 3, the value whose cell count comes nearest the
specification's 29,000 cells. The top's default, the interface datasheet and
the generated test cases were changed to match. With 3 clusters kept per
phi view there are 36 phi and 24 eta comparators over the six layers, and
the claim loop's select covers three clusters.

Area is given at the synthesized (non-scan) flip-flop size, so it is not yet
the figure of the utilization formula, which counts scan flip-flops.
