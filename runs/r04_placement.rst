.. ==========================================================================
.. r04_placement.rst
.. Placement of the three-cluster netlist
.. ==========================================================================

==========================================
Run r04: Placement at Three Phi Clusters
==========================================

1 What was run
==============

The RTL with ``PHI_CLUSTERS`` = 3 (commit ``df08a0f``) was synthesized by
``flow/config.mk`` and taken through ``flow/floorplan.tcl``,
``flow/grid.tcl`` and ``flow/place.tcl`` with 8 threads. Global routing was
run once in a separate session on the placed database to read congestion.
``scripts/check_floorplan.tcl`` and ``signoff run --early`` judged the placed
database. The run folder is ``build/flow_run05``, and the same scripts give
the same database in ``build/flow``. Run times are listed in the following
table.

========================================  =========
Step                                      Time
========================================  =========
Synthesis (OpenROAD-flow-scripts)         33 s
Floorplan, scan flops, pins               2.6 s
Power grid                                1.9 s
Placement, chains, repair (0.7 GB)        181 s
Global route (separate session)           14 s
Floorplan check                           3 s
``signoff run --early``                   24 s
========================================  =========

2 Cells by unit
===============

The synthesized cells of each unit are listed in the following table,
without the buffers that ABC adds and without the memories. The wrappers
count with the unit around them.

==========================  ======  ======  =====  ===========
Unit                        Copies  Cells   Flops  Area (um2)
==========================  ======  ======  =====  ===========
``rcm_cluster_builder``     2       7,946   874    102,355
``rcm_distance``            6       6,912   690    86,274
``rcm_config``              1       3,244   939    65,124
``rcm_claim``               6       3,756   594    56,401
``rcm_strip_capture``       1       1,886   770    46,666
``rcm_geometry_lookup``     6       1,014   612    33,639
``rcm_ring_node``           1       864     296    20,246
``rcm_output_formatter``    1       1,057   245    18,340
``rcm_segment_capture``     1       802     259    17,142
top level                   1       29      8      588
Total                               27,510  5,287  446,774
==========================  ======  ======  =====  ===========

3 Floorplan
===========

The outline follows from the netlist as in the following table.

=====================================  ===============================
Figure                                 Value
=====================================  ===============================
A (5,287 scan flops, 5,032 ties)       557,846 um2
Core                                   1,473.60 x 1,050.84 um
Die                                    1,496.64 x 1,073.52 um
Utilization by the formula             52.13%
West strip                             173.28 um
Memory columns (west edge)             184.80, 621.44, 1,058.08 um
Gaps between memories, east halo       20 um, 10 um
Scan chains                            6 x 713, 709 (``clk``), 300 (``ring_clk``)
=====================================  ===============================

4 Timing
========

Setup is at the slow corner with scan flops, clock gates, 5% derates and
0.25 ns uncertainty, with ideal clocks and placement parasitics.

=====================================  ===============================
Figure                                 Value
=====================================  ===============================
Placed setup WNS, TNS                  +0.357 ns, 0
Placed hold WNS, TNS (ideal clocks)    -0.504 ns, -4.53 ns (23 endpoints)
Placed standard-cell area              580,214 um2 (54.2% of the free area)
Global route overflow                  0 (Metal2 61%, Metal3 57%, Metal4 and Metal5 19%)
Setup WNS, TNS after global route      +0.267 ns, 0
=====================================  ===============================

The hold misses are 22 memory ``A_DIN`` pins and one clock-gate enable, for
the repair after the clock tree. The worst setup path in each unit is listed
in the following table. Levels count the cells between the registers,
buffers from repair included.

=================  ======  =======  ======  ======================================================================
Unit               Slack   Arrival  Levels  Path
=================  ======  =======  ======  ======================================================================
lookup             +0.357  7.35 ns  2       memory ``A_DOUT`` to ``first_entry`` (layer 1)
builder B          +0.699  7.00 ns  22      ``mask_select[0]`` to ``phi_more_stage1``
builder A          +0.851  6.86 ns  27      ``mask_select[0]`` to ``start_stage1[34]``
claim              +1.498  6.07 ns  12      ``claim_second`` to ``slot0_result[3]``
config             +1.538  6.15 ns  11      ``command_address[14]`` to ``ack_data[23]``
segment capture    +1.966  5.65 ns  16      ``u_strip_capture/frame_open`` to ``crossing_seg_error``
distance           +2.995  4.66 ns  20      ``station_register[37]`` to ``stage_in_window[1]``
strip capture      +3.716  3.79 ns  5       builder ``valid_stage2`` to the cluster register
formatter          +4.365  3.36 ns  11      ``start_delay[13]`` to ``match_word[144]``
=================  ======  =======  ======  ======================================================================

The claim loop itself (``claimed`` back to ``claimed``) is 6 levels and
1.60 ns.

5 Long RTL paths
================

Builder stage 1 is the path to watch. Each bit of ``mask_select`` in
``rcm_strip_capture`` selects one of three layer masks for all 256 strip
bits, so it drives 256 loads through a tree of six buffers (about 2.7 ns)
before two gates of mask select and some twenty levels of run edges and
rank prefix. After global routing all twelve worst endpoints are builder
stage-1 registers, and the specification keeps this stage two gate levels
of margin for the final revision. Registering each builder's selected
128-bit mask one cycle early, from the known frame position, would take the
select and its tree out of the stage.

The table read has no logic, and its 0.36 ns spare comes from the
clock-to-output and wire. The read-data registers lie up to 300 um from
their memory's pins, pulled toward their loads.

The distance and claim units sit in the half of their layer's memory row,
but east of it (layer 0's distance unit at a median x of 703 um, its
memory at 185 to 601 um), since their records go to the east edge. Timing
does not need them moved, so the placement has no regions.

6 Checks
========

``scripts/check_floorplan.tcl`` passed every check:

.. code-block:: text

   PASS  utilization            52.13 % (A 557846 um2 over 1070198 um2), band 51.0 to 57.0 %
   PASS  sram_orientation       north R0, south MX
   PASS  keep_out               0 cells within 10.0 um of a table, between tables or east of a row
   PASS  pin_sides              674 of 674 on their edge
   PASS  scan_chains            lengths 713 713 713 713 713 713 709 300, 5287 of 5287 flops chained, 5287 on scan_en

On a copy of the database with layer 0's memory turned to MX in place, it
failed and exited with 1:

.. code-block:: text

   FAIL  sram_orientation       g_lookup\[0\].u_lookup/u_table/u_macro in MX, R0 wanted
   floorplan check: 1 failed

``signoff run --early`` passed ``lock``, ``exceptions`` (16 exceptions, all
with reasons and all matching paths), ``constrained`` and ``sdc`` in both
modes (SIGNOFF PARTIAL, as an early run gives at best).

7 Not run
=========

The clock tree, hold repair, routing, DRC, LVS, antenna and IR drop were not
run. Timing here uses ideal clocks and placement parasitics, so the memory
read path has yet to see the skew between each memory and its read-data
registers. After global routing one ``A_ADDR`` pin sits at its 0.60 ns slew
limit and two ``A_DOUT`` pins read 0.07 pF against 0.06 pF.

.. image:: r04_place.png
   :width: 600
