.. ==========================================================================
.. r08_first_signoff.rst
.. Canonical layout run and the first full sign-off
.. ==========================================================================

==============================================
Run r08: Canonical Layout and First Sign-Off
==============================================

1 What was run
==============

The whole flow was run in ``build/flow``, the folder that
``signoff/bagan_rcm.toml`` names, with 8 threads, from the RTL of commit
``cebc731`` and the port buffers of run r07. The commands and their run
times are listed in the following table.

======================================================================  ===========
Command                                                                 Time
======================================================================  ===========
``make -f $FLOW_HOME/Makefile DESIGN_CONFIG=... synth``                 29 s
``FLOW_DIR=build/flow openroad -exit -no_init flow/floorplan.tcl``      2 s
same for ``flow/grid.tcl``                                              1 s
same for ``flow/place.tcl``                                             97 s
same for ``flow/cts.tcl``                                               196 s
same for ``flow/route.tcl``                                             899 s
same for ``flow/finish.tcl``                                            41 s
``openroad -exit scripts/clock_report.tcl``                             61 s
``signoff run signoff/bagan_rcm.toml --out build/signoff_full -j 8``    901 s
======================================================================  ===========

A first attempt of the route stage stopped at its own gate before detailed
routing, since the antenna diodes took the hold slack of a memory address
pin to -0.010 ns:

.. code-block:: text

   Error: route.tcl, 74 global route ends with setup 0.246 ns and hold -0.010 ns,
   floors -0.100 and 0.000: detailed routing not started

The stage now repairs ahead of the diodes, whenever hold at the global
route is below 0.03 ns. Here that took five hold cells, and detailed
routing started at +0.253 ns setup and +0.006 ns hold.

2 Flow figures
==============

The figures of each stage are listed in the following table (setup at the
slow corner, hold at the worst loaded corner).

=================  ==========  =========  ================================
Stage              Setup WNS   Hold WNS   Notes
=================  ==========  =========  ================================
Placement          +0.357 ns   -0.504 ns  386 input and 231 output buffers
Clock tree         +0.234 ns   +0.141 ns  2,394 hold cells
Global route       +0.253 ns   +0.006 ns  no overflow, 73 diodes
Routed, extracted  +0.314 ns   -0.062 ns  0 router violations
=================  ==========  =========  ================================

The global route used Metal2 66.3%, Metal3 61.9%, Metal4 24.2% and Metal5
22.5% of their derated tracks. The router cleared 9,680 violations in five
passes, and one antenna round (39 diodes) and an incremental route
followed. The routed standard-cell area is 677,867 um2 and the wire length
2.18 m. ``scripts/clock_report.tcl`` passed at every corner, with the worst
memory skew 82 ps (layer 4, slow).

3 Sign-off result
=================

The verdict is SIGNOFF FAIL. Of 34 checks, 24 passed (among them bench,
gatesim, equiv, rtl, crossings, clocks, routing, antenna, drc and lvs), 6
failed and 4 did not apply. The failing items are listed in the following
table.

========================================  ================================  ==========================================================
Item                                      Figure                            Cause
========================================  ================================  ==========================================================
parasitics (slow, typ, fast)              16 of 40,825 nets partial         instance names ``scan_out[k]_buffer`` hold bare brackets
power                                     not run (error)                   the same names stop the SPEF from loading
ir                                        not run (error)                   follows power
slack setup/func/slow                     -0.029 ns, 2 endpoints            builder A stage 1, ``mask_select[0]`` to ``start_stage1[34]``
slack hold/func/slow                      -0.013 ns, 1 endpoint             ``A_ADDR[7]`` of layer 1's memory
slack hold/func/typ                       -0.054 ns, 3 endpoints            memory ``A_ADDR`` pins
slack hold/func/fast                      -0.082 ns, 6 endpoints            memory ``A_ADDR`` pins
electrical slew/func and scan_shift/slow  0.675 ns at most 0.595, 3 pins    memory ``A_ADDR[6]``, ``A_ADDR[4]`` (layer 0), ``A_DIN[29]`` (layer 3)
electrical capacitance/.../slow           335 fF at most 300, 7 pins        port buffer ``input9867`` (``seg_word[119]``), six ``A_DOUT``
electrical capacitance/.../typ            71.6 fF at most 64, 3 pins        memory ``A_DOUT`` pins of layers 0 and 1
record                                    error                             ``runs/signoff.csv`` has no row yet
========================================  ================================  ==========================================================

The electrical items fail in both modes alike. Sign-off's slow corner uses
the maximum RC (1.12 times the nominal capacitance) and its fast corner
the minimum, while the flow's own extraction is nominal. The memory hold
misses came out up to 0.22 ns worse than the tree stage's estimate, and
the builder path 0.38 ns worse than the flow's extraction. The memory clock arrives 0.6 to 0.8 ns after
the address registers', since it is balanced to the read-data registers
behind their clock gates, so each memory input carries about a nanosecond
of hold delay at the slow corner.

The builder A stage-1 path starts at ``mask_select[0]`` in
``rcm_strip_capture``, which selects a layer mask for all 256 strip bits
through a fanout tree of about 1.8 ns, before some twenty levels of run
edges and rank prefix in ``rcm_cluster_builder``. The worst clock pin slew
at the typical corner was 114.5 ps, and the worst port register lay 0.40 ns
from the mean arrival, within the 0.5 ns allowed with macros.

4 Not checked
=============

Power and IR drop could not run, so the 3% drop target is unmeasured. DRC
passed on the main and extra rules but without density, which the
configuration does not ask for. The memory is a black box in DRC and LVS.
The flow's figures rest on the kit's nominal RC rules, and the memory's
views are those of the kit.

.. image:: r08_final.png
   :width: 600
