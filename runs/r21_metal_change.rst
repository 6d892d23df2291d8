.. ==========================================================================
.. r21_metal_change.rst
.. Metal-only change on the production revision, release 1.2
.. ==========================================================================

==============================================================
Run r21: Metal-Only Change on the Production Revision
==============================================================

1 The change
============

The metal-change revision (``eco/metal.patch`` on top of the final
revision) splits the previous-crossing enable. ``CONTROL`` bits 5:0 now
enable the OR for each layer's 96 phi strips only, and new bits 13:8 for
the layer's 32 eta strips, with the same reset, read-back and
crossing-boundary load as bits 5:0. ``ID`` reads ``32'h5243_4D12``
(metal revision 1). In the production netlist this means six new register
bits with a load path and reset, their read-back into six bits of the
reply register, an eta enable for each cluster builder formed like the
present one, the eta strips' gates moved from the present enable to the
new one, and ID bit 4 moved from its tie-low cell to the tie-high spare
beside it.

The change is made by ``flow/metal_eco.tcl`` (``make metal-finish``) on
the production revision's routed database. It finds its connection
points by function in the netlist (the control register's load enable,
the read-back select that bit 4 uses, each builder's enable tree down to
the gates of strips 96 to 127), takes the nearest free spare of each kind,
reconnects pins, removes the wires of the nets whose pins changed, and
routes them again with the global router's incremental mode and the
detailed router. It stops with an error if any cell was added, moved or
resized. Its log lists every pin moved and every spare used
(``reports/6_metal_changes.rpt`` of the run folder).

2 Attempts
==========

The first plan of run r20 did not carry the change. The attempts on the
production layouts are listed in the following table. Timing is the
stage's own reading on its extracted wires, which agrees with sign-off's
within a few picoseconds.

=======  ===============  ==========================================  ===========  =====================================
Attempt  Production       Change script                               Setup (ns)   Result
=======  ===============  ==========================================  ===========  =====================================
1        first plan       read-back at the reply register's D pin     -0.590       two paths missed, one antenna fault
2        first plan       read-back at the NAND input with most
                          slack, a buffer after each eta OR, Metal5
                          withheld from the new routes                +0.342       two antenna faults
3        first plan       a repeater on the command data              +0.253       three antenna faults
4        mended plan      as attempt 3                                +0.294       no antenna fault, Metal5 313 um2
5        mended plan      connections kept off nets on Metal5         +0.070       Metal5 109 um2
6        mended plan,     global route held to Metal4, a spare        +0.379       sign-off passes, Metal5 20 um2
         diodes           diode on an antenna fault, a full net's
                          load moved under the new buffer
=======  ===============  ==========================================  ===========  =====================================

The causes and mends were these.

- Attempt 1. The reply register ``ack_data`` has about 0.15 ns of slack
  at its D pin. The read-back term went in there through an AOI and an
  inverter taken 130 to 300 um away, since the first plan put no group
  at the reply register, and ``ack_data[8]`` missed by 0.590 ns. The eta
  enable's NAND3 drove eight pins 250 um apart (2.03 ns) and missed by
  0.469 ns. The command data bit 10 took a 300 um branch, whose Metal4
  left the gate of an inverter on that net at an antenna ratio of 246
  (limit 200).
- Attempt 2. The term enters the input of the reply bit's last NAND with
  the most slack (1.6 to 2.4 ns), as that input AND NOT(term), and each
  eta OR drives a buffer beside it. Setup passed. Metal5 gets no room in
  the global route of the change, so that its mask stays. Two command
  data nets still broke the antenna rule on Metal3.
- Attempt 3. A spare buffer beside the command register takes each new
  branch, but the buffers available were 50 to 200 um away and the
  branches broke the rule again.
- Mended plan (run r20, section 2). Three groups at the reply register,
  two at the control register, one at the previous-crossing select, and
  two antenna diodes in every group. Attempt 4 then placed every spare
  within 140 um of its loads and had no antenna fault, but the compared
  GDS showed Metal5 and Via4 changed: a net that is routed again loses
  the Metal5 pieces of its old route.
- Attempt 5. Each connection is made on a copy of the signal (behind
  buffers) whose net stays below Metal5, a spare flop whose scan link
  reaches Metal5 is passed over, and the read-back term avoids an input
  net on Metal5 where another input has 0.4 ns of slack. One net, the
  input that the read-back took, still reached Metal5. (The production
  layout of attempts 4 and 5 read +0.072 ns before the change, so the
  change itself cost no setup there.)
- Attempt 6, on the production revision that is signed off (with the
  diodes, and with the tie nets of run r20, section 3). The global route
  of the change is held to Metal2 to Metal4, and an antenna fault takes
  the nearest spare diode and one more round of routing. A first
  sign-off of it failed the fanout check on the load enable and the
  reset of bits 5:0, whose nets and copies were all full, so the new
  buffer now takes the place of the nearest load and drives it too. The
  detailed router still took Metal5 for a few new wires (section 4).

3 Feasibility map on the production netlist
===========================================

