.. ==========================================================================
.. r24_antenna_diodes.rst
.. Antenna diodes at the table memories and a strict antenna check
.. ==========================================================================

=====================================================================
Run r24: Antenna Diodes at the Table Memories
=====================================================================

1 Aim
=====

The kit's antenna rule limits the metal area joined to a gate, summed
over the layers up to each one, to 200 times the gate area, unless a
diffusion (a driver or a diode) protects the gate. Sign-off's antenna
check and the flow's ``check_antennas`` read the router's abstracts: a
table memory's abstract gives each input's gate area but not the metal
inside the macro that joins it, and a memory output joins its net only on
the pin's layer. The kit's own deck (``antenna.drc``) counts a gate as
protected when any diffusion joins its net, even one that only a higher
metal joins. A gate whose long wire runs below the layer on which its
driver joins is then over the limit while every check passes.

This run reads the GDS with the kit's deck made strict, puts antenna
diodes at the memories, and lays the three revisions out again with them.
No RTL, constraint or floorplan changed.

2 Strict check
==============

``scripts/antenna_check`` makes a copy of the kit's deck at run time, in
the run folder, with three edits: no net counts as protected as a whole,
so the limit without a diode holds for every gate; each layer's ratio
counts only while no diffusion has joined the gate's net up to that
layer; and the copy reads its rule values from the kit. It runs the copy
on the GDS with KLayout, reads the report, fails when a rule of the deck
is missing from it or a marker cannot be read, and lists each gate net
over the limit with its ratio on the first layer over it, its place and
the cell under it. The check passes only with no marker. Its targets are
``make antenna-check``, ``final-antenna-check`` and
``metal-antenna-check``, and the three sign-off targets run it after the
project's other checks.

``tests/antenna/test_antenna_check.py`` (``make antenna-cases``, a CI
step) draws four small layouts of an inverter with a Metal1 wire on its
input and runs the check on each. The results are listed in the
following table.

=============  ==========================================  ==============================
Case           Layout                                      Result
=============  ==========================================  ==============================
short          2 um wire                                   no marker, exit 0
long           300 um wire                                 373.0 on Metal1, exit 1
diode_m1       300 um wire with a diode on it              no marker, exit 0
diode_m2       300 um wire, a diode joined by Metal2 only  373.0 on Metal1, exit 1
=============  ==========================================  ==============================

The last case passes the kit's own deck, which counts the diode anywhere
on the net.

The base revision of release 1.2, rebuilt for this run from commit
``fc50e33`` (its synthesized netlist, routed DEF, final DEF and GDS equal
run r23's by SHA-256: ``d317a650d4bff4dc``, ``9c83e5277d64fb65``,
``9a911d74d94fd679``, ``91bd79ba9ba7c0a6``), fails the check with two
gate nets, both memory inputs, as listed in the following table.

=======================================  ===============  =======================
Gate                                     Ratio            First layer over 200
=======================================  ===============  =======================
input of table 5, at (1248.55, 161.70)   232.7            Metal3
input of table 3, at (945.16, 195.30)    208.2            Metal3
=======================================  ===============  =======================

The first lies under ``A_ADDR[6]`` of table 5 (``g_lookup[5]``). Neither
the flow's ``check_antennas`` nor sign-off reported either.

3 Changes
=========

The changes are listed in the following table.

