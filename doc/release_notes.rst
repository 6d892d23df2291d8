.. ==========================================================================
.. release_notes.rst
.. Contents, figures and open items of release 1.2.1
.. ==========================================================================

===============================
Bagan-RCM Release 1.2.1 Notes
===============================

1 Release
=========

Release 1.2.1 of Bagan-RCM adds antenna diodes at the six table memories
to release 1.2, and a strict antenna check of the GDS (run r24). Read on
the GDS with a driver or diode counted only from the layer on which it
joins a gate's net, release 1.2's base revision breaks the kit's antenna
limit of 200 on two memory inputs (232.7 and 208.2 on Metal3), which
sign-off and the flow's ``check_antennas`` do not report: the memories'
abstracts carry no metal of their own, and the kit's deck counts a diode
anywhere on the net. The route stage now puts a diode beside every
memory input and every gate that a memory output drives, and the repair
stage keeps them on their pins' nets and gives a diode to each gate
within 10% of the limit. ``make antenna-check`` (also ``final-`` and
``metal-``, and in the three sign-off targets) runs the kit's deck made
strict and fails on any marker. The three revisions were laid out again
in the working checkout from the code of commit ``5124b63``; the
strict check finds no marker in any of them, each passed sign-off with
``--record`` and again with ``--release``, and CI passed from a clean
clone of ``5124b63``. RTL, constraints, floorplan, pins and the stages
up to the clock tree are those of release 1.2. A rebuild of the layouts
from a clean clone was not run (section 6).

Release 1.2 of Bagan-RCM is built from commit ``130bc5b``. It makes the final revision,
which goes to masks, ready for a change on metal alone, and carries one
out on it as a third revision. Its layout inputs are those of commit
``3a22beb``. Two clean clones of ``3a22beb`` rebuilt the production and
metal-change revisions, one of them the base revision too, each to
SIGNOFF PASS with ``--release``; the clones were equal in every stage,
and the base equal to a clean build of release 1.1 (run r22, section 5).
The two commits after ``3a22beb`` make ``make handoff`` safe under
``-j`` and correct the specification and the interface datasheet, in the
base files and in the patches' document hunks. A clean clone of them
rebuilt the three revisions with ``make -j3 handoff``, identical to run
r22's in netlist, DEF and GDS, wrote the hand-off views of all three
(GDS, abstract LEF, netlist, SPEF and Liberty at three corners, SDC of
both modes) and found their abstracts equal in outline and pins; at
``130bc5b`` each revision passed sign-off with ``--release`` (run r23).
The base revision is that of release 1.1 (commit ``752e035``), built by
the same code paths. The production revision carries 26 groups of spare
cells and a metal revision field in ``ID`` (run r20). The metal-change
revision is made from the production revision's routed database by a
scripted stage that reconnects spare cells and routes the touched nets
again in a session of its own, with every other wire held (runs r21 and
r22).

2 Revisions
===========

The three revisions are listed in the following table. The final and
metal-change revisions are patches that ``make final-tree`` and ``make
metal-tree`` apply to copies of the base files.

==============================  ====================  ==========================  ==========================================
Item                            Base revision         Final (production)          Metal change
==============================  ====================  ==========================  ==========================================
``ID`` register                 ``0x52434D01``        ``0x52434D02``, bits 7:4    ``0x52434D12``
                                                      metal revision 0
``CONTROL`` register (0x0001)   reads 0               bits 5:0 enable each        bits 5:0 for the 96 phi strips, bits
                                                      layer's previous-crossing   13:8 for the 32 eta strips of each layer
                                                      OR
Source                          ``rtl/``              ``eco/final.patch``         ``eco/metal.patch`` after the final patch
Layout                          ``make signoff``      ``make signoff-final``,     ``make signoff-metal``, on the
                                                      with spare cells            production database
Sign-off configuration          ``bagan_rcm.toml``    ``bagan_rcm_final.toml``,   ``bagan_rcm_metal.toml``, ``[frozen]``
                                                      ``[frozen]`` outline and    base layers, ports, pins, pin order and
                                                      pins of the base            outline of the production revision
==============================  ====================  ==========================  ==========================================

3 Spare cells
=============

A group holds two scan flops with reset (``sg13g2_sdfrbpq_1``), two
multiplexers for their load path, two NAND2, a NAND3, two NOR2, two
AOI21, an OAI21, two inverters, buffers of strength 1 and 4, a delay
cell, two antenna diodes and its tie cells. The logic inputs and flop
data are tied low and the flop resets high, the logic is ``dont_touch``,
and the flops are clocked on leaves of the planned tree and shift on the
scan chains. The groups are placed as listed in the following table.

