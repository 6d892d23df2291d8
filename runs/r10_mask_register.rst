.. ==========================================================================
.. r10_mask_register.rst
.. Registered masks, the routed-database repair stage and its trials
.. ==========================================================================

========================================================
Run r10: Registered Masks and the Routed-Database Repair
========================================================

1 What was run
==============

Run r09 missed setup by 0.057 ns on ``mask_select[0]`` to builder B's
stage 1. The RTL of commit ``e7e8061`` gave each builder a 128-bit
selected-mask register, loaded every cycle, so that stage 1 takes its mask
from a register. The flow ran in ``build/flow_r10`` with 8 threads from
synthesis to GDS, with two stages that are new in this run:
``flow/extract.tcl``, which extracts the routed database in a session of
its own, and ``flow/eco.tcl``, which repairs the routed database on those
parasitics. ``signoff run signoff/bagan_rcm.toml -D flow=build/flow_r10
-j 8 --out build/signoff_r10`` judged the result.

2 Figures
=========

The netlist had 27,446 cells without ABC's buffers and the memories, 5,540
flops and 458,711 um2, and the utilization formula gave a core of
1,489.44 x 1,062.18 um. The stage figures are listed in the following
table; setup is at the slow corner, and hold before the repair stage
includes the flow's own 0.25 ns at the memory clock pins.

===================  =========  =========  ==========================================
Stage                WNS (ns)   Hold (ns)  Note
===================  =========  =========  ==========================================
placement            +0.374     --         worst path a memory read, not a builder
clock tree           +0.329     +0.143     2,577 hold cells in two rounds
global route         +0.364     +0.075     no overflow, 76 antenna diodes
routed, extracted    +0.400     +0.084     the repair stage's own reading
sign-off             +0.366     +0.081     both modes, three corners
===================  =========  =========  ==========================================

3 Sign-off result
=================

The verdict was SIGNOFF FAIL with 27 checks passed. Setup, hold, DRC, LVS,
equivalence, gate simulation, crossings, IR drop (0.080%) and the rest
passed. The failing items were these:

- ``electrical slew``: ``A_DIN[29]`` of layer 2's memory at 0.737 ns and
  ``A_DIN[4]`` of layer 3's at 0.605 ns, against 0.595 ns. The first was
  made by the repair stage itself: ``repair_design`` on the routed
  database sees no wire on a routed net (EST-0027), and put a
  ``sg13g2_buf_1`` on a routed net of 79 fF.
- the pending rows for setup and for memory output load, which now match
  nothing;
- ``record``: no ``runs/signoff.csv``.

Power rose from 9.88 mW (run r09) to 12.42 mW: clock power from 4.25 to
5.48 mW and sequential power from 2.91 to 4.24 mW, for the 253 flops of
the mask registers that load every cycle.

4 Repair-stage trials
=====================

The repair stage was then run again three times on run r10's routed
database (``build/eco_try``, ``build/eco_try2``, ``build/eco_try3``), each
time with ``flow/finish.tcl`` and ``signoff run --only electrical,slack``
on the result:

1. With an explicit check of the pins over their slew or load limit, which
   sizes a standard-cell driver up and buffers a memory output, the
   routed-database ``repair_design`` was dropped. Sign-off then passed
   slew, but read 64.02 fF on ``A_DOUT[18]`` of layer 1's memory, against
   64 fF.
2. This session read the same pins about 11% below sign-off: 0.665 ns
   where sign-off read 0.737 ns, and 57.5 fF where it read 64.02 fF, as
   sign-off's slow corner takes the maximum RC, 1.12 times the extracted
   capacitance (run r08). The
   stage therefore holds the memory inputs to 85% of their 0.5952 ns and
   the memory outputs to 85% of their 64 fF. It sized nine
   ``sg13g2_buf_2`` drivers of memory inputs to ``sg13g2_buf_4`` and put
   ``eco_buffer_0`` beside ``A_DOUT[18]``.
3. Sign-off on that result (``build/signoff_eco_try3``): electrical and
   slack pass but for the pending rows that match nothing, setup
   +0.366 ns, hold +0.081 ns.

5 Decision
==========

The mask registers close the path but cost 2.5 mW. The RTL of commit
``01b1bb6`` masks the strips on their way into the input register instead,
which is gated by ``strip_valid``, so stage 1 still starts from a register
and no flop is added. That RTL is frozen; its layout is run r11.
