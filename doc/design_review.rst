.. ==========================================================================
.. design_review.rst
.. Review findings against the plan, with fixes and coverage
.. ==========================================================================

=========================
Bagan-RCM Design Review
=========================

1 Scope
=======

The plan of Bagan-RCM was reviewed against the requirements before design
work, by working concrete cases through it: the pipeline at the sustained
rate, the memories and their read schedule, the claim rules, both resets and
the register-ring handshake, the floorplan's area and the SRAM timing. A
second reading of the plan added three cases on the ring and on the table
resolution. Each finding below gives the failing case, its severity, the fix
that the design carries or the reason for none, and the test or run that
covers it. Bench runs are named by their ``+test=`` argument.

2 Findings
==========

The findings of both readings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Back-to-back crossings: a layer's cluster, distance and segment
       registers are rewritten every three cycles, so the second claim and
       the formatter read crossing n+1's centres, widths, valid and quality.
       Sparse tests pass.
     - serious
     - Every field a later stage needs travels with the stage, each claim
       captures the claimed cluster's centre, width and distance, and the
       specification tables each register's write and last read cycle.
     - ``workload`` (back to back, content changing every crossing,
       compared with the model)
   * - R2
     - One read-data register per SRAM: the second read and ring reads
       overwrite the first segment's entry before the distance stage uses it.
     - serious
     - Three read-data registers per SRAM (first, second, ring), each loaded
       only in its own cycle through its own clock gate. Functional reads
       are scheduled from the strip frame, and ring accesses take the free
       cycle.
     - ``workload`` (ring reads of every table during traffic), ``edges``
       (the two segments of a station on different entries)
   * - R3
     - Two segments of a station with distant phi clusters and one eta
       cluster in both eta windows: an eta claimed mask leaves the second
       segment without eta, which the requirements do not ask.
     - serious
     - Eta clusters are not claimed. Two records can report the same eta
       cluster.
     - ``edges`` (shared eta cluster)
   * - R4
     - A reset of one domain alone breaks the handshake pairing: the node
       takes a reset toggle as a reply, or the core executes reset values
       of the held fields.
     - serious
     - Either reset clears both ends of the handshake through the other
       domain's synchronized reset, an outstanding request is answered not
       ready, and a reply with no request outstanding is ignored.
     - ``reset_core``, ``reset_ring`` (each reset alone at every phase of a
       request, then an access in the first cycle after release)
   * - R5
     - rst_n falls within the SRAM's setup or hold window during a table
       write, and asynchronously reset registers change the address and
       enables, so a partly written entry survives.
     - serious
     - No register with an asynchronous reset drives an SRAM input. A
       pending write is stopped by the synchronized reset at a clock edge,
       and the tables keep their contents through both resets.
     - ``reset_table`` (rst_n during table writes, read-back of every
       entry); netlist check that no asynchronously reset flip-flop drives
       an SRAM input
   * - R6
     - The outline was sized from a routed area that does not exist at RTL
       freeze, so no measurable figure showed 52%.
     - serious
     - Utilization is the scan-inserted synthesized cell area over the core
       less the six SRAMs, computed by the project's own script.
     - floorplan check in CI; utilization script at freeze
   * - R7
     - SRAM input hold had no budget: address and data need 0.85 and 0.91 ns
       at the slow corner against about 0.37 ns from a register.
     - minor
     - Byte masks tied high, and about 44 input pins a macro take a delay
       cell, counted in the repair allowance.
     - sign-off timing, hold at the slow and fast corners
   * - S1
     - ring_rst_n falls while the request toggle stands at 1. The core's
       synchronizer output and edge detector are cleared some hundred
       picoseconds apart, which looks like a request edge, and the core
       copies fields that are being cleared, writing a wrong mask or table
       entry. rst_n does the same to the node.
     - serious
     - No register of one domain is reset by the other domain's reset. Each
       side takes the other domain's reset through a reset synchronizer
       (asserted at once, released after two edges) and uses it as a
       synchronous clear of its edge detector and toggle, so the block
       acts before a cleared toggle can pass two synchronizer stages. The
       held fields have no reset.
     - ``reset_core``, ``reset_ring``; the crossings check of sign-off
   * - S2
     - Frames have no start marker, so a ring reset released during the
       third word of a frame misframes the node for good, and a data word
       that resembles a write header causes a false write.
     - serious
     - A frame is four consecutive valid words followed by at least one
       idle cycle. Runs of any other length are dropped, and after reset
       the node accepts a header only after it has seen an idle cycle.
     - ``reset_ring`` (frame cut by the reset), ``ring`` (runs of 3 and 5
       words)
   * - S3
     - Only the six high phi bits address the table and nothing uses the
       low six, so a segment extrapolating to 104.9 half strips, in a bin
       covering 102 to 105, takes the cluster at 102 instead of 106 and
       reports a wrong distance.
     - serious
     - The low six position bits move the prediction by
       ``(phi[5:0] * 3) >> 4`` eighth strips within the bin, and distances
       are formed in eighth strips. Table entries hold the bin's lower edge.
     - ``edges`` (all 64 in-bin offsets); model test of the worked case

