.. ==========================================================================
.. r20_spare_plan.rst
.. Spare cells and revision field of the production revision
.. ==========================================================================

=====================================================================
Run r20: Spare Cells and Revision Field of the Production Revision
=====================================================================

1 Plan
======

The final revision goes to masks. It had no spare cells and no field that
metal alone could change, so any change after the masks are ordered would
need new base layers. This plan was drawn from the final revision's
netlist and floorplan of release 1.1 (run r19) before the first run with
spares.

1.1 Where a late change lands
-----------------------------

A late change is most likely in the logic that software sees or that
follows a rule of the specification which may still move. The units are
listed in the following table with their size in the synthesized netlist
(``unit_cells.rpt`` of run r19) and the number of spare groups each gets.

=========================================  ======  =====  ========  ======
Unit (instances)                           Cells   Flops  Clock     Groups
=========================================  ======  =====  ========  ======
Register file ``u_config``                 3,280   945    clk       4
Register ring ``u_ring_node``              860     296    ring_clk  2
Strip capture and previous-crossing store  2,796   1,554  clk       4
Cluster builder inputs ``u_builder_a``     4,070   437    clk       3
Cluster builder inputs ``u_builder_b``     4,070   437    clk       3
Claim unit, each of six copies             682     99     clk       1
Output formatter                           1,057   245    clk       2
Total                                      --      --     --        24
=========================================  ======  =====  ========  ======

The builders and the strip capture get many groups because they are
spread over a wide area and a change there (a strip rule, a new enable)
touches many places. A claim unit gets one group at its order stage,
whose registers the clock gate ``u_order_gate`` names.

1.2 The group
-------------

Each group holds the kit cells in the following table, enough for a
register bit with its load path and reset, a few gates of logic, a
fanout buffer and a hold fix.

==========================  =====  ==========  =========================================
Cell                        Count  Area (um2)  Use
==========================  =====  ==========  =========================================
``sg13g2_sdfrbpq_1``        2      127.0       register with reset, on the scan chain
``sg13g2_mux2_1``           2      36.3        load path of a register
``sg13g2_nand2_1``          2      14.5        logic
``sg13g2_nand3_1``          1      9.1         logic
``sg13g2_nor2_1``           2      14.5        logic
``sg13g2_a21oi_1``          2      18.1        AND-OR terms, read-back
``sg13g2_o21ai_1``          1      9.1         OR-AND terms
``sg13g2_inv_1``            2      10.9        inversion
``sg13g2_buf_1``            1      7.3         short nets
``sg13g2_buf_4``            1      14.5        fanout over the limit of 8
``sg13g2_dlygate4sd3_1``    1      16.3        hold
``sg13g2_tielo``            5      36.3        inputs tied low, 8 pins each
``sg13g2_tiehi``            1      7.3         flop resets held off
Group                       23     321.1       --
==========================  =====  ==========  =========================================

Every spare input is tied, the logic inputs and flop data low and the
flop resets high, with at most eight pins on a tie cell, which is
Liberty's fanout limit. The logic spares and their tie cells and nets are
``dont_touch``, so repair neither sizes nor buffers them. The flops stay
free.

1.3 Clocks and scan of the spare flops
--------------------------------------

A spare flop is clocked by the port of its unit (``ring_clk`` in the ring
node, ``clk`` elsewhere) from the start, so the clock-tree stage takes it
as an ungated register and puts it on a leaf buffer under the port's
``clock_<port>_ungated_N`` buffer. Using the flop then needs no clock
change, and its clock arrival is counted in the spread like any other
register's. Since its reset is held off, the flop shifts and joins the
scan chains at placement, and the chains are restitched by clock group at
the tree stage, as for every register. A flop taken into use keeps its
chain, so the new register is scanned too. Its data input then comes from
a spare multiplexer, which gives the load path that a register with an
enable needs.

1.4 Places
----------

A unit's cells, or the registers of the claim unit's order gate, are cut
into as many parts as the unit has groups, each cut across the longer
side of the part's bounding box at the median. The member cell nearest a
part's centroid gives the group's place, so that no group starts inside a
memory. The spares are created after global placement, at that point,
and the detailed placement after repair spreads them into the rows
around it. ``flow/spares.tcl`` holds the plan, and ``flow/place.tcl``
sources it when ``FLOW_SPARES`` is 1, which only the final revision's
targets set. The base revision is built exactly as before.

1.5 Area
--------

24 groups of 321.1 um2 and the four spare revision ties make 7,736 um2.
Against the final revision's standard-cell area of 676,651 um2 in run
r19, that is 1.14%, under the aim of 1.5%.

1.6 Revision field
------------------