The change on the signed-off production revision (the mended plan) is
mapped in the following table, from the stage's log
(``reports/6_metal_changes.rpt``). Distances are from each spare to the
cell it serves.

=================================  ==========================================  ========================================
Function                           Nets cut and pins moved                     Spares used
=================================  ==========================================  ========================================
``ID`` bit 4                       ``metal_revision_0`` moves from             the tie-high spare beside it
                                   ``metal_revision_tie_0/L_LO`` to
                                   ``metal_revision_spare_0/L_HI``
``CONTROL`` bits 13:8              new nets only; the load enable (the net     6 flops and 6 multiplexers (11 to 24
                                   that loads bits 5:0), the reset of bit 0    um), 6 buffers on the command data (17
                                   and copies of the command data gain a pin,  to 285 um, one per bit), 2 fanout
                                   and one load of each of the first two       buffers
                                   moves under its new buffer
Read-back into ``ack_data[13:8]``  each bit's last NAND loses one input,       6 AOI and 6 inverters (4 to 139 um),
                                   which takes the term: input AND NOT         1 fanout buffer on the select
                                   (``CONTROL[n]`` AND select); the inputs
                                   had 0.63 to 2.02 ns of slack
Eta enables                        27 gate pins (12 in builder a, 15 in        6 NAND2 and 2 NAND3 (9 to 43 um), 2
                                   builder b, whole branches where a buffer    root buffers, 3 fanout buffers
                                   feeds eta strips only) leave the present
                                   enable trees
Antenna                            one copy of the command data                1 antenna diode (101 um)
=================================  ==========================================  ========================================

In all, 47 spare cells and the revision tie are used, no cell is added,
moved or resized, and 109 nets are routed again (2 more in the antenna
round). The stage's reading on its extracted wires before the change was
setup +0.382 ns and hold +0.046 ns, and after it setup +0.379 ns and hold
+0.045 ns.

4 Sign-off and masks
====================

The metal-change revision's sign-off (``signoff/bagan_rcm_metal.toml``)
runs from inside its patched copy. Its ``[frozen]`` table holds the base
layers (every cell in its place, fill included), ports, pins, pin order
and outline to the production revision's final database, and its
``files.synth`` is the changed RTL synthesized again (28,952 cells), so
that equivalence and the RTL check judge the changed layout against the
changed design. On the layout of run r21 it gave SIGNOFF PASS with 29
checks passed (lock, rebuilt, levels and faults not applicable; the run
took the record, so the record check was not judged). The project's own
checks passed on it: the clock report at three corners (every memory
within its window), the scan shift through all eight chains of the
changed netlist, and the four-state run of the changed RTL (``ID`` reads
``52434d12``).

The production and metal-change revisions are compared in the following
table, from sign-off.

=============================  ==============  ==============
Figure                         Production      Metal change
=============================  ==============  ==============
Setup slack, slow corner       +0.382 ns       +0.379 ns
Hold slack, fast corner        +0.046 ns       +0.045 ns
Power, workload run            9.74 mW         9.74 mW
Clock power                    3.33 mW         3.33 mW
Standard-cell area             686,745 um2     686,745 um2
=============================  ==============  ==============

``scripts/compare_masks`` compared the two GDS files layer by layer
(exact XOR of the flattened geometry where anything differs, labels
too). The changed layers are listed in the following table; every other
layer of the kit, the base layers, TopVia1, TopMetal1, TopVia2 and
TopMetal2 among them, is unchanged.

==============  ========  ==================  =============
Mask            GDS       XOR area (um2)      XOR polygons
==============  ========  ==================  =============
Metal1          8/0       0.50                38
Via1            19/0      4.57                130
Metal2          10/0      579.75              704
Via2            29/0      30.45               845
Metal3          30/0      1,407.39            482
Via3            49/0      8.12                225
Metal4          50/0      839.05              117
Via4            66/0      0.65                18
Metal5          67/0      20.11               9
==============  ========  ==================  =============

The aim was Metal1 to Metal4 and their vias only. Via4 and Metal5
changed: a net that is routed again loses the Metal5 pieces of its old
route, and the detailed router takes Metal5 for some new wires whatever
the global route. The three attempts against it are attempts 4 and 5 of
section 2 and one with the detailed router held to Metal4, which stops
on the old nets' guides (DRT-0155) and, with those guides cleared, left
9 routing violations after 14 iterations. Holding whole masks needs the
other nets made special wiring in a separate routing session, which was
not done here; run r22 does it, and its layout replaces this one as the
metal-change revision of release 1.2.

5 Not checked
=============

The change's own timing before routing was not estimated; the stage's
reading on its extracted wires (section 3) and sign-off's are the only
timing of it. The spare flops that the change used keep their places on
the scan chains, which ``scripts/scan_shift_sim`` shifts on the changed
netlist, but no test of the new bits through the chains was written. The
metal-change revision was built on one machine image only, like the
others.

The excerpts of this run are ``runs/r21_changes.txt`` (every spare used
and pin moved), ``runs/r21_masks.txt`` (the layer-by-layer comparison)
and the picture ``runs/r21_final.png``.
