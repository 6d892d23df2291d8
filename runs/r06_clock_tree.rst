.. ==========================================================================
.. r06_clock_tree.rst
.. Clock trees, table memory clocks and hold repair
.. ==========================================================================

==================================================
Run r06: Clock Trees and Table Memory Clocks
==================================================

1 What was run
==============

The placed database of run r04 was rebuilt in ``build/flow_cts`` with the
commands of that run and taken through ``flow/cts.tcl`` several times, with
8 threads. Each attempt was judged by ``scripts/clock_report.tcl`` at the
slow, typical and fast corners (placement parasitics) and by the stage
report. The rebuild took 3 min 14 s and each tree stage about 3 min.

2 Table memory clocks
=====================

The tree builder puts macro clock pins on a tree of their own. The six
``A_CLK`` pins are therefore disconnected before the tree is built and
joined to the branch of their read-data registers afterwards, with
``sg13g2_buf_2`` cells in series until the registers lead the memory by
less than a set target.

In the first attempt each ``A_CLK`` hung on the net of the gate that clocks
most of its read-data registers. The three read-data gates of one memory
(first, second and ring) sat on different leaves, up to 0.28 ns apart, so
the 96 registers spread over 0.21 ns and two memories missed the 100 ps
bound at the slow corner:

.. code-block:: text

   g_lookup[1].u_lookup/u_table/u_macro   2427  96  2411  2481  2540   -15   113  FAIL
   g_lookup[3].u_lookup/u_table/u_macro   2551  96  2397  2532  2603  -154    52  FAIL
   corner slow: 2 table memories over the skew limit

The script now moves the three gates of a memory and its ``A_CLK`` onto one
net, the first gate's, or the first net up the tree with room for them
under the fanout limit. The worst skew then fell within the bound at every
corner, as the following table shows (register minus memory, worst over
the 96 registers).

=========  ===================  ===================
Corner     One gate's net (ps)  Gates joined (ps)
=========  ===================  ===================
slow       -154                 +86
typical    -92                  +61
fast       -61                  -53
=========  ===================  ===================

Six to eight buffers stand in front of each ``A_CLK``, because the gate and
the gated sub-tree below it take about 0.7 ns at the slow corner. The
target was later raised from 0.05 to 0.08 ns, since the routed memory
clocks came out up to 40 ps later than the placement estimate (run r07).

3 Fanout of the clock nets
==========================

On two small gated nets the branches of the H-tree were too short for a
buffer, and the root buffer drove all 16 leaf buffers:

.. code-block:: text

   clkbuf_0_u_ring_node/buffer_clk/X                     8     16     -8 (VIOLATED)
   clkbuf_0_u_strip_capture/u_builder_a/stage2_clk/X     8     16     -8 (VIOLATED)

``-branching_point_buffers_distance 10`` puts a buffer at every branch point
of 10 um or more. No clock net then exceeds a fanout of 8, at the cost of
about 0.17 ns more insertion delay at the slow corner.

4 Hold repair
=============

Before repair the worst hold slack was -0.833 ns, on memory ``A_ADDR``
pins at the slow corner, where the memory clock now arrives 0.6 to 0.7 ns
after the address registers'. With a margin of 0.08 ns the tree stage
inserted 728 hold cells and ended at +0.057 ns. The global route of run
r07 then read -0.107 ns and 180 failing endpoints, since the memory's hold
time grows with the routed clock slew. Repair at global route legalizes
after every few cells and had reached only 70 of them after 28 minutes, so
that run was stopped. With a margin of 0.15 ns at the tree stage the
global route of run r07 needed no repair. The attempts are compared in the following
table (slow corner setup, worst corner hold).

=================================  ==============  ==============
Figure                             Margin 0.08 ns  Margin 0.15 ns
=================================  ==============  ==============
Hold cells inserted                728             2,600
Setup WNS after the tree           +0.235 ns       +0.235 ns
Hold WNS after the tree            +0.057 ns       +0.145 ns
Hold WNS at global route           -0.107 ns       +0.027 ns
=================================  ==============  ==============

The larger margin took the standard-cell area from 633,489 um2 before
repair to 675,937 um2 after it.

A second hold round follows the first detailed placement, because
legalizing the hold cells took up to 0.09 ns from some memory input paths.

5 Check of the clock report
===========================

``scripts/clock_report.tcl`` runs one session for each corner and exits with
1 when a read-data register's clock lies more than ``CLOCK_SKEW_LIMIT`` from
its memory's. On the routed database of run r08 it passed with the 100 ps
bound (worst 82 ps, layer 4, slow corner) and failed, as it must, with a
bound of 50 ps:

.. code-block:: text

   $ CLOCK_SKEW_LIMIT=0.050 openroad -no_splash -exit scripts/clock_report.tcl
   g_lookup[4].u_lookup/u_table/u_macro   2390  96  2308  2353  2429   -82    39  FAIL
   corner slow: 4 table memories over the skew limit
   g_lookup[2].u_lookup/u_table/u_macro   1516  96  1537  1548  1572    21    57  FAIL
   corner typ: 1 table memories over the skew limit
   corner fast: every table memory within the skew limit
   clock report: failed at slow typ
   exit 1

6 Not checked
=============

The figures above use placement parasitics, and the tree builder is not
fully repeatable: between runs of the same script the memory clocks landed
on different leaf nets and took six to eight buffers. The overall clock
skew is large (0.38 ns at the slow corner over all ``clk`` registers),
because the gated sub-trees are balanced coarsely.