===========================  ===============================================================
File                         Change
===========================  ===============================================================
``flow/block_diodes.tcl``    New, sourced by ``flow/route.tcl`` after the clock tree and
                             before global routing: an ``sg13g2_antennanp`` beside every
                             memory input (in the first row outside the memory's 10 um halo)
                             and beside every gate that a memory output drives, then
                             legalization and the supplies. The stage saves
                             ``5_1_diodes.odb``.
``flow/eco.tcl``             Before each legalization of the repair stage, every memory
                             input and every gate on a memory output gets a diode on its own
                             net within 100 um again, and a diode of that kind that serves no
                             such pin is removed: a repair that buffers a memory pin moves it
                             to a new net. After each routing of the changes, the cumulative
                             antenna limits are tightened in the session by 10%,
                             ``repair_antennas -diode_only`` gives each gate over them a
                             diode, the diodes are routed, and the kit's limits are restored.
``scripts/antenna_check``    New, the strict check of section 2.
``tests/antenna/``           New, the check's four cases.
``Makefile``, ``.ci/run``    The check's targets, the route stage's stamp with
                             ``flow/block_diodes.tcl``, and the cases as a CI step.
===========================  ===============================================================

The stages up to the clock tree are those of release 1.2: the base
revision's ``5_cts`` database is the one from which the rebuild of
section 2 was routed.

4 Attempts
==========

The layouts were judged by the strict check on the finished GDS. The
attempts are listed in the following table; each rebuilt the base and
production revisions from the clock-tree databases.

====  =====================================================  ==============================================
No.   Flow                                                   Strict check
====  =====================================================  ==============================================
1     Diodes at the memories in the route stage              base: one gate net, 201.8 on Metal4, the scan
                                                             input of ``g_lookup[3].u_lookup/second_entry[11]``,
                                                             whose driver joins only on Metal5 (the router
                                                             read 199.3); production: no marker
2     As 1, and after each routing of the repair stage the   base: one gate net, 348.8 on Metal3, a
      cumulative limits tightened by 10% for a round of      clock-gate input (``GATE`` of
      ``repair_antennas -diode_only``; diodes of buffered    ``u_input_gate/u_gate_clone4``) on a net that
      memory pins placed again within 100 um                 the round gave a diode and routed again, with no
                                                             repair round after that route; the flow's own
                                                             report showed it; production not checked
3     As 2, with the usual repair rounds after the           see section 5
      tightened round
====  =====================================================  ==============================================

``repair_antennas -ratio_margin`` did not serve in attempt 2: on the
routed base database it found no gate at margins of 10% and 50%, where
tightening the limit itself to 180 found ten. A first form of attempt 2
re-placed diodes that lay more than 50 um from their pins, and the
legalizer put some of them as far again, so that 28 were removed and
added again in the production revision's first repair round; the reach is
100 um, above the 72.3 um at most that the route stage's legalizer moved
them.

5 Results
=========

Attempt 3 is the flow of commit ``5124b63``. Its diodes and the
strict check's result are listed in the following table, from the
stages' logs and ``final.def``.

=================================  ==============  ==============  ==============
Item                               Base            Production      Metal change
=================================  ==============  ==============  ==============
Memory-input diodes                936             936             as production
Diodes at gates on memory outputs  394             393             as production
Repair stage: added, removed       3, 3            3, 7            --
Tightened round: diodes            10              39, then 0      --
Diodes in the layout, all kinds    1,495           1,581           1,581
Strict check (on 4 threads)        no marker,      no marker,      no marker,
                                   805 s           800 s           887 s
=================================  ==============  ==============  ==============

The production revision's count holds its 52 spare diodes, of which the
metal change takes one (47 spare cells in all, one more than in release
1.2). Release 1.2's base revision had 189 diodes. The route stage
inserts its diodes at the places given and the legalizer moves them to
free sites, up to 72.3 um from their pins in the production revision.
Each repair stage found one gate over the limit after its tightened
round and mended it in the usual repair round. The metal change's masks
(``scripts/compare_masks``) changed on Metal1 to Metal4 and Via1 to
Via3, and on Via4 (2 vias) and Metal5 (3.90 um2, one piece), as in
release 1.2; no base layer changed.

The clock report passed at all three corners in each revision, with
the memories' skew (register minus memory, slow corner) at +171 to +299
ps (base), +126 to +330 ps (production) and +125 to +330 ps (metal
change), and the scan shift on the routed netlists passed all eight
chains in each.

6 Sign-off
==========

Each revision's sign-off ran with ``--record`` on its layout in the
working checkout; the results are listed in the following table (slow
corner for setup, fast for hold, typical for power).

======================  ==========  ==========  ==========  =============  ===========  ========
Revision                Verdict     Setup       Hold        Power (clock)  Cell area    Time
======================  ==========  ==========  ==========  =============  ===========  ========
Base                    PASS, 29    +0.183 ns   +0.052 ns   8.34 (2.77)    615,386 um2  1,954 s
Production              PASS, 29    +0.353 ns   +0.036 ns   9.75 (3.34)    694,144 um2  1,925 s
Metal change            PASS, 29    +0.351 ns   +0.036 ns   9.76 (3.34)    694,144 um2  2,262 s
======================  ==========  ==========  ==========  =============  ===========  ========

Power is in mW. The base run compared the locked limits (lock passed);
the production and metal-change runs, from patched copies, have lock not
applicable, and none has record applicable, since each wrote it.
Against release 1.2 (run r23), the base lost 0.080 ns of setup and
0.004 ns of hold, and its cell area grew by 7,134 um2 (1.2%), of which
the 1,306 diodes over release 1.2's take 7,109 um2; the production revision lost 0.029 ns of
setup and 0.010 ns of hold, and grew by 7,399 um2. Sign-off's antenna,
drc and lvs checks passed in all three. The verdict lines and the
strict checks' reports are in ``runs/r24_antenna.txt``. The metal
change's sign-off counted 124 nets routed again and held its base
layers, ports, pins and outline to the production database
(``[frozen]``).

Sign-off then ran again with ``--release`` on the same layouts, the
three side by side, with the record written above: base SIGNOFF PASS, 30
checks with the locked limits compared, 1,287 s; production 30 checks,
1,637 s; metal change 30 checks, 1,677 s. ``bash .ci/run`` passed from a
clean clone of ``5124b63`` with an empty ``HOME`` (13 passed, 0 failed,
1,118 s, beside the sign-offs), the new step ``antenna-cases`` in 21 s.

The hand-off views of the three revisions were written again (``make
views`` for the base and the production revision, and the
``metal-views`` loop for the metal change; about 4.5 minutes each), and
``scripts/compare_abstracts`` found the base and production abstracts,
and the production and metal-change abstracts, equal in outline and pins
(4 passed, 0 failed each).

7 Not checked
=============

The layouts of this run were built in the working checkout, from the
clock-tree databases of its own first build, and not from a clean clone;
a clean clone's rebuild and its comparison stage by stage
(``scripts/compare_stages``) were not run. The antenna limits of the SRAM
abstract were not compared with the GDS inside the macro. The
closure report (hold cells, clock spread, area by stage) was not run
again, so its figures in the README are those of release 1.2.

Weaknesses: a diode is kept when it lies within 100 um of the pin it
serves, which is not always beside it; the tightened round judges gates
by the router's count of metal, which read 1.2% under the GDS on the one
gate compared (section 4), and a gate whose GDS area exceeds that count
by more than the margin is found only by the strict check; and the
strict check takes about 15 minutes for each revision.
