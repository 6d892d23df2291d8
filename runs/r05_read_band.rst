.. ==========================================================================
.. r05_read_band.rst
.. Read-data registers held at the memory pins
.. ==========================================================================

================================================
Run r05: Read-Data Registers at the Memory Pins
================================================

1 What was run
==============

To give the table read more than its 0.36 ns in run r04, the 96 read-data
registers of each memory were put in a placement region along the
memory's pin edge, outside the 10 um halo, before global placement. The
netlist and floorplan were those of run r04. The run folders are
``build/flow_run06`` to ``build/flow_run08``.

2 Result
========

The placer keeps every other cell out of a region, so a band 40 um deep
and as wide as the memory, holding 96 flip-flops, stood mostly empty and
pushed the builders' logic away. The table read gained, and builder A lost
more:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density 0.6100.

A band of five rows (18.9 um) was too small to legalize:

.. code-block:: text

   [ERROR DPL-0016] cannot place instance g_lookup\[2\].u_lookup/first_entry\[28\]$_DFF_P_.

The figures are compared in the following table (slow corner, ideal
clocks). The 40 um band was run with the 0.3 ns setup margin of
``repair_timing``.

===============================  ============  ==============  ===========
Figure                           No band       40 um band      18.9 um band
===============================  ============  ==============  ===========
Table read slack                 +0.357 ns     +0.668 ns       failed
Builder A slack                  +0.851 ns     +0.339 ns       failed
Placed setup WNS                 +0.357 ns     +0.339 ns       failed
Setup WNS after global route     +0.267 ns     -0.103 ns       not run
===============================  ============  ==============  ===========

3 Decision
==========

The placement has no regions. The 0.3 ns setup margin stays in
``flow/place.tcl``, and the run without a band gives the same database as
run r04, since no path there lies under the margin.