3 Minor notes
=============

The minor notes of the review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Note
     - Where it is handled
   * - The segment words have registers of their own, and a missing
       segment word clears the segment valid bits.
     - interface, framing outcomes; ``framing``
   * - Phi strip 95 and eta strip 0 never join into one run.
     - interface, clusters; ``edges``
   * - The crossing phase runs without traffic, so a deferred mask write
       completes before data flows.
     - interface, timing of writes; ``mask``
   * - A frame arriving while the node sends waits in a one-frame buffer.
     - interface, node behaviour; ``ring``
   * - The previous crossing of the final revision counts modulo 3,564.
     - final-revision patch and its bench
   * - The latency goal stays at the specification's 12 cycles, and the
       final revision's latency and throughput must equal the base's.
     - locked goals; bench figures of both revisions
   * - The SRAM read path has about 0.86 ns to spare, and the ring budgets
       are 29.75 ns (func) and 23.75 ns (scan shift) inside the block.
     - sign-off timing
   * - The 9-bit table address takes the high bits of position and bend,
       and the spare entry bits are left to the specification.
     - interface, geometry tables (spare bits stored and read back)

4 Layout findings
=================

The layout runs brought further findings, which are listed in the
following table with the run that showed each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Finding
     - Severity
     - Fix or reason
     - Covered by
   * - L1
     - The tree stage repaired hold with a 0.15 ns margin, and the flow
       added 0.25 ns of hold uncertainty at the memory clock pins. Only 165
       endpoints failed hold before repair, but 1,971 hold cells were
       inserted, 1,228 of them on scan shift hops and 489 on functional
       paths across clock-gate groups.
     - moderate
     - The tree stage repairs with 0.05 ns, the flow-only memory
       uncertainty is gone, and the repair stage on the routed database
       mends what routing takes.
     - run r15; ``scripts/closure_report.tcl``
   * - L2
     - The tree builder balanced gated sub-trees against the ungated
       registers coarsely: clk spread over 531 ps at the slow corner, and
       every memory clock sat on a late gated branch.
     - moderate
     - Early sub-trees are delayed at their top by buffers in series until
       they meet the latest register within a window, and each memory
       clock is placed 0.2 to 0.3 ns ahead of its read-data registers.
     - run r15; ``scripts/clock_report.tcl``
   * - L3
     - The scan chains were stitched by placement alone, so half of the
       hops between clock-gate groups needed a hold cell.
     - minor
     - Within each chain's strip the flops of one clock gate follow each
       other.
     - run r15; ``scripts/scan_shift_sim``
   * - L4
     - The tree builder put ``sg13g2_buf_8`` at every node of its H-trees:
       2,110 buffers and 49,769 um2, most of them driving two or four short
       branches.
     - minor
     - Nodes and leaves take ``sg13g2_buf_4``, and the builder's dummy
       loads are left out.
     - run r15
   * - L5
     - The repair stage on the routed database read the kit's nominal
       extraction at the slow corner, where sign-off takes 1.12 times the
       capacitance. The final revision passed the flow at +0.386 ns and
       failed sign-off at -0.128 ns, with a port buffer over its load
       limit.
     - serious
     - The extraction stage writes each corner's parasitics scaled as
       sign-off scales them, and the repair stage reads those.
     - run r16
   * - L6
     - A clean checkout in another folder did not rebuild the signed-off
       base: the base failed its record (2,838 excepted endpoints against
       2,836) with another layout's figures. The clock stage sorted the
       memories' read-data registers as object handles, in address order,
       and the addresses followed the folder's path and the environment;
       the memory clocks then joined other nets. The endpoint count moved
       with an antenna diode on a reset net in the scan-shift mode.
     - serious
     - The registers and tied gates are sorted by name; every layout
       stage runs in a fixed view of the checkout and run folder with a
       fixed environment, on a fixed 8 threads.
     - run r18; ``scripts/compare_stages`` on two clean checkouts in
       different folders
   * - L7
     - The tree builder's H-trees put a buffer at every branch point:
       2,570 tree and balance buffers took 3.90 mW of 9.48 mW, a register's
       clock arrived 3.08 ns after the edge at the slow corner, and one
       leaf buffer drove a register 713 um away.
     - moderate
     - The flow builds its own trees of equal depth: leaves of at most 8
       registers, gates cloned by region with a driver beside each, an
       ungated group's buffer in place of a gate, an H-tree-like top tree
       and a trunk. 941 buffers, 2.77 mW and 1.78 ns in the base.
     - run r19; ``scripts/clock_tree_report.tcl``, sign-off's clocks and
       power checks
   * - L8
     - The repair stage read up to 37 ps more hold slack than sign-off: it
       never timed its own rerouted result, and it chose the port budgets'
       reference register before reading any parasitics.
     - moderate
     - The stage reads its parasitics first, extracts its result again and
       repairs hold and setup on it for up to two more rounds; its last
       reading and sign-off's agree within 1 ps.
     - run r19; the repair stage's log against sign-off's hold slack
   * - L9
     - Cloned gates split a gate's registers by region, so their registers
       alternated along the scan chains (646 hops across groups).
     - minor
     - The tree stage stitches the chains again with each group's
       registers together, in chains of equal length (163 hops).
     - run r19; ``scripts/scan_shift_sim``, ``scripts/closure_report.tcl``
   * - L10
     - A clock gate's driver was legalized 40 um from the gate, whose
       delay then read 265 ps against about 200 ps elsewhere.
     - minor
     - Drivers are put back beside their gates and legalized again with
       the gates and leaves held.
     - run r19; ``scripts/clock_tree_report.tcl``
   * - L11
     - The clk registers spread over 220 ps (base) and 216 ps (final), and
       the clock trees take 2.77 and 2.96 mW, against aims of 150 ps and
       2.6 and 2.9 mW.
     - minor
     - Open: three attempts each are recorded, with what limits them.
     - run r19, section 7

