.. ==========================================================================
.. r14_ir_study.rst
.. IR drop with supplies at the strap ends
.. ==========================================================================

=================================================
Run r14: IR Drop with Supplies at the Strap Ends
=================================================

1 What was run
==============

The sign-off IR figure of run r13 feeds VDD and VSS over every TopMetal2
pin shape. Each strap's pin holds a shape over the whole width of the die,
so the straps are ideal from end to end and their own resistance is not in
that figure. This study feeds each supply only where its TopMetal2 straps
meet the west and the east die edge, as a chip grid that joins the straps
at the block's boundary would.

The configuration ``signoff/bagan_rcm_ir_edge.toml`` includes the sign-off
configuration, and through it the locked limits exactly once, and adds only
``[power.sources]``. ``signoff validate`` accepts it. The check ran on the
routed base of the clean checkout of commit ``8e50bbb`` (run r13, step 4),
whose folder is ``CLEAN`` below::

    signoff run signoff/bagan_rcm_ir_edge.toml --only ir \
        -D flow=CLEAN/build/flow -j 2 --out build/signoff_ir_edge

``make ir-study FLOW_DIR=... SIGNOFF_JOBS=2`` runs the same command and gave
the same figures. The power is that of sign-off's workload run, 9.87 mW at
the typical corner (1.20 V).

The source points are listed in the following table. Each point is the
centre of a strap end's 2 um pin box, and y is counted from the die's
lower edge. Sign-off widens each point to a 2.2 um square on the strap.

======  ============  =================================  ==================
Net     Straps        Strap centres, y (um)              Points, x (um)
======  ============  =================================  ==================
VDD     14            62.74 + 75.6 k, k = 0 to 13        1.00 and 1,495.64
VSS     14            24.94 + 75.6 k, k = 0 to 13        1.00 and 1,495.64
======  ============  =================================  ==================

2 Figures
=========

The check passed both items::

    PASS  ir           2 of 2 items passed, 139 s
            note: static, with ideal supplies: VDD at the 28 points of power.sources; VSS at the 28 points of power.sources

Its items in ``report.json`` read::

    drop/VDD  0.086417 % (at most 3), 1.04 mV at clkbuf_1_0_1_clk (503.957, 514.532)
    drop/VSS  0.0895 % (at most 3), 1.07 mV at clkbuf_leaf_4_clk_regs (525.557, 517.557)

The study's figures are compared with the sign-off run's in the following
table. Averages and segment currents are from the solver's logs in
``build/signoff_ir_edge/ir``.

============================  ======================================  ======================================
Figure                        Run r13, every TopMetal2 pin shape      Run r14, strap ends only
============================  ======================================  ======================================
worst drop, VDD               0.054% (0.644 mV), ``delaybuf_40_clk``  0.086% (1.04 mV), ``clkbuf_1_0_1_clk``
                              at (1,318.0, 559.9)                     at (504.0, 514.5)
worst drop, VSS               0.048% (0.571 mV),                      0.090% (1.07 mV),
                              ``clkbuf_leaf_4_clk_regs``              ``clkbuf_leaf_4_clk_regs``
                              at (525.6, 517.6)                       at (525.6, 517.6)
average drop, VDD and VSS     0.147 and 0.139 mV                      0.555 and 0.503 mV
largest segment current       0.068 and 0.066 mA                      0.327 and 0.335 mA (TopMetal2)
============================  ======================================  ======================================

3 What it means for the grid
============================

Fed only at the strap ends, the block drops at most 1.07 mV (0.090%),
about a thirtieth of the specification's 3% per rail. The extra 0.4 to
0.5 mV comes from the straps, which are no longer ideal: each is about
9.9 ohm from end to end (0.0145 ohm a square over 680 squares). The worst
drop lies in the central band between the memory rows, about a third of
the width from the west edge, and the worst cells on both nets are clock
buffers. Over the memory rows it stays below 0.75 mV. The grid needs no change for the
block's share, and with strap-end feeding the chip's grid up to the strap
ends may take 2.91% of the 3%.

The ``ir`` check does not judge current density. A reading of
``VDD.current.csv`` and ``VSS.current.csv`` against the average DC limits
of the kit's technology LEF is listed in the following table, for the
drawn widths of ``flow/grid.tcl``. It is a reading, not a check.

=====================  =====================  ==========================
Layer                  Largest current (mA)   Limit (mA)
=====================  =====================  ==========================
TopMetal2 strap        0.335                  35.2 (16 mA/um, 2.2 um)
TopVia2                0.094                  10 a cut
TopMetal1 strap        0.089                  33.0 (15 mA/um, 2.2 um)
Metal5 stripe          0.013                  4.0 (2 mA/um, 2.0 um)
Metal1 rail            0.054                  0.44 (1 mA/um, 0.44 um)
Via1 to Via4 stack     0.031                  0.4 a cut
=====================  =====================  ==========================

A copy of the configuration with one VDD point moved onto a VSS strap
(y 24.94 um) made the check stop, so a point that misses its net's strap
cannot pass::

    ERROR ir           1 of 2 items passed, 123 s
            error drop/VDD: power.sources: ['TopMetal2', 1.0, 24.94] lies on no wire of VDD
    SIGNOFF FAIL bad_edge (not signed off): 0 passed; failed: ir; ...

4 Not checked
=============

The chip's grid and its drop up to the strap ends were not analysed, nor
feeding from one edge only or from fewer straps. The check runs at the
typical corner on the bench's workload, so the slow corner (1.08 V) and
dynamic drop are not covered. The TopMetal1 pin shapes at the north and
south edges are not sources in either run, since sign-off feeds a net over
its highest pin layer. The current densities above are read by hand from
the solver's output and cover only the average DC limits.