``ID`` bits 7:4 are the metal revision, 0 in this revision. Each bit is a
module of its own (``rcm_metal_revision``), which the hierarchical
synthesis keeps, so the bit reaches the read multiplexer from a tie cell
of its own instead of folding into the logic as a constant.
``flow/floorplan.tcl`` names each bit's tie cell ``metal_revision_tie_N``
and its net ``metal_revision_N`` after ``repair_tie_fanout`` has given
the bit its own tie, and ``flow/spares.tcl`` places a tie cell of the
other value, ``metal_revision_spare_N``, beside it with its output open.
A bit then changes by moving its net from one tie cell to its neighbour,
on Metal1 and Via1 in the rows of the two cells, and the metal-only
change of run r21 does that for bit 0.

2 Mended plan
=============

The metal-only change of run r21 did not fit the first plan. Its
read-back spares lay 130 to 300 um from the reply register, whose paths
have little slack, and its long new branches broke the antenna rule with
no diode at hand. The plan was mended in the production revision before
the change was tried again, and the production revision that is signed
off carries the mended plan.

- The register file's groups follow the registers that software reaches
  instead of the unit's whole area, which the mask words spread over most
  of the west side: three groups at the reply register ``ack_data``, two
  at the control register and one more for the rest of the unit.
- One of the strip capture's four groups moves to the previous-crossing
  select registers, which the control register drives.
- Every group gets two antenna diodes (``sg13g2_antennanp``, tied low
  like the other inputs), so that a long new wire can be mended on metal.

The units of the mended plan are listed in the following table.

=========================================  ========  ======
Unit (groups placed at)                    Clock     Groups
=========================================  ========  ======
Reply register ``u_config/ack_data``       clk       3
Control register ``u_config/control``      clk       2
Rest of ``u_config``                       clk       1
Register ring ``u_ring_node``              ring_clk  2
Previous-crossing select                   clk       1
Rest of the strip capture                  clk       3
Cluster builder inputs, each builder       clk       3
Claim units' order stage, each copy        clk       1
Output formatter                           clk       2
Total                                      --        26
=========================================  ========  ======

A group now holds 25 cells and 332.0 um2, and the 26 groups 650 cells
and 8,632.9 um2 (``reports/spares.rpt`` of the run folder). With the four
spare revision ties (29.0 um2) the spares take 8,661.9 um2.

3 Production revision
=====================

The final revision was laid out with the mended plan by the flow of
release 1.1 with ``FLOW_SPARES`` set, and signed off. Its figures against
release 1.1's final revision are listed in the following table, from
sign-off (setup at the slow corner, hold at the fast, power at the
typical on the workload run) and ``make closure-report`` on the same
layout.

====================================  ==============  ==============
Figure                                1.1 (run r19)   1.2 (run r20)
====================================  ==============  ==============
Setup slack                           +0.198 ns       +0.382 ns
Hold slack                            +0.033 ns       +0.046 ns
clk spread, slow corner               216 ps          175 ps
Clock power                           2.96 mW         3.33 mW
Power                                 9.13 mW         9.74 mW
Standard-cell area                    676,651 um2     686,745 um2
Spare cells and revision ties         --              8,661.9 um2 (1.26%)
Utilization, own formula              58.07%          58.88%
Utilization, routed with memories     74.59%          75.24%
Clock gates with clones               158             175
Ungated clock groups                  11              21
Tree buffers                          1,055           1,090
Hold cells                            68              106
Scan hops across clock groups         178             194
====================================  ==============  ==============

The spare flops sit in 26 places, and each place far from other ungated
registers becomes an ungated clock group of its own, with a driver and a
leaf buffer switching at the full clock rate. The ten new groups take
most of the 0.37 mW of clock power over release 1.1. Gating the spare
flops with a spare clock gate whose enable is tied low would save it, at
the cost of a metal change on the enable whenever a flop is used; that
was not done. The spread fell because the clustering came out
differently, not because of the spares.

Four faults of the first runs with spares were mended before this one.
The spare logic was marked ``dont_touch`` before ``global_connect``, which
skips such cells, so 1,016 supply pins stayed open and sign-off's grid
and IR checks failed; the supplies are now joined first. Two pins of one
cell on one tie net were joined by the router inside the cell, and
sign-off's extraction found no path to the second (parasitics check); a
group's pins now go to its tie nets in turn. The other two are the plan's
(section 2).

The scan chains hold the 52 spare flops (48 on clk in six chains of 833
and one of 827, 4 on ring_clk in the chain of 304), and all of them shift
in ``scripts/scan_shift_sim`` on the routed netlist.

The excerpts of this run are ``runs/r20_spares.txt`` (the groups and
their places), ``runs/r20_clock_power.txt`` (clock power by part), and
the pictures ``runs/r20_final.png`` (layout) and ``runs/r20_clock.png``
(clock nets).
