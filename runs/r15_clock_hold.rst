.. ==========================================================================
.. r15_clock_hold.rst
.. Clock trees, hold repair and area of the base revision
.. ==========================================================================

======================================================
Run r15: Clock Trees, Hold Repair and Area of the Base
======================================================

1 What was run
==============

``scripts/closure_report.tcl`` measured the clean rebuild of run r13 first
(``runs/r15_closure_before.txt``): hold cells by the endpoint that each
serves, clock arrivals by clock-gate group, and area by stage, with the
flow's own extraction at both corners. Tree-stage variants then ran on one
placed database, each judged by its clock spread, hold cells and area at
the placement estimate, and the chosen flow built the base from synthesis
to GDS in one folder, 8 threads, followed by ``signoff run`` and the
project's checks. The figures of section 4 come from that layout.

2 What the measurement showed
=============================

Of the 1,971 hold cells of run r13, 1,228 sat on scan shift hops and 489
on functional paths, nearly all between registers under different clock
gates, 184 at the memory inputs and 65 in the ring domain. Before repair
only 165 endpoints failed hold at the fast corner, so the tree stage's
0.15 ns margin, not the skew itself, bought most of the cells. The hops
that crossed between gate groups got a cell in 1,374 of 2,886 cases, and
those inside one group in 11 of 2,390:

.. code-block:: text

   hops                          n with cells  cells | slow: with without | fast: with without
   same gate                  2390         11     11 |       62        0 |       26        0
   across gates               2886       1374   1380 |       43      -39 |       20      -18