5 Spare cells and the metal-only change
=======================================

The production revision with spare cells and the metal-only change on it
brought the findings in the following table.

.. list-table::
   :header-rows: 1

   * - Id
     - Finding
     - Severity
     - Fix or reason for none
     - Check that covers it
   * - M1
     - The final revision had no spare cells and no field that metal could
       change, so any change after the masks are ordered needed new base
       layers.
     - major
     - 26 spare groups of 25 cells each (1.26% of the standard-cell area)
       at the units where a late change lands, and ``ID`` bits 7:4 from
       tie cells with a spare of the other value beside each.
     - run r20; ``reports/spares.rpt``; sign-off of the final revision
   * - M2
     - A spare cell tied and marked ``dont_touch`` before ``global_connect``
       kept its supply pins open (1,016 pins), and the IR check could not
       count its current.
     - major
     - The supplies are joined before ``dont_touch`` is set.
     - sign-off grid and ir checks
   * - M3
     - Two pins of one spare cell on one tie net were joined by the router
       inside the cell, and the extraction found no path to the second.
     - moderate
     - A group's pins go to its tie nets in turn, so no cell has two pins
       on one net.
     - sign-off parasitics check
   * - M4
     - The first spare plan put no group at the reply register, whose
       paths have about 0.15 ns of slack; the read-back of the new
       ``CONTROL`` bits missed by 0.590 ns there.
     - major
     - Groups at the reply register, the control register and the
       previous-crossing select; the read-back term enters the last NAND
       at the input with the most slack.
     - run r21; sign-off timing of the metal-change revision
   * - M5
     - New wires of 300 um from the command register broke the antenna
       rule, and the first plan had no diode to mend it with metal.
     - moderate
     - Two antenna diodes in every group; the change takes one beside a
       gate that breaks the rule, and a repeater beside the command data.
     - run r21; sign-off antenna check of the metal-change revision
   * - M6
     - A net that is routed again loses its Metal5 pieces, and the
       detailed router, working on the whole database, moved other nets'
       wires and took Metal5 for new ones, so the change touched Metal5
       (20.1 um2) and Via4 (18 vias) in run r21.
     - minor
     - The change is routed in a session of its own in which every other
       wire is held as special wiring and the new wires stay on Metal1 to
       Metal4, and connections prefer copies of a signal below Metal5
       (run r22). Metal5 still changes by the one link of
       ``previous_select[2]``, a net on Metal5 that the change must
       touch (open).
     - run r22; ``scripts/compare_masks``
   * - M7
     - The database's wire path iterator passes over the router's
       patches, so held wiring built from it alone would have left the
       patches out of the routing session.
     - moderate
     - The patches are read from the wire's operations and held too.
     - sign-off routing and LVS checks of the metal-change revision
   * - M8
     - Keeping the Metal5 wire of a net that only gains pins and joining
       the new pins to it failed: the global router passes over a net
       with special wiring, the detailed router does not see a routable
       net's own special boxes, and a new branch that meets the old wire
       only by overlap left overlapping vias and an open extraction.
     - minor
     - Not mended; such a net is routed again whole (run r22, attempts
       7 to 12).
     - sign-off routing, LVS and parasitics checks, which failed on the
       attempts
   * - M9
     - The routing session's own check leaves one Metal2 spacing marker
       between ``eco_ack_8_term`` and the held net ``u_config/_1115_``,
       which the detailed router could not clear in three sessions.
     - minor
     - None: sign-off's routing check and the kit's rule deck on the
       merged layout report nothing there.
     - sign-off routing and drc checks of the metal-change revision
