.. ==========================================================================
.. r22_metal_held.rst
.. Metal-only change routed with every other wire held, release 1.2
.. ==========================================================================

=====================================================================
Run r22: Metal-Only Change Routed with Every Other Wire Held
=====================================================================

1 Aim
=====

Run r21 made the metal-only change on the production revision of run r20
and signed it off, but its masks missed the aim: Via4 (18 vias) and
Metal5 (20.1 um2 in 9 pieces) changed besides Metal1 to Metal4 and their
vias. A net that is routed again loses the Metal5 pieces of its old
route, and the detailed router, working on the whole database, moves
other nets' wires and takes Metal5 for new ones. Run r21's three attempts
against it (section 4 there) kept the change off nets on Metal5 and held
the global route to Metal4, which left 20.1 um2; holding the detailed
router to Metal4 on the routed database stopped on the old nets' guides.

This run routes the change in a session of its own, in which every
other net's wire is fixed, so that only the changed nets' wires can move
and none of them can reach Metal5. The production revision (run r20) and
the change itself (the spares, pins and nets of run r21, section 3) are
unchanged; only the routing of the changed nets and the choice of a few
connection points differ.

2 Method
========

``flow/metal_eco.tcl`` edits the netlist as in run r21, then routes each
round of changed nets through ``flow/metal_route.tcl``, which runs as a
separate OpenROAD session:

- The stage removes the changed nets' wires and writes the edited layout
  as DEF (``6_metal_patched.def`` of the run folder) with the list of
  changed nets.
- The routing session reads the LEF files and the DEF. Every other
  signal and clock net's wire becomes special wiring of its own net:
  each segment keeps its rectangle, each via its origin (checked against
  its box), and each of the router's patches its rectangle, read from the
  wire's operations since the path iterator passes over them. Neither
  router moves special wiring.
- The changed nets are routed on Metal2 to Metal4 by the global router
  and on Metal1 to Metal4 by the detailed router (24 iterations).
- Each changed net's new wire goes back to the stage as a list of wire
  operations (paths, points, vias and patches by name), which the stage
  encodes again on the same net.
- A violation that the router leaves against a held net can only be
  mended by routing that net too. A held signal or clock net in such a
  violation whose wire stays below Metal5 is taken into the change, and
  the stage runs a new session, up to three in all.

A changed net whose wire reaches Metal5 loses that wire. A connection is
therefore taken from a copy of the signal whose net stays below Metal5, a
full one (through a spare buffer) before one with room on Metal5 (run
r21 took the net with room first). In this change one net on Metal5 is
still changed: ``u_strip_capture/previous_select[2]``, whose scan link
to ``frame_open`` runs on Metal5 and which gains the two eta-enable NAND
inputs of select 2. The register has no copy, and its only other loads
are the two NANDs of ``CONTROL`` bits 4 and 5.

3 Attempts
==========

The attempts of this run on run r20's production database are listed in
the following table. Attempts 7 to 12 tried to keep the old wire of
``previous_select[2]`` and join its new pins to it at the old pin
nearest them (the anchor); attempt 13 routes that net again whole. Each
attempt is the metal-change stage followed, where it got that far, by
the metal-change revision's sign-off without ``--release`` in the
development checkout.

=======  ==========================================================  ==========================================================
Attempt  ``previous_select[2]`` in the routing session               Result
=======  ==========================================================  ==========================================================
7        old wire as special boxes of the net itself                 the global router passes over a net with special
                                                                     wiring: the net got no new wire
8        old wire left out, the new pins routed to the anchor        11 shorts and an LVS short against the old wire, which
                                                                     the other new wires crossed
9        old wire as special boxes of the net, added after the       the same shorts: the detailed router does not see a
         global route                                                routable net's own special boxes
10       old wire as a held net of its own                           the session's own check: two Metal2 shorts and a Via1
                                                                     cut short between the net and its held copy at the
                                                                     anchor pin (one net in the layout); not signed off
11       as 10, the old shapes over the anchor pin left out of the   no short; sign-off finds a Via1 cut short and a Metal2
         held copy                                                   spacing fault inside the net at the anchor, where the
                                                                     new via and landing lie on the old ones
12       as 11, new pieces that the old wire covers left out         the Metal2 fault stays, and the net's extraction is
                                                                     partial: the new wire meets the old one only by
                                                                     overlap, not at a point of the old wire
