.. ==========================================================================
.. r18_repeatable_layout.rst
.. Layouts that repeat in any folder, and release 1.0.1
.. ==========================================================================

==========================================================
Run r18: Layouts That Repeat in Any Folder, Release 1.0.1
==========================================================

1 Finding
=========

Release 1.0 (commit ``f990f57``) was built again from a clone of commit
``4ab3142`` in a folder whose path differed from those of run r17, with no
lock beside it and ``SIGNOFF_FLAGS=--release``. The base revision failed
sign-off on its record alone, with the excepted endpoints at 2,838 against
the recorded 2,836; its figures were those of run r15's layout (setup
+0.214 ns, hold +0.007 ns, 33 sub-trees delayed in the balance's first
pass), not those of the release (+0.140 ns, +0.016 ns, 41 sub-trees). A
clean checkout therefore did not rebuild the signed-off layout. This run
finds the causes, removes them from the flow, and releases both revisions
again as release 1.0.1. The RTL, the final-revision patch, the testbench,
the constraints and the floorplan are unchanged.

2 Where two builds part
=======================

The release's layout flow was built to GDS on 8 threads in three clean
clones, each with an empty ``HOME``: build A is run r17's clone of commit
``f990f57``, and builds B and C are clones of commit ``4ab3142``, which
differs from it in documents only, built with ``make finish``. The
folders are listed in the following table.

=====  =========================================================  ======  ======================
Build  Folder                                                     Length  Balance, first pass
=====  =========================================================  ======  ======================
A      ``/var/cache/bagan_rcm/clean/R`` (run r17, step 2)         28      41 sub-trees delayed
B      ``/tmp/bagan_rcm_probe/samelen``                           28      33 sub-trees delayed
C      ``/var/cache/bagan_rcm/probe/a_longer_checkout_folder``    52      34 sub-trees delayed
=====  =========================================================  ======  ======================

``scripts/compare_stages`` dumps each stage's database with
``scripts/stage_dump.tcl`` (die, ports, instances with master, place,
orientation and status, nets with type, wire shape count and length and
every connection, each list sorted by name) and compares the two
folders stage by stage, the netlist and the DEF files by SHA-256 and the
GDS by SHA-256 with its write times set to zero. On builds A and C it
found synthesis, floorplan, grid, global placement, placement repair and
detailed placement identical (the databases byte for byte) and the clock
tree stage the first to differ, with every later stage differing after it
(``runs/r18_compare_before.txt``, exit status 1; builds A and B part at
the same stage). The check is thereby seen to fail on two builds that
differ.

Within the clock tree stage the logs agree up to the first legalization
after the memory clocks are joined, whose wire length before legalizing
already differs (2,097,829 um in A, 2,097,907 um in B, 2,097,766 um in
C). The stage's report of the memory clocks shows why: the net that each
memory's ``A_CLK`` joins differs. The nets are listed in the following
table for the two memories where the three builds part.

================  ===========================================  =====================  =======================================================
Memory            A                                            B                      C
================  ===========================================  =====================  =======================================================
``g_lookup[4]``   ``g_lookup[4].u_lookup/delaynet_24_clk``     ``clknet_leaf_9_clk``  ``g_lookup[4].u_lookup/u_second_gate/delaynet_21_clk``
``g_lookup[5]``   ``delaynet_49_clk``                          ``delaynet_56_clk``    ``delaynet_42_clk``
================  ===========================================  =====================  =======================================================

The cause is in the project's own code. ``flow/cts.tcl`` collects each
memory's read-data registers and sorted them with ``lsort -unique`` on
their object handles. A handle is a string that holds the object's
address, so the list came out in address order. Each memory has three
read-data clock gates with 32 registers each; the gates were ranked by
their register count with a stable sort, so on this tie the gate of the
first register in address order came first, and the memory's clock and
the other two gates joined that gate's net, or the first net up the tree
with room under the fanout limit of 8. From there the balance, the memory
clock buffers, the repairs, routing and its antenna diodes all follow.

