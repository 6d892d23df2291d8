.. ==========================================================================
.. integration.rst
.. Integration notes of the bagan_rcm level
.. ==========================================================================

============================
Bagan-RCM Integration Notes
============================

1 Scope
=======

These notes give what the parent level needs to place, connect, time and
test ``bagan_rcm``. Ports, word formats, registers and resets are specified
in the Bagan-RCM Interface Datasheet, and the plan in the Bagan-RCM
Specification. The level comes in two revisions with the same outline,
pins and pin order, listed in section 10. Figures are those of the base
revision in run r15 and of the final revision in run r16, unless a row
says otherwise.

2 Views
=======

``make handoff`` writes the hand-off views of both revisions from their
routed databases, the base's into ``build/flow/handoff`` and the final
revision's into ``build/final_flow/handoff``, one timing corner and mode a
session, by ``flow/handoff.tcl``. It then compares the two abstracts with
``scripts/compare_abstracts``, which fails unless the outline and every
pin's direction, use, layer and shapes are equal. The views of one
revision are listed in the following table.

======================================  =============================================================
File                                    Content
======================================  =============================================================
``bagan_rcm.gds``                       layout, the kit's cells and the six table memories merged
``bagan_rcm.lef``                       abstract: outline, signal and supply pins, obstructions
``bagan_rcm.v``                         routed netlist without fill cells
``bagan_rcm_<corner>.spef``             parasitics of the flow's extraction, capacitance times 1.12
                                        (slow), 1.0 (typical) and 0.88 (fast), as sign-off times them
``bagan_rcm_<corner>.lib``              timing model, func mode, at the slow (1.08 V, 125 C), typical
                                        (1.20 V, 25 C) or fast (1.32 V, -40 C) corner
``bagan_rcm_func_<corner>.sdc``         the func constraints with every value evaluated at the corner
``bagan_rcm_scan_shift_<corner>.sdc``   the same for the scan_shift mode
======================================  =============================================================

The timing models are written without the port drivers, which the parent
gives. No model is written for ``scan_shift``. A flat timing run at the
parent level with sign-off's parasitics is the reference.

3 Outline, pins and layers
==========================

The block is a rectangle, and its figures are listed in the following
table.

==========================  ===============================================
Item                        Value
==========================  ===============================================
die                         1,496.64 x 1,073.52 um (1,606,673 um\ :sup:`2`)
core                        1,473.60 x 1,050.84 um, inset 11.52 um east
                            and west, 11.34 um north and south
signal pins                 674, on Metal2 to Metal5, by edge as in the
                            specification's pin table; the order is frozen
signal layers               Metal1 to Metal5; the abstract obstructs them all
supply pins                 ``VDD``, ``VSS`` on TopMetal2
==========================  ===============================================

The supply pins are horizontal TopMetal2 straps 2.2 um wide across the
whole width, one net every 37.8 um and each net every 75.6 um, with pin
shapes at both the west and the east edge. Below them, TopMetal1 straps at
the same pitch run north to south, and the six memories take their
supplies through Metal5 stripes over their Metal4 pins. The parent joins
the straps at the edges or continues them over the block; it routes
nothing of its own over the block below TopMetal2.

4 Clocks
========

``clk`` runs at 8.3167 ns (120.24 MHz) and ``ring_clk`` at 50 ns or slower,
never faster than ``clk``. The clock trees' insertion delays, from the
clock pin to the register clock pins, are listed in the following table,
from ``scripts/clock_report.tcl`` on the extracted routed database of the
base revision (run r19, release 1.1). The mean is over all registers of
the clock, and the last two columns give the earliest and latest of the
registers at the ports.

============  =========  =========  ==========  ===============  ===============
Clock         Corner     Registers  Mean (ns)   Port min (ns)    Port max (ns)
============  =========  =========  ==========  ===============  ===============
``clk``       slow       4,984      1.728       1.643            1.817
``clk``       typical    4,984      1.138       1.078            1.208
``clk``       fast       4,984      0.797       0.752            0.854
``ring_clk``  slow       300        0.923       0.893            0.955
``ring_clk``  typical    300        0.595       0.576            0.616
``ring_clk``  fast       300        0.406       0.392            0.420
============  =========  =========  ==========  ===============  ===============

In the final revision (run r19) the ``clk`` mean is 1.716, 1.130 and
0.790 ns at the slow, typical and fast corners, with its 5,777 registers,
and the ``ring_clk`` mean 0.907, 0.582 and 0.397 ns.

The port budgets of the specification count from the mean register clock
arrival of each clock: an input must be stable from that arrival for its
minimum budget (0 ns) and reach the pin within its maximum budget after it
(3.3 ns for ``strip_*``, 4.2 ns for ``seg_*``, 40% of the period for the
ring and test inputs); an output leaves within the period less its budget
(3.7 ns for ``match_*``). The parent therefore launches into the block, and
captures from it, with its own clock tree balanced to these arrivals, or
reads the arcs of the timing models, which include them.

5 Resets and start-up
=====================

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through two-stage synchronizers in each domain. Each must be held low for
at least 150 ns and for at least three ``ring_clk`` cycles. Either may be
asserted alone; what each clears is specified in the Bagan-RCM Interface
Datasheet, sections 6.3 and 8.
The tables are not reset and must be written through the ring after power
up.

6 Register ring
===============