=============================================  ======
Place                                          Groups
=============================================  ======
Reply register, control register, rest of      3, 2, 1
the register file
Register ring (``ring_clk``)                   2
Previous-crossing select, rest of the strip    1, 3
capture
Each cluster builder's inputs                  3
Each claim unit's order stage                  1
Output formatter                               2
=============================================  ======

The 26 groups and the four spare revision ties take 8,661.9 um2, 1.26% of
the production revision's standard-cell area of 686,745 um2.

4 The metal-only change
=======================

``flow/metal_eco.tcl`` takes 46 spare cells: six flops and their
multiplexers for ``CONTROL[13:8]``, six buffers on the command data, six
AOI21 and six inverters for the read-back, six NAND2, two NAND3 and five
buffers for the two eta enables, and three more fanout buffers. It moves
``ID`` bit 4 to the tie-high spare beside its tie cell and 27 gate pins
to the new eta enables, and adds, moves or resizes no cell. It routes 120
nets again (109 whose pins changed, and 11 whose held wires stood in the
way of the new ones) in a session of its own (``flow/metal_route.tcl``)
that holds every other wire as special wiring and keeps the new wires on
Metal1 to Metal4. The masks that changed, from ``scripts/compare_masks``,
are Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4, and also Via4 (2
vias) and Metal5 (3.99 um2 in one piece), where the aim was none
(section 6). On release 1.2.1's production revision the stage takes 47
spare cells, one more being a spare antenna diode beside a multiplexer
input on a new command-data wire, and changes Via4 by 2 vias and Metal5
by 3.90 um2 in one piece, the Metal5 wiring of
``spare_config_reply_2_tielo_net_1`` (run r24).

5 Figures
=========

The measured figures of the three revisions of release 1.2.1 are listed
in the following table, against the specification's targets.

==============================================  ====================  ==================  ==================  ==================
Target                                          Specification         Base (run r24)      Final (run r24)     Metal (run r24)
==============================================  ====================  ==================  ==================  ==================
Setup at the slow corner                        slack >= 0            +0.183 ns           +0.353 ns           +0.351 ns
Hold at every corner                            slack >= 0            +0.052 ns           +0.036 ns           +0.036 ns
Latency, last strip to last match word          at most 12 cycles     10 cycles           10 cycles           10 cycles
Throughput                                      3 cycles a crossing   3.000               3.000               3.000
DRC, LVS, antennas                              clean                 clean               clean               clean
Strict antenna check of the GDS                 no marker             no marker           no marker           no marker
Outline, pins, pin order                        frozen with the base  frozen              equal               equal
Utilization (own formula, runs r11, r20)        near 56% (final)      52.13%              58.88%              58.88%
Mutants caught, control mutants                 26 of 30, 14 of 20    28 of 30, 20 of 20  28 of 30, 20 of 20  28 of 30, 20 of 20
Coverage, lines and branches                    90%                   100%, 100%          100%, 100%          100%, 100%
Power, workload run                             --                    8.34 mW             9.75 mW             9.76 mW
==============================================  ====================  ==================  ==================  ==================

``runs/signoff.csv`` holds the record of all three, written by run
r24's sign-off runs.

6 Open items
============

``signoff/pending`` is empty. The following figures missed an aim or an
estimate, and none is a target of the specification.

- The metal-only change touches Via4 and Metal5 (2 vias, 3.90 um2 in one
  piece in release 1.2.1, 3.99 um2 in release 1.2): a Metal5 link of a
  net that the change reconnects and that is routed again whole
  (``spare_config_reply_2_tielo_net_1`` in release 1.2.1,
  ``previous_select[2]`` in release 1.2). Keeping that wire and
  joining the new pins to it failed in six attempts (run r22); run r21's
  three attempts had left 20.1 um2 in 9 pieces and 18 vias.
- Clock power is 2.77 mW (base) and 3.34 mW (final), against aims of 2.6
  and 2.9 mW. The spare flops' ten ungated clock groups take most of the
  0.37 mW over release 1.1.
- The clk registers spread over 220 ps (base) and 175 ps (final) at the
  slow corner, against an aim of 150 ps, in release 1.2; not measured
  again on release 1.2.1, whose clock trees are those of release 1.2.
- The final revision fills 58.88% of the frozen outline with its spares,
  against the plan's estimate of about 56%.
- The layouts repeat on this machine image (one set of tool binaries, one
  kernel, 8 threads).
- Release 1.2.1 was laid out in the working checkout only, with no
  clean-clone rebuild (run r24, section 7).

The parent-level grid, flat timing across the boundary and the chip's
fill and density are the parent level's work (``doc/integration.rst``).