The addresses follow the folder because the layout stages run without
address-space randomization (since run r13), so each address is fixed by
the sequence of allocations before it, and that sequence holds the
checkout's path, the run folder's path and the environment's strings,
whose lengths differ from folder to folder. In one folder the sequence
repeats, which is why runs in one folder repeated and a clean checkout
elsewhere did not. Builds A and B have paths of one length and still
differ; their environments differ too (build A ran under ``bash .ci/run``
and ``make signoff``, build B under ``make finish``), and no test here
separated the path's share from the environment's.

The tree builder itself did not show a folder dependence in the one
test made: ``clock_tree_synthesis`` on build A's placement, run to the
point before and after the memory clocks are joined in two folders of
10 and 63 characters, gave byte-identical databases. That one pair does
not prove it free of address order, and its sources are not on this
machine, so the fixed view of section 4 covers it and every other tool
step as well.

3 Why the endpoint count moved
==============================

Sign-off counts 24,432 timed and 2,836 excepted endpoints on builds A, B
and C, and 24,433 and 2,838 on run r15's layout, of one netlist and one
set of constraints. The timing reports of the two sign-off runs
(``timing/*/slow_1p08V_125C/audit.tsv``) were compared endpoint by
endpoint. They differ in one endpoint, in the scan-shift mode only:
``ANTENNA_117/A``, the input of an ``sg13g2_antennanp`` diode that the
router's antenna repair had put on a net of a reset tree in run r15's
layout. In scan-shift mode the resets reach the registers past their
synchronizers, and the mode's ``set_max_delay -from {rst_n ring_rst_n}``
and ``set_false_path -hold`` from the same ports reach the diode's pin
as well: sign-off counts it as a timed endpoint and once under each of
the two exceptions (1,241 endpoints against 1,240 for each). A diode has
no timing arc and no check, so the pin constrains nothing.

The count is therefore a property of the routed netlist, diodes
included, not of the synthesized one. It moves with the number of diodes
that the antenna repair puts on reset nets, which follows the routing,
which followed the trees of section 2. With the layout repeating, the
count repeats with it.

4 Fixes
=======

The fixes are the following.

- ``flow/cts.tcl`` sorts the read-data registers by name and ranks gates
  with as many registers by name, so the memory clocks join the same net
  in any process. The project's other sorts were read: they sort names,
  numbers or places (with ties in database order), not handles.
- ``flow/run_stage`` runs each layout stage. It enters a private mount
  namespace that shows the checkout at ``/mnt/bagan_rcm/src`` and the run
  folder at ``/mnt/bagan_rcm/run``, starts OpenROAD there with a fixed
  environment (``HOME``, ``PATH`` built from the tools' folders in a fixed
  order, ``LC_ALL``, ``TMPDIR``, ``PDK_ROOT`` and the ``FLOW_*`` settings
  sorted by name, nothing else) and without address-space randomization.
  The process then gets the same arguments, environment, working folder,
  file names and file contents in any folder, so its allocations, and with
  them any order that follows addresses, repeat. This is enough for one
  machine image: the binaries, the kernel's address layout and the thread
  count are the same, and runs in one folder already repeated with all
  else fixed. It is not a claim for another machine or tool version.
- The thread count of every layout stage is fixed at 8 in the Makefile
  (``FLOW_THREADS`` can no longer be set on the command line) and is part
  of each stage's content stamp. Run r16 built the final revision on 6
  threads and run r17 on 7; every figure of release 1.0.1 comes from 8.
- ``scripts/compare_stages`` compares two run folders stage by stage and
  names the first difference (section 2).

Synthesis runs in the flow scripts' own folder under ``WORK_HOME`` and was
identical in every build, so it is left as it was.

5 Builds of the fixed flow
==========================

Commit ``e259e40`` carries the fixes of section 4. It was cloned into
``/var/cache/bagan_rcm/rel/p`` (base), ``/var/cache/bagan_rcm/rel/pf``
(final) and ``/tmp/bagan_rcm_q/deeper/checkout_q`` (both revisions), each
with an empty ``HOME``, and built on 8 threads side by side. Later
commits were brought into the same clones with ``git pull``, and make
reran each stage whose inputs' content had changed. The steps are listed
in the following table.

=======  ========  ===================================================  ============================================================
Step     Commit    What was run                                         Result
=======  ========  ===================================================  ============================================================
1        e259e40   base to GDS in two folders                           identical at every stage; ``signoff run --record``: 28
                                                                        checks passed, ``clocks`` failed (slew 158.44 ps at the
                                                                        typical corner on one flop's clock pin, limit 150 ps)
1        e259e40   final revision in two folders                        identical to global route; the route stage stopped at its
                                                                        gate (setup -0.124 ns against the floor of -0.10 ns)
2        998e817   base from the route stage, final from the route      both revisions identical at every stage in two folders;
                   stage                                                base ``signoff run --record``: SIGNOFF PASS, 29 checks;
                                                                        final: ``slack`` failed (setup -0.016 ns at the slow
                                                                        corner, 2 endpoints)
3        1e6a46c   the repair stage and GDS of both revisions           see section 6
=======  ========  ===================================================  ============================================================

Each failure was traced to its cause and mended in the flow, not in the
constraints or the design:

- The flop with the slow clock pin is one of five that a leaf buffer of
  the segment-word clock gate drives, 670 um from the buffer. The tree
  stage had already given that buffer ``sg13g2_buf_8`` on its placement
  estimate; the routed wire read more (158 ps typical, 238 ps slow). The
  repair stage on the routed database now reads every standard-cell
  register clock pin and gives the buffer of a pin over 0.20 ns at the
  slow corner (about 130 ps typical, at the measured ratio of 1.5) the
  next larger drive, and routes the changed clock nets again (commit
  ``f7671ae``). On the base it took two leaf buffers to ``sg13g2_buf_16``.
- The final revision's global route repair had reached +0.077 ns, and the
  antenna diodes on the long fanout nets of its ``CONTROL`` register then
  took the path to -0.124 ns. The repair must come before the diodes, so
  it now runs whenever setup is under 0.25 ns and repairs to 0.25 ns
  (commit ``998e817``); the final revision then left global route at
  +0.185 ns. The base, at +0.359 ns before the repair, is not repaired,
  and its routed DEF came out byte for byte as in step 1.
- The final revision's repair stage read +0.052 ns after its repair on the
  paths it had changed, whose nets fall back to the placement estimate
  until routed again, and sign-off read -0.016 ns. The stage now repairs
  setup to 0.10 ns (commit ``1e6a46c``). The base, at +0.144 ns before the
  repair, is not repaired.

Step 2's comparisons are ``runs/r18_compare_base.txt`` and
``runs/r18_compare_final.txt``: both revisions identical at every stage,
every database byte for byte, the routed and final DEF files and the GDS
with its write times set to zero.

The moving endpoint count of section 3 is seen again here: the base of
step 2 has 24,433 timed and 2,838 excepted endpoints, one more and two
more than run r17, and the extra endpoint is again a diode,
``ANTENNA_129/A`` on a net of the reset tree (``net11903``), in the
scan-shift mode only.

6 Release 1.0.1
===============

Commit ``4f2d7d4`` carries the record: the base's rows from step 2 (its
layout unchanged by step 3, byte for byte) and the final revision's from
step 3, each written by ``signoff run --record``, which passed with 29
checks. The release was then shown as follows, each clone with an empty
``HOME`` and each layout stage on 8 threads.

- Two clean clones of commit ``4f2d7d4`` were started together:
  ``/var/cache/bagan_rcm/r101/base``, with a lock beside it, ran ``make
  signoff SIGNOFF_FLAGS=--release``, and
  ``/tmp/bagan_rcm_release_101/second_parent/final_checkout``, with none
  beside it, ran ``make signoff-final SIGNOFF_FLAGS=--release``.
- The clones of section 5 were brought to commit ``4f2d7d4``, where make
  found every stage current: ``rel/p`` ran ``make signoff`` and ``rel/pf``
  ``make signoff-final``, both with ``SIGNOFF_FLAGS=--release`` and
  ``SIGNOFF_JOBS=4``, side by side.
- ``checkout_q``, at commit ``4f2d7d4`` with both revisions current, ran
  ``make handoff``.
- A clean clone ran ``bash .ci/run``.

The verdicts are listed in the following table.

=================================================================  ========  ========================================================
Clone                                                              Revision  Result
=================================================================  ========  ========================================================
``/var/cache/bagan_rcm/r101/base``                                 base      SIGNOFF PASS, 30 checks (lock and record included);
                                                                             project's checks passed; 45 minutes
``/tmp/bagan_rcm_release_101/second_parent/final_checkout``        final     SIGNOFF PASS, 30 checks (frozen and record included;
                                                                             lock not applicable inside the patched copy); project's
                                                                             checks passed; 55 minutes
``/var/cache/bagan_rcm/rel/p``                                     base      SIGNOFF PASS, 30 checks (lock and record included);
                                                                             project's checks passed
``/var/cache/bagan_rcm/rel/pf``                                    final     SIGNOFF PASS, 30 checks (frozen and record included;
                                                                             lock not applicable inside the patched copy); project's
                                                                             checks passed
``/tmp/bagan_rcm_q/deeper/checkout_q``                             both      ``make handoff``: views of both revisions written;
                                                                             ``compare_abstracts`` equal (outline, 676 pins, 836
                                                                             shapes)
=================================================================  ========  ========================================================

The project's checks are the clock report at the three corners, the
scan shift of all 8 chains on the routed netlist, the four-state run, the
floorplan check (base only) and the final revision's bench against the
base's (``scripts/compare_revisions``: latency 10 and 3 cycles a crossing
in both). ``scripts/compare_stages`` found the clean base identical at
every stage to the base of ``rel/p`` and of ``checkout_q``, every
database byte for byte, the routed and final DEF files and the GDS with
its write times set to zero (``runs/r18_compare_release_base.txt``), and
the clean final revision identical in the same way to that of ``rel/pf``
and of ``checkout_q`` (``runs/r18_compare_release_final.txt``). Each
revision has thus been built in three folders of different paths, two of
them under other parents, to one layout. CI passed its 11 steps in 526 s
in a clean clone of commit ``e81e0c1``, which adds ``unshare`` and
``setarch`` to its tool check.

The figures of release 1.0.1 are listed in the following table.

======================================  ====================  ====================
Figure                                  Base                  Final
======================================  ====================  ====================
Setup, slow                             +0.158 ns             +0.070 ns
Hold, worst corner                      +0.002 ns (fast)      +0.003 ns
clk spread, slow                        317 ps                425 ps
Register minus memory clock, slow       +133 to +331 ps       +114 to +314 ps
Routed cell area                        626,589 um2           695,082 um2
Area added, placement to routed         43,163 um2            45,255 um2
Power (clock trees)                     9.48 mW (3.90 mW)     10.59 mW (4.42 mW)
IR drop, ideal supplies at the pins     0.047%                0.052%
DRC, LVS, antennas                      clean                 clean
Timed, excepted endpoints               24,433, 2,838         27,628, 2,856
Latency, throughput                     10, 3.000             10, 3.000
======================================  ====================  ====================

Both hold margins are thin: the repair stage repairs hold to 0.03 ns on
its own extraction, and sign-off reads up to 28 ps less (the base's worst
is a memory data input at the fast corner). The final revision's clk
spread grew from 268 ps (release 1.0) to 425 ps, with its ungated
registers 100 to 120 ps after the gated groups once routed; the cause is
not traced. Neither is a target of the specification, and both stand in
the README's open items.

The times of the two clean clones, run side by side on this machine, were
45 minutes for ``make signoff`` and 55 minutes for ``make
signoff-final``, with the two sign-off runs of ``rel/p`` and ``rel/pf``,
CI and the hand-off views beside them for their first quarter hour.
Alone, one after the other in a clean clone of commit ``ad7a287`` (the
release's flow with its documents) in ``/var/cache/bagan_rcm/alone/c``,
with nothing else running, they took 40 and 51 minutes and gave SIGNOFF
PASS with ``--release`` (29 and 30 checks; no lock stands beside that
clone), and both layouts were identical at every stage to those of the
clean clones above. The layout picture of the release's base is
``runs/r18_final.png``.
