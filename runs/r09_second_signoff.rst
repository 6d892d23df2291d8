.. ==========================================================================
.. r09_second_signoff.rst
.. Memory hold margin, electrical margins and the second sign-off
.. ==========================================================================

===============================================
Run r09: Memory Hold Margin and Second Sign-Off
===============================================

1 What was run
==============

The placed database of run r08 in ``build/flow`` was taken again through
``flow/cts.tcl``, ``flow/route.tcl`` and ``flow/finish.tcl`` with 8 threads,
and ``signoff run signoff/bagan_rcm.toml --out build/signoff_r09 -j 8``
judged it. Four changes answered run r08:

- the flow times every memory ``A_CLK`` with 0.25 ns of hold uncertainty in
  place of 0.05 ns (``read_constraints`` in ``flow/settings.tcl``), since
  sign-off read up to 0.22 ns less hold slack at the memory inputs than the
  tree stage's estimate;
- the tree stage runs ``repair_design -slew_margin 20 -cap_margin 20``
  ahead of timing repair, and repairs setup with a margin of 0.35 ns in
  place of 0.2 ns;
- the route stage's hold floor before detailed routing is -0.10 ns, since
  the flow's own memory uncertainty makes its hold figure 0.2 ns lower
  than the real one there;
- the scan output buffers were renamed ``scan_out_k_buffer``, as the scan
  stitcher now names them itself.

The stages took 160 s, 1,059 s and 37 s, and sign-off 842 s. The first
route attempt stopped at the old hold floor of 0, with hold at -0.060 ns,
which is +0.140 ns without the flow's own memory uncertainty.

2 Flow figures
==============

The tree stage inserted 49 buffers for slew and load and 2,549 hold cells,
and ended at +0.323 ns setup. The global route had no overflow (Metal2
66.8%, Metal3 62.1%). Antenna repair took 88 diodes at the global route
and 27 more in two rounds after detailed routing, which ended with 0
violations. The routed standard-cell area is 681,275 um2.
``scripts/clock_report.tcl`` passed at every corner, worst 82 ps (layer 4,
slow), and ``scripts/scan_shift_sim build/flow/final.odb`` shifted a pattern
through all eight chains of the routed netlist (8 passed, 0 failed, 30 s).

3 Sign-off result
=================

The verdict is again SIGNOFF FAIL, with 24 checks passed. The two runs are
compared in the following table.

===================================  ===============================  =========================
Item                                 Run r08                          Run r09
===================================  ===============================  =========================
parasitics                           16 nets partial                  every net annotated
power                                not run                          9.88 mW (clock 4.25 mW)
ir                                   not run                          0.054% (0.65 mV)
setup, func, slow                    -0.029 ns, 2 endpoints           -0.057 ns, 1 endpoint
hold, worst of three corners         -0.082 ns (fast), 6 endpoints    +0.064 ns (fast)
hold, scan_shift                     +0.054 ns                        +0.064 ns
slew, slow (both modes)              3 pins, worst 0.675 ns           1 pin, 0.686 ns
capacitance, slow (both modes)       7 pins, worst 335 fF             1 pin, 69.6 fF
capacitance, typical (both modes)    3 pins                           none
record                               no ``runs/signoff.csv``          no ``runs/signoff.csv``
===================================  ===============================  =========================

The failing items of run r09 are these:

- ``slack setup/func/slow_1p08V_125C``: -0.057 ns, ``mask_select[0]`` to
  ``u_builder_b/start_stage1[25]``, the builder stage-1 path of run r08.
- ``electrical slew/func`` and ``slew/scan_shift`` at the slow corner:
  0.686 ns against 0.595 ns at ``A_DIN[30]`` of layer 2's memory.
- ``electrical capacitance/func`` and ``capacitance/scan_shift`` at the
  slow corner: 69.6 fF against 64 fF at ``A_DOUT[16]`` of layer 1's memory.
- ``record``: ``runs/signoff.csv`` has no row yet.

The pending rows for hold, parasitics, power and IR drop now match nothing,
and sign-off fails them for that alone.

4 Causes and next steps
=======================

The builder path misses because its launch and capture clocks share only
the clock port. The tree builder puts the clock gates on a tree of their
own, and balances the register tree against it with six delay buffers at
its root, so the ungated registers see about 2.4 ns of insertion delay and the 5%
derates take about 0.24 ns from every path between the two trees. The same
path reads +0.262 ns in the flow's own extraction at nominal RC.

The memory input slew and the read-data loads depend on where the hold
cells and the read-data registers land. The margins of ``repair_design``
took the slow-corner misses from 10 pins to 2.

5 Not checked
=============

IR drop was judged with both supplies fed over all 42 TopMetal2 pin shapes,
as ideal sources, so it shows little. DRC ran without the density rules.