The clk registers spread over 517 ps at the slow corner (531 ps with
sign-off's parasitics), almost all of it between gate groups, from -185 to
+256 ps against the ungated registers. The tree stage added 87,594 um2, of
which 49,769 um2 were 2,110 ``sg13g2_buf_8`` clock buffers and 31,884 um2
hold cells.

3 Causes and fixes
==================

3.1 Clock balance
-----------------

The tree builder puts the clock gates on one tree and the ungated
registers on another, and balances them by its own estimate of each
gate's sub-tree. ``flow/cts.tcl`` now delays each early sub-tree at its
top by buffers in series: the highest cell whose whole sub-tree is early
and stays below the latest register with one more buffer gets one, once a
pass, until every register lies within 65 ps of a target 65 ps below the
latest register at the placement estimate. Registers on a net beside
sub-trees share one buffer. The tree's own cells are locked while the new
buffers are legalized, because legalizing them first moved the arrivals by
up to 60 ps.

A buffer adds 0.12 to 0.15 ns at the slow corner, which is the step of the
balance. A finer step was tried by giving the leaf buffers of early
registers the next smaller drive (319 leaves), but 40 register clock pins
then read 229 ps of slew at the typical corner against sign-off's 150 ps,
so that step was taken out.

3.2 Memory clocks
-----------------

Each ``A_CLK`` hangs on the net of its read-data gates, ahead of the
gates and their sub-trees, and buffers in series bring it within 0.30 ns of
its read-data registers at the slow corner, so that it arrives 0.2 to 0.3
ns ahead. The read path gains that time, and the input hold needs less
repair. The specification's section on timing at the macro now states the
window, -100 to +400 ps of register minus memory clock, that
``scripts/clock_report.tcl`` checks.

3.3 Scan chains
---------------

Within each chain's strip the flops of one clock gate now follow each
other, the gates in order of their flops' mean position from west to
east. Hops between gate groups fell from 2,886 to 198, and the chains
still number 7 on ``clk`` (712 flops each) and 1 on ``ring_clk`` (300).

3.4 Hold margins
----------------

The tree stage repairs hold to 0.05 ns instead of 0.15 ns, and the flow's
own 0.25 ns of hold uncertainty at the memory clock pins is gone. The
global route repairs hold only below 0, and its floor for starting the
detailed route is -0.20 ns, since the repair stage on the routed
database, with parasitics scaled as sign-off scales them, mends the rest
where it is read exactly. In the layout of section 4 the tree stage
inserted 110 hold cells, the global route read hold down to -0.155 ns and
repaired none, and the repair stage inserted 25 cells on the scaled
extraction, after which sign-off read +0.007 ns at the fast corner.

3.5 Clock buffers
-----------------

Left to itself the tree builder put ``sg13g2_buf_8`` at every node. The
variants tried on one placement are listed in the following table, at the
placement estimate after the tree stage.

==========================================  ==========  ===========  =========  ==========
Tree buffers                                Insertion   Spread       Delay      Area added
                                            (ns)        (ns)         buffers    (um2)
==========================================  ==========  ===========  =========  ==========
``buf_8`` everywhere (builder's choice)     2.8 to 3.0  0.19         272        59,345
``buf_4`` nodes and leaves, no dummy loads  3.1 to 3.3  0.22         166        40,245
``buf_2`` nodes, ``buf_4`` leaves           3.8 to 4.0  0.23         --         32,035
each buffer sized down to a 0.20 ns slew    3.6 to 4.1  0.57         435        --
==========================================  ==========  ===========  =========  ==========

With ``buf_2`` nodes the trees came out twice as uneven before the balance
(0.95 ns), and in the layout run that followed the balance needed 417
buffers and still left 0.44 ns. Sizing every buffer down to a slew bound
unbalanced the trees by 0.88 ns. ``buf_4`` nodes and leaves were taken.

4 Before and after
==================

The figures of run r13 and of this run are listed in the following table,
with sign-off's parasitics unless a row says otherwise.

=============================================  ======================  ======================
Figure                                         Run r13                 Run r15
=============================================  ======================  ======================
Hold cells (tree, route, repair stage)         1,950 + 18 + 3 = 1,971  110 + 0 + 25 = 135
Hold cells at the memory inputs                184                     43
Hold cells on scan shift hops                  1,228                   3
Scan shift hops across clock gates             2,886                   198
Area added, placement to routed (um2)          88,728                  42,821
Clock tree buffers (um2)                       49,769                  31,469
Balance delay buffers (um2)                    --                      6,670 (444 cells)
clk spread over the registers, slow            531 ps                  305 ps
clk spread, fast (flow's extraction)           220 ps                  111 ps
Mean clk arrival, slow                         2.29 ns                 3.09 ns
Memory clock ahead of read-data registers      -58 to +40 ps (mean)    169 to 245 ps (mean)
Setup, slow                                    +0.268 ns               +0.214 ns
Hold, worst corner                             +0.048 ns               +0.007 ns (fast)
Power (clock trees)                            9.87 mW (4.25 mW)       9.54 mW (3.96 mW)
Routed cell area (um2)                         672,373                 626,250
Wire length                                    2,181,253 um            2,269,530 um
=============================================  ======================  ======================

The hold cells, the hops and the areas come from
``scripts/closure_report.tcl`` (``runs/r15_closure_before.txt`` and
``runs/r15_closure_after.txt``), whose area table counts the balance's
buffers in two rows, clock delay cells and other new cells (those named
inside a module). The layout picture is ``runs/r15_final.png``. Sign-off gave SIGNOFF PASS with 29 checks and
recorded ``runs/signoff.csv``; ``scripts/clock_report.tcl`` passed at the
three corners (register minus memory clock from 119 to 316 ps at the slow
corner), the scan
chains shifted on the routed netlist, and the floorplan check passed.

5 Missed aims and what was not checked
======================================

Three aims of the work were not all met, and the limits are as follows.

- The area added from placement to the routed database is 42,821 um2,
  against an aim of 40,000 um2. The tree takes 31,469 um2 in 2,103
  buffers, because the builder's H-trees put a buffer at every branch
  point of each gated sub-tree (63 buffers for the 114 flops of one
  distance stage), and the balance adds 6,670 um2. Trees with fewer nodes
  are the remaining lever; the builder offers no control of it short of
  building the sub-trees by hand.
- The clk spread at the slow corner is 305 ps with sign-off's parasitics,
  against an aim of 150 ps. The balance steps by one buffer, 0.12 to
  0.15 ns at the slow corner, within a window of 65 ps either side of its
  target, and ends at 0.18 ns on the placement estimate; routing widens
  it, most within the ungated registers (150 ps) and the largest gated
  groups (up to 170 ps). Finer steps by smaller leaf drives broke
  sign-off's 150 ps clock slew. At the fast corner the spread is 111 ps.
- Hold at the fast corner is met by 7 ps, on a memory data input, which
  the repair stage left at its 0.03 ns margin on its own extraction.

The hold cells stay well under the aim of about 600. The tree stage's
estimate against the routed extraction was compared by worst slack and
by the repair stage's cell count only, not endpoint by endpoint.