Masks, tables and status are reached over the register ring on
``ring_clk`` (20 MHz, 50 ns, or slower). The ring carries frames of four
16-bit words on consecutive cycles, each frame followed by at least one
idle cycle, and the block executes the frames that carry its address
``8'h2C`` and forwards every other frame unchanged, one word a cycle. A
run of valid words of any other length is dropped, and after
``ring_rst_n`` the node waits for an idle cycle before it takes a header.
Frames, node behaviour and the register map are specified in the
Bagan-RCM Interface Datasheet, sections 6 and 7. The ring's ports are
timed to 40% of the ``ring_clk`` period outside the block, and requests
and replies cross between the clocks by toggle handshakes.

7 Test
======

Scan shifts at a 40 ns clock on both clock pins, with ``scan_mode`` and
``scan_en`` high (mode ``scan_shift``). ``scan_mode``
takes the reset synchronizers out of the reset path and holds the memories
disabled. The chains are listed in the following table, from
``scripts/scan_shift_sim`` on the routed netlist.

==========  ====================================  ============  ========
Chains k    Ports                                 Clock         Flops
==========  ====================================  ============  ========
0 to 6      ``scan_in[k]`` to ``scan_out[k]``     ``clk``       712 each
7           ``scan_in[7]`` to ``scan_out[7]``     ``ring_clk``  300
==========  ====================================  ============  ========

The clock gates take ``scan_en`` on their test enable. No chain changes
clock, and none ends on a synchronizer's first stage.

8 Supplies and power
====================

The power of the workload run is 8.33 mW in the base revision, of which
the clock trees take 2.77 mW and the memories 2.01 mW, and 9.13 mW in the
final revision, with 2.96 mW in the clock trees (run r19, sign-off's power
check on the bench's activity). Both supplies enter on the TopMetal2 straps of section
3, whose positions are listed in the following table. The y values are
the strap centres, counted from the die's lower edge.

======  ======  ===============================
Net     Straps  Strap centres, y (um)
======  ======  ===============================
VDD     14      62.74 + 75.6 k, k = 0 to 13
VSS     14      24.94 + 75.6 k, k = 0 to 13
======  ======  ===============================

The block's static IR drop depends on where the chip feeds these straps.
The figures are listed in the following table, at the workload's power
and the typical corner (1.20 V).

==========================================  =====  ===================  ===================
Supplies held ideal at                      Run    VDD                  VSS
==========================================  =====  ===================  ===================
every TopMetal2 pin shape (sign-off)        r13    0.054% (0.644 mV)    0.048% (0.571 mV)
the west and east ends of every strap       r14    0.086% (1.04 mV)     0.090% (1.07 mV)
every TopMetal2 pin shape (sign-off)        r19    0.051% (0.617 mV)    0.056% (0.670 mV)
the west and east ends of every strap       r19    0.092% (1.10 mV)     0.093% (1.12 mV)
==========================================  =====  ===================  ===================

Runs r13 and r14 measured release 1.0's base, and run r19 release 1.1's
(``make ir-study`` on the layout of its record).

The sign-off figure holds only if the chip's grid holds all 28 straps at
their supply over their whole length, because each strap's pin shape runs
across the die and sign-off feeds every pin shape. That figure leaves out
the straps' own resistance, about 9.9 ohm from end to end, which then
belongs in the chip's analysis. Where the chip's grid joins both the west
and the east end of every VDD and every VSS strap, the block drops at
most 1.12 mV (0.093%, run r19) with the straps included. Feeding from one
edge only, or leaving any strap unjoined, was not analysed.

The specification's 3% per rail is shared between the levels, and the
chip's drop up to the strap ends adds to the block's. With strap-end
feeding, the chip's grid may therefore take 2.91%.

9 Fill and density
==================

The block carries filler cells only (``sg13g2_fill_1``, ``_2``, ``_4``
and ``_8``), with no decap cells and no metal or active fill. The GDS
that sign-off's DRC read in run r13 holds no shape on any of the kit's
filler layers (Activ, GatPoly, Metal1 to Metal5, TopMetal1 and
TopMetal2). Density is therefore left to the chip, whose fill and density
rules must cover the block's area.

The DRC of run r13 ran the kit's main and extra rules (862 KLayout rules)
without the density rules, which the sign-off configuration does not turn
on, and sign-off noted that density was not checked. The memories were
black boxes in that run. The block's own density was not measured.

10 Revisions
============

The base revision is the frozen RTL, and the final revision is the patch
``eco/final.patch`` on a copy of it, laid out by the same flow in the same
outline, with the same pins and pin order. Their differences at the
boundary are listed in the following table.

==============================  ==================================  ==================================
Item                            Base                                Final
==============================  ==================================  ==================================
``ID``                          ``32'h5243_4D01``                   ``32'h5243_4D02``
``CONTROL`` bits 5:0            read 0, writes ignored              previous-crossing OR enable, one
                                                                    bit a layer, cleared by ``rst_n``
Equal phi distances             lower cluster number                narrower cluster, then lower number
Latency, throughput             10 cycles, 3 cycles a crossing      the same
Scan chains on ``clk``          7 x 712 flops                       6 x 826 and 821 flops
Outline, pins, pin order        as in section 3                     the same (``[frozen]`` check and
                                                                    ``scripts/compare_abstracts``)
==============================  ==================================  ==================================

With ``CONTROL`` at 0, the final revision matches as the base does except
for the tie rule. Each revision has its own views from ``make handoff``
and its own timing models, which differ in the arcs though not in the
pins.

11 Not covered
==============

The abstract and the timing models were written by the flow's own script
and were not compared with the GDS or with flat timing by a second tool.
The parent-level grid, the real supply sources and the flat timing across
the boundary are the parent level's work.