13       routed again whole with the other changed nets              sign-off routing and LVS checks pass; Metal5 changes
                                                                     by the one link of the net (section 4)
=======  ==========================================================  ==========================================================

Attempt 11 left Metal5 and Via4 unchanged (``scripts/compare_masks``). Joining a new branch to
a kept wire needs the old wire's encoding opened at a point and the new
paths started from it, so that the extraction and the router's checker
see one tree; the stage does not do that, and attempt 13 is the one it
keeps.

In every attempt the first routing session left 15 to 17 violations,
all at pins of changed cells beside held wires (shorts against two clock
leaf nets and seven signal nets); the second session, with those nets
routed again, left 3, and the third 1.

4 Result
========

Attempt 13 is the metal-change stage of the release. Its log
(``runs/r22_changes.txt``, from ``reports/6_metal_changes.rpt``) lists
the same spares, pins and connection points as run r21 but for the
antenna diode, which no new wire needed: 46 spare cells and the revision
tie, 27 gate pins moved, no cell added, moved or resized. Of the 120 nets
routed again, 109 changed their pins and 11 were held nets taken into
the change by a violation against them: two clock leaf nets
(``clock_leaf_net_355`` and ``clock_leaf_net_757``) and nine signal
nets. The one net on Metal5 among them is ``previous_select[2]``.

The third routing session left one marker of its own check: Metal2
spacing between ``eco_ack_8_term`` and the held net ``u_config/_1115_``
at (224.84, 516.08) um, which three sessions did not clear.
``u_config/_1115_`` reaches Metal5 and is not taken into the change.
Sign-off's routing check and the kit's rule deck on the finished layout
report nothing there (section 5).

The production and metal-change revisions are compared in the following
table, from sign-off of the release rebuild (section 5).

=============================  ==============  ==============
Figure                         Production      Metal change
=============================  ==============  ==============
Setup slack, slow corner       +0.382 ns       +0.381 ns
Hold slack, fast corner        +0.046 ns       +0.045 ns
clk spread, slow corner        175 ps          175 ps
Clock power                    3.33 mW         3.33 mW
Power, workload run            9.74 mW         9.74 mW
Standard-cell area             686,745 um2     686,745 um2
Static IR drop                 0.068%          0.067%
Nets routed again (sign-off)   --              119
=============================  ==============  ==============

Sign-off counts 119 nets rerouted against the stage's 120 nets routed
again, three of which are spare tie nets left with a single pin and no
wire; the difference of one was not traced. Its
``[frozen]`` figures also count one cell added and one removed while its
base-layer item finds no change; the component lists of the two final
DEF files are the same, name by name and master by master, and the
source of that count was not traced. The clock report finds every table
memory within its window at the three corners (+124 to +333 ps at the
slow corner, as in the production revision), the scan shift passes on
all eight chains of the changed netlist, and the four-state run of the
changed RTL reads ``ID`` as ``52434d12``.

``scripts/compare_masks`` compared the two GDS files layer by layer. The
changed layers are listed in the following table (``runs/r22_masks.txt``);
every other layer, the base layers, TopVia1, TopMetal1, TopVia2 and
TopMetal2 among them, is unchanged.

==============  ========  ==================  =============
Mask            GDS       XOR area (um2)      XOR polygons
==============  ========  ==================  =============
Metal1          8/0       0.41                33
Via1            19/0      4.19                121
Metal2          10/0      967.03              846
Via2            29/0      36.97               1,024
Metal3          30/0      1,363.57            541
Via3            49/0      6.82                189
Metal4          50/0      544.45              87
Via4            66/0      0.07                2
Metal5          67/0      3.99                1
==============  ========  ==================  =============

The aim was Metal1 to Metal4 and their vias only. Via4 and Metal5 change
where ``previous_select[2]`` loses its old link on Metal5: 3.99 um2 in one
piece and two vias, against 20.1 um2 in 9 pieces and 18 vias in run r21.
The new wires take no Metal5, and no other net's wire moves.

5 Release rebuild
=================

The release is built from commit ``3a22beb``. Two clean clones of it, in
folders of different paths and parents, rebuild the revisions, and a
clean clone of ``752e035`` (release 1.1) rebuilt the base revision for
comparison. The rebuilds are listed in the following table; every
sign-off target ran with ``SIGNOFF_FLAGS=--release``.

