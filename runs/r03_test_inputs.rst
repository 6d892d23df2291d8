.. ==========================================================================
.. r03_test_inputs.rst
.. Test inputs left free in the layout stages
.. ==========================================================================

==========================================
Run r03: Test Inputs Free in the Layout
==========================================

1 What was run
==============

The netlist of run r02 was placed three times, each with a different
treatment of ``scan_en`` and ``scan_mode`` in ``read_constraints`` of
``flow/settings.tcl``. The committed SDC files were not changed. The run
folders are ``build/flow_run02`` to ``build/flow_run04``.

2 Attempts
==========

With the case analysis on both inputs simply removed, ``scan_mode`` (an
input delayed against ``clk``) reached the ring node's reset pins through
the reset bypass, and the two clocks have no common period:

.. code-block:: text

   [WARNING STA-1010] No common period was found between clocks clk and ring_clk.
   Startpoint: scan_mode (input port clocked by clk)
   Endpoint: u_ring_node/ring_out_data[7]$_DFFE_PN0P_
             (recovery check against rising-edge clock ring_clk)
                                    -4.463   slack (VIOLATED)

``repair_timing`` spent 443 s on these paths. A false path from both inputs
removed them, but left every ``SCE`` pin unconstrained in the layout
session:

.. code-block:: text

   Warning: There are 5650 unconstrained endpoints.

The kept form bounds both inputs by ``set_max_delay 20.0`` and cuts their
hold check. Both are static in each mode, and sign-off still holds them by
case analysis in ``func`` and ``scan_shift``.

3 Result
========

The three attempts are compared in the following table (slow corner, ideal
clocks).

=========================  ==============  =============  =================
Figure                     Case removed    False path     Bound (kept)
=========================  ==============  =============  =================
Placed setup WNS           -4.98 ns        +0.365 ns      +0.282 ns
Placed setup TNS           -1,946 ns       0              0
Unconstrained endpoints    0               5,650          0
Placement run time         443 s           190 s          166 s
WNS after global route     not run         -0.184 ns      -0.344 ns
Overflow                   not run         0              0
=========================  ==============  =============  =================

After global routing the ``SCE`` slew misses were gone. Two memory
``A_MEN`` pins read 0.65 and 0.69 ns against their 0.60 ns limit, and some
``A_DOUT`` pins 0.07 pF against 0.06 pF, which the repair after global
routing must take.
