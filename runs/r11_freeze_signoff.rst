.. ==========================================================================
.. r11_freeze_signoff.rst
.. RTL freeze, frozen outline and the third full sign-off
.. ==========================================================================

===============================================
Run r11: RTL Freeze, Outline and Third Sign-Off
===============================================

1 What was run
==============

The RTL of commit ``01b1bb6`` masks the strips on their way into the strip
input register, which closes the builder stage-1 path of run r09 without
the mask registers of run r10. The flow ran in ``build/flow_r11`` with 8
threads: ``make floorplan FLOW_CORE_SIZE=formula`` sized the outline from
the new netlist, that outline became the default of ``flow/floorplan.tcl``,
and ``make finish`` ran the stages from the floorplan to GDS, with the
routed-database repair of run r10 (``flow/extract.tcl``, then
``flow/eco.tcl``). After the first pass the repair stage learned to buffer
a memory input whose driver has no larger size (two hold delay cells), and
``make finish`` ran it and the finish stage again on the same routed
database. ``signoff run signoff/bagan_rcm.toml -D flow=build/flow_r11 -j 8
--record --out build/signoff_r11`` judged the result and wrote
``runs/signoff.csv``; ``scripts/clock_report.tcl``, ``scripts/scan_shift_sim``
and ``make check-floorplan`` ran on the same databases.

2 RTL freeze and outline
========================

The RTL of commit ``01b1bb6`` is frozen. The figures of its netlist and of
the outline that the utilization formula gives at 52% are listed in the
following table.

==========================================  ======================================
Item                                        Value
==========================================  ======================================
cells, without ABC's buffers and memories   27,210
flops, all scan flops after the floorplan   5,284
synthesized standard-cell area              446,855 um2
cell area A (scan flops, ties per pin)      557,891.7 um2
table memory area                           478,319.4 um2
core                                        1,473.60 x 1,050.84 um (1.402:1)
die                                         1,496.64 x 1,073.52 um
die area                                    1,606,672.97 um2
utilization, A over the free core area      52.13%
==========================================  ======================================

The outline equals that of runs r04 to r09, whose netlists had nearly the
same A. The final revision's netlist, synthesized from a copy with
``eco/final.patch`` applied (build ``build/final_s2``), has 28,956 cells,
6,077 flops and an A of 621,446.5 um2, which fills 58.07% of this outline.

3 Flow figures
==============

The stage figures are listed in the following table. Setup is at the slow
corner; hold up to the routed database includes the flow's own 0.25 ns at
the memory clock pins, and the repair stage times those pins with the
clock's 0.05 ns.

===================  =========  =========  ==============================================
Stage                WNS (ns)   Hold (ns)  Note
===================  =========  =========  ==============================================
placement            +0.358     --         ideal clocks; cell area 583,646 um2
clock tree           +0.331     +0.144     54 buffers for slew and load, 1,950 hold cells
global route         +0.363     +0.012     no overflow, 49 antenna diodes
routed, extracted    +0.308     +0.045     the repair stage's own reading
after repair         +0.306     +0.019     finish stage, with the flow's memory margin
sign-off             +0.259     +0.046     both modes, three corners
===================  =========  =========  ==============================================

Detailed routing ended with 0 violations after 415, 25 and 13 in its
iterations. The repair stage found four pins over their limits at 85% of
the memory limits: it put buffers beside ``A_ADDR[2]`` of layer 0's memory
and ``A_DIN[10]`` of layer 1's, whose drivers are hold delay cells, put
``eco_buffer_2`` beside ``A_DOUT[14]`` of layer 1's memory, and sized one
``sg13g2_buf_2`` to ``sg13g2_buf_4``; it rerouted 8 nets. A stopped rerun
of the route stage overwrote ``build/flow_r11/route.log``, so the global
route's usage table of this run was not kept; the figures above come from
the stage reports and the lines read before.

``scripts/clock_report.tcl`` passed at every corner: the worst memory
skew is 75 ps (layer 1, slow), and the clk registers arrive at 2.218 ns on
average at the slow corner. ``scripts/scan_shift_sim`` shifted a pattern
through all eight chains of the routed netlist (7 x 712 and 300 flops,
8 passed, 0 failed), and ``make check-floorplan`` passed all 12 items.

4 Sign-off result
=================

The verdict was SIGNOFF FAIL with 29 checks passed, and the one failing
item was the pending row for the run record, which the run itself made
void by writing ``runs/signoff.csv``. The main figures are listed in the
following table.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
setup, func, slow               +0.259 ns, layer 1 memory read
hold, worst of three corners    +0.046 ns (fast, both modes)
setup, scan_shift, slow         +0.904 ns
power                           9.86 mW (clock 4.25 mW, memories 2.01 mW)
IR drop                         0.054% (0.64 mV)
DRC, LVS, antennas              0 violations, match, 0 faults
routed cell area                672,333 um2
wire length                     2,180,868 um, 263,455 vias
==============================  ==========================================

With the pending list empty, ``signoff run signoff/bagan_rcm.toml -D
flow=build/flow_r11 -j 8 --out build/signoff_r11b`` judged the same
databases again and gave SIGNOFF PASS: 30 checks passed, the run
record's 17 items among them, and frozen, rebuilt, levels and faults not
applicable.

5 Not checked
=============

IR drop was judged with both supplies fed over all 42 TopMetal2 pin
shapes, as ideal sources. DRC ran without the density rules. The run was
made stage by stage in one folder, not by one ``make signoff`` from a clean
checkout.