==================================  ==========================================  ===================================
Clone                               Targets and times                           Result
==================================  ==========================================  ===================================
B, ``/tmp/.../other_parent/``       ``make signoff-final`` (5,752 s), then      SIGNOFF PASS, 30 checks;
                                    ``make signoff-metal`` (2,648 s), beside    SIGNOFF PASS, 30 checks
                                    the other runs of this table
A, ``/var/cache/.../r12proof/``     ``make signoff`` (4,345 s), then ``make     SIGNOFF PASS, 30 checks (lock
                                    signoff-final`` (5,546 s), then ``make      compared); SIGNOFF PASS, 30
                                    signoff-metal`` (2,995 s), one after the    checks; SIGNOFF PASS, 30 checks
                                    other
1.1, ``/var/cache/.../rel11/``      ``make finish`` of ``752e035`` (3,990 s,    base layout for comparison
                                    beside clone B)
==================================  ==========================================  ===================================

Clone A's targets ran with nothing else on the machine, but for the
stage dumps of ``scripts/compare_stages`` and the base revision's
hand-off views, one session at a time, in the first 9 minutes of ``make
signoff-final``. The time of ``make signoff`` is 3.7 times that of release 1.1's ``make signoff`` in run r19
(1,171 s) for an identical layout, so the difference is the machine's,
and the times of this table are not comparable with run r19's.

The final and metal-change sign-offs have lock, rebuilt, levels and
faults not applicable: the two revisions run from patched copies
(``build/final/tree`` and ``build/metal/tree``) that have no locked
limits beside them. The base sign-off compared the lock and had frozen,
rebuilt, levels and faults not applicable. The project's checks in each
target passed (clock report, scan shift on the routed netlist, four-state
run, bench; in ``make signoff`` also the floorplan check), and both
clones' mask comparisons reported Via4 and Metal5 as in section 4. Clone B's
metal-change figures equal those of section 4: setup +0.381 ns, hold
+0.045 ns at the fast corner, clock spread 175 ps, 119 nets re-routed by
sign-off's count, power 9.74 mW.

The record rows of the metal-change revision in ``runs/signoff.csv`` are
run r21's figures (setup +0.379 ns, hold +0.0448 ns); sign-off's record
check with ``--release`` held this run's layouts to them within its
tolerance, and they were not recorded again.

``scripts/compare_stages`` found clone A's base revision equal to the
clean build of ``752e035`` in all 14 stages, netlist, DEF and GDS
included (``runs/r22_compare_base.txt``), and clone A's production and
metal-change revisions equal to clone B's in all 14 and all 6 stages,
the metal-change stage and the GDS included
(``runs/r22_compare_clones.txt``). The development checkout's production
layout had matched clone B in all 14 layout stages as well
(``runs/r22_compare_final.txt``; the netlists differ only in their
source-path attributes, since that build folder was a link to another
path).

``bash .ci/run`` passed from a clean clone of ``3a22beb`` with an empty
``HOME`` (12 passed, 0 failed, 971 s, with clone B building beside it).

``make handoff`` was not completed for this release. Clone A's ``make
views`` wrote the base revision's views (GDS, abstract LEF, Liberty,
netlist and SPEF at three corners, one corner and mode a session, and the
evaluated SDC of both modes). ``make -j3 handoff`` then stopped at once:
its recursive makes of the final revision ran side by side and each
rewrote the same input stamps in ``build/final_flow``
(``synth.inputs.new``, ``grid.inputs.new``), so both failed. Run again
without ``-j``, the target began to rebuild the final revision's layout
from the grid stage, since the failed runs had left the grid stamp newer
than its database, and it was stopped. The production and metal-change
revisions' views, and the comparison of their abstracts, are therefore
not part of this run; ``make handoff`` must run without ``-j`` from a
clean build (open item in the README).

6 Not checked
=============

The change's own timing before routing was not estimated; the stage's
reading on its extracted wires and sign-off's are the only timing of it.
The routing session's DEF round trip is checked only by its effect: the
held wires are compared with nothing, and a lost shape would show as a
short or spacing fault in sign-off's routing and drc checks of the
finished layout, which passed. The layouts were built on one machine
image only.

The excerpts of this run are ``runs/r22_changes.txt``,
``runs/r22_masks.txt``, ``runs/r22_compare_final.txt``,
``runs/r22_compare_base.txt``, ``runs/r22_compare_clones.txt`` and the
picture
``runs/r22_final.png``.
