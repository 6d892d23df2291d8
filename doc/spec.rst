.. ==========================================================================
.. spec.rst
.. Block specification of the cluster matcher
.. ==========================================================================

==============================
Bagan-RCM Block Specification
==============================

1 The design
============

Bagan-RCM (level and top module ``bagan_rcm``) matches the drift-tube
segments of one barrel wheel sector with the phi and eta strip clusters of the
sector's six resistive-plate chamber layers. A bunch crossing comes every
24.95 ns (40.08 MHz) as three 256-bit strip words and two 128-bit segment
words, and it leaves as three 192-bit match words at a fixed latency. The core
clock runs at three times the crossing rate, so each unit has three cycles
per crossing and handles one pair of layers a cycle. Masks and geometry tables
are loaded over a register ring on a separate asynchronous clock. The block is
one flat level in IHP SG13G2 with six single-port 512x32 SRAMs.

The ports, the strip, segment and match word formats, the ring frames and the
register map are defined in the Bagan-RCM Interface Datasheet (sections 2 to
7), which is binding and is not repeated here. Two revisions are built from
one repository. This document describes the base revision, and section 9
describes what the final revision adds.

The block contains the units in the following table. Each is one module in
its own file. The SRAM macro, the clock gate cell and the synchronizers are
used only through the four wrappers in the last row.

=========================  ====================================  ======  ==============================================
Unit                       Module (instance)                     Copies  Contents
=========================  ====================================  ======  ==============================================
Strip capture              ``rcm_strip_capture``                 1       crossing framing, mask select, masked strip
                           (``u_strip_capture``)                         input register, both builders, six layer
                                                                         cluster registers, counter events
Cluster builder            ``rcm_cluster_builder``               2       three stages, one layer a cycle,
                           (``u_builder_a``, ``u_builder_b``)            ``PHI_CLUSTERS`` phi and two eta clusters
Segment capture            ``rcm_segment_capture``               1       segment word registers, segment framing,
                           (``u_segment_capture``)                       quality order, read schedule, station register
Geometry lookup            ``rcm_geometry_lookup``               6       table SRAM, functional and ring access slot,
                           (``g_lookup[L].u_lookup``)                    three read-data registers
Distance                   ``rcm_distance``                      6       predicted phi, phi and eta window tests, eta
                           (``g_match[L].u_distance``)                   choice, distance stage register
Claim unit                 ``rcm_claim``                         6       order matrices, phi claimed mask, nearest
                           (``g_match[L].u_claim``)                      select, record of each station slot
Output formatter           ``rcm_output_formatter``              1       latency alignment, crossing number, output
                           (``u_output_formatter``)                      register
Ring node                  ``rcm_ring_node`` (``u_ring_node``)   1       ring framing, forwarding, one-frame buffer,
                                                                         ``RING_STATUS``, request side of the handshake
Configuration registers    ``rcm_config`` (``u_config``)         1       reply side of the handshake, masks, counters,
                                                                         table requests
Wrappers                   ``rcm_sram_512x32``,                  6, 93,  SRAM macro, ``sg13g2_slgcp_1`` clock gate,
                           ``rcm_clock_gate``,                   2, 4    two-flop synchronizer, reset synchronizer
                           ``rcm_sync``, ``rcm_reset_sync``
=========================  ====================================  ======  ==============================================

Strip word k (k = 0, 1, 2) enters the strip input register. Builder A takes
bits 127:0 (layers 0, 2 and 4) and builder B bits 255:128 (layers 1, 3 and
5), so the two builders cover the six layers in the three cycles of a
crossing, and their results for word k land in the cluster registers of pair
k. The segment capture orders the two segments of each station by quality,
forms their table indices and drives the reads of each layer's lookup, which
returns the layer's two table entries. In each layer's slice the distance unit
tests each cluster against both segments' windows, and the claim unit lets
the two segments claim phi clusters one after the other and writes one 48-bit
record per station slot. The output formatter sends the records of pair k as
match word k.

The ring node receives and forwards frames on ``ring_clk``. A frame for this
block passes to ``rcm_config`` on ``clk`` through a toggle handshake.
``rcm_config`` drives the 768 mask bits into the strip capture and the table
requests into the lookups, and it counts the events raised by the strip and
segment captures.

2 Clocking and resets
=====================

2.1 Clocks
----------

The block has two clocks, listed in the following table. Setup uncertainty
is 0.25 ns and hold uncertainty 0.05 ns in both modes, with 5% OCV derating.

============  ===========  ================  ==========================================
Clock         ``func``     ``scan_shift``    Registers
============  ===========  ================  ==========================================
``clk``       8.3167 ns    40 ns             all other registers
``ring_clk``  50 ns        40 ns             ``rcm_ring_node``, its ``rcm_sync`` and
                                             two reset synchronizers
============  ===========  ================  ==========================================

Three ``clk`` cycles (24.95 ns) make one crossing at 40.08 MHz. ``ring_clk``
is asynchronous to ``clk``. Both clocks run while either reset is asserted.

2.2 Reset synchronizers
-----------------------

Both resets are active low, asserted asynchronously and released through a
two-flop ``rcm_reset_sync``. Each domain also sees the other domain's reset
through a synchronizer of its own clock, so that a reset of one side can
clear its end of the ring handshake without a register of one domain being
reset by the other domain's pin. The four synchronizers are listed in the
following table.

==========================  ============  ==============  =====================  ==============================================
Instance                    Clock         Pin             Output                 Use
==========================  ============  ==============  =====================  ==============================================
``u_core_reset``            ``clk``       ``rst_n``       ``reset_n``            reset of the ``clk`` registers
``u_ring_reset``            ``ring_clk``  ``ring_rst_n``  ``ring_reset_n``       reset of the ring node's registers
``u_ring_reset_core``       ``clk``       ``ring_rst_n``  ``ring_reset_core_n``  only ``u_config.ring_active``, the core's
                                                                                 view of a ring reset
``u_core_reset_ring``       ``ring_clk``  ``rst_n``       ``core_reset_ring_n``  only ``u_ring_node.core_active``, the node's
                                                                                 view of a core reset
==========================  ============  ==============  =====================  ==============================================

``reset_n`` is an asynchronous reset for most ``clk`` registers. The registers
that steer an SRAM input take it as a synchronous clear instead (section 5.4),
so at least one ``clk`` edge must occur while it is low.

2.3 A reset of one domain alone
-------------------------------

The effect of each reset asserted alone, also in mid-traffic, is listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Item
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - Data ports
     - The strip and segment ports accept nothing. ``match_valid``,
       ``match_first``, ``match_bx`` and ``match_word`` are 0 at once.
       Crossings that had entered produce no match words.
     - Unaffected. Matching goes on.
   * - Ring ports
     - The node keeps forwarding frames and answers frames for ``RING_STATUS``.
     - ``ring_out_valid`` and ``ring_out_data`` are 0 at once, and incoming
       frames are dropped.
   * - Registers
     - Masks go to all ones, counters to 0 and valid bits to 0 at once, the
       SRAM-steering registers at the first ``clk`` edge. Data registers keep
       stale values, which nothing reads without a valid bit.
     - The node's registers with a reset clear, including the
       ``RING_STATUS`` count and the buffer. The core keeps its masks,
       counters and pipeline state.
   * - Tables
     - Contents kept. A table access issued at an earlier edge completes
       whole, and none is issued after the first edge in reset.
     - Contents kept. A command that the core has taken runs to its end
       (mask commit or table access) and sends no reply.
   * - Handshake
     - The core's synchronizer, detector and reply toggle clear at once. The
       node sees the core in reset from the first or second ``ring_clk`` edge
       after the fall. It then answers frames for the core not ready, answers
       the outstanding request not ready, clears ``req_toggle`` and sets
       ``RING_STATUS`` bit 16. A reply taken at the first ``ring_clk`` edge
       after the fall is still returned done.
     - The node's request toggle, synchronizer and outstanding request clear
       at once. The core sees the ring in reset by its second ``clk`` edge
       after the fall. It then clears ``ack_toggle`` and the reply owed, and
       its detector follows the synchronizer. A request whose toggle reached
       the core before the fall can still be taken at the first ``clk`` edge.
   * - First cycle after release
     - ``reset_n`` rises after two ``clk`` edges. Words sampled at the third
       rising ``clk`` edge after ``rst_n`` rises are accepted. The node sees
       the core again from the third ``ring_clk`` edge, so a frame whose
       header is sent in the first ``ring_clk`` cycle after the release is
       executed and answered done.
     - ``ring_reset_n`` rises after two ``ring_clk`` edges, and the node
       waits for an idle cycle before it accepts a header. A header sampled
       at the first or second edge after ``ring_rst_n`` rises is dropped with
       its frame. The first header accepted is at the third edge or later,
       after an edge that sampled ``ring_in_valid`` low.

Each reset must be held low for at least three ``ring_clk`` cycles (150 ns).
The width of ``rst_n`` is set by the handshake. The node clears
``req_toggle`` by the third ``ring_clk`` edge after ``rst_n`` falls, and the
core's request synchronizer must still be in reset then. A shorter pulse
would let the core leave reset with the toggle at 1 and execute a request
that the node has already answered not ready. The core clears ``ack_toggle``
by its third ``clk`` edge after ``ring_rst_n`` falls, well inside that width.

2.4 Ring handshake
------------------

A request crosses from ``ring_clk`` to ``clk`` as a toggle. At the edge where
a frame for the core completes, the node flips ``req_toggle`` and loads
``req_write``, ``req_address`` and ``req_data`` into registers without reset,
which hold them until the reply. The core passes the toggle through
``u_req_sync`` and takes the request when the synchronized value differs from
its detector, no command is running and ``ring_active`` is high. The command
registers copy the held fields at that take edge, which is the third ``clk``
edge after the toggle at the earliest, so the fields have been stable for two
``clk`` periods.

The reply crosses back the same way. When the command finishes, the core
flips ``ack_toggle`` and loads ``ack_data``, and the node takes them through
``u_ack_sync`` at the third ``ring_clk`` edge at the earliest. The toggles are
synchronizer crossings and the held fields are qualified crossings, bounded
by a maximum delay of 8 ns (section 7).

Each side registers the other domain's reset indicator once (``core_active``
in the node, ``ring_active`` in the core) and uses it as a synchronous clear of
its end of the handshake. The indicator falls asynchronously with the other
reset and the register is low by the second edge after the assertion. A
toggle cleared by the same reset must pass two synchronizer stages and reaches
the detector at the third edge at the earliest. The clear therefore acts
first, and a cleared toggle is never taken as a request or a reply. The
register makes all flops that use the indicator see it at the same edge, to
avoid a detector and a command copy that clear at different edges.

2.5 Clock gates
---------------

Registers that load once a crossing or on a command, and the mask words, are
clocked through ``rcm_clock_gate`` (``sg13g2_slgcp_1``). The enable is
latched while the clock is low, and ``scan_en`` drives the test enable of
all gates. The gates are listed in the following table. Valid and control
bits, counters and the claimed mask run on the free clock.

===========================  ==============================  =======================  =====================================
Module (copies)              Gate                            Enable                   Register group
===========================  ==============================  =======================  =====================================
``rcm_strip_capture``        ``u_input_gate``                ``strip_valid``          ``input_word``, ``input_bx``
``rcm_strip_capture``        ``u_open_gate``                 ``frame_start``          ``open_bx``
``rcm_strip_capture``        ``u_crossing_gate``             ``frame_third``          ``crossing_bx``, strip error
``rcm_strip_capture``        ``g_pair[k].u_pair_gate`` (3)   ``position_stage2[k]``   pair k cluster registers
``rcm_cluster_builder`` (2)  ``u_stage1_gate``               ``layer_valid``          builder stage 1
``rcm_cluster_builder`` (2)  ``u_stage2_gate``               ``valid_stage1``         builder stage 2
``rcm_segment_capture``      ``u_word0_gate``                ``word0_load``           ``word0``
``rcm_segment_capture``      ``u_word1_gate``                ``word1_load``           ``word1``
``rcm_segment_capture``      ``u_input_gate``                ``seg_valid``            ``input_bx``
``rcm_segment_capture``      ``u_station_gate``              ``frame_third``          ``station_register``, segment error
``rcm_geometry_lookup`` (6)  ``u_first_gate``                ``first_pending``        ``first_entry``
``rcm_geometry_lookup`` (6)  ``u_second_gate``               ``second_pending``       ``second_entry``
``rcm_geometry_lookup`` (6)  ``u_ring_gate``                 ``ring_read_pending``    ``ring_entry``
``rcm_distance`` (6)         ``u_stage_gate``                ``pair_start``           ``stage_*``
``rcm_claim`` (6)            ``u_order_gate``                ``stage_valid``          ``order_held``
``rcm_claim`` (6)            ``u_slot0_gate``                ``load_slot0``           ``slot0_result``, ``errors``
``rcm_claim`` (6)            ``u_slot1_gate``                ``load_slot1``           ``slot1_result``
``rcm_output_formatter``     ``u_bx_capture_gate``           ``pair_start[0]``        ``bx_captured``
``rcm_output_formatter``     ``u_bx_forward_gate``           ``start_delay[6]``       ``bx_forward``
``rcm_output_formatter``     ``u_output_gate``               a pair in transport or   ``match_first``, ``match_bx``,
                                                             ``match_valid``          ``match_word``
``rcm_config``               ``u_command_gate``              ``take``                 ``command_address``, ``command_data``
``rcm_config``               ``u_ack_gate``                  read reply               ``ack_data``
``rcm_config``               ``g_mask_word[w].u_gate`` (24)  mask commit of word w    mask word w
``rcm_ring_node``            ``g_frame_word[k].u_gate`` (4)  word k of a run          frame word k
``rcm_ring_node``            ``u_request_gate``              ``issue``                ``req_write``, ``req_address``
``rcm_ring_node``            ``u_request_data_gate``         ``issue`` or read reply  ``req_data``
``rcm_ring_node``            ``u_buffer_gate``               ``buffer_load``          one-frame buffer
``rcm_ring_node``            ``u_send_gate``                 ``start``                sender words
===========================  ==============================  =======================  =====================================

This gives 85 gates on ``clk`` and 8 on ``ring_clk``.

2.6 Scan
--------

Every flip-flop is on a scan chain. Chains 0 to 6 hold the ``clk`` flops in
strips from west to east and chain 7 (``scan_in[7]``, ``scan_out[7]``) holds
the ``ring_clk`` flops, so no chain changes clock. The flops become scan flops
at the floorplan stage, and the chains are stitched in the layout flow after
global placement. The RTL ties ``scan_out`` to 0.

``scan_mode`` hands each reset pin straight to its registers, past the
synchronizer, and holds the SRAMs disabled (``A_MEN`` low), because scan
patterns drive the address and enables at random. ``scan_en`` opens all
clock gates. In ``func`` both are held at 0 by case analysis. In
``scan_shift`` both are 1 and both clocks run at 40 ns.

3 Cluster and claim rules
=========================

3.1 Rules
---------

The rules below restate the Bagan-RCM Interface Datasheet, section 4, which
is binding.

1. Strips are ANDed with the layer's mask. A cluster is a run of adjacent
   fired strips within one view, so phi strip 95 and eta strip 0 do not join.
2. The first ``PHI_CLUSTERS`` phi runs and the first two eta runs in strip
   order are kept and numbered from 0, with centre ``first + last`` (half
   strips) and width ``last - first + 1``. Further runs set the view's
   overflow flag and are ignored.
3. The predicted phi is ``p = 4 * phi_extrap + ((phi[5:0] * 3) >> 4)`` eighth
   strips, the second term being the offset within the table bin (0 to 11).
4. Phi cluster c is inside the window when ``|4 * centre(c) - p| <= 4 *
   phi_window``, and eta cluster e when ``|centre(e) - eta_centre| <=
   eta_half``.
5. A station's two segments claim in order of ``{valid, quality}``, the
   larger first and slot 0 first when equal. An absent segment claims nothing.
6. A segment takes the unclaimed phi cluster inside its window with the
   smallest distance, the lower number on a tie, and claims it.
7. A segment that took a phi cluster takes the nearest eta cluster inside its
   eta window, the lower number on a tie. Eta clusters are not claimed, so two
   records can report the same one.

3.2 How the RTL forms them
--------------------------

Builder stage 1 forms run starts and ends with the view break between phi
strip 95 and eta strip 0. It groups the strips in 64 pairs, since a pair holds
at most one start and one end of the same run. A six-level Sklansky prefix
over the pairs counts runs as a thermometer code that saturates at
``PHI_CLUSTERS + 1`` (3 for eta). This gives each kept run its number and
drops the edges of later runs, and the count of the last pair gives the
overflow. Stage 2 selects the start and end pair of each cluster by its
number and encodes the strip index. Stage 3 forms centre, width and valid,
and a layer that was not accepted reads as empty.

The distance unit forms no distance per cluster. With E = ``phi_extrap``,
W = ``phi_window`` and f the in-bin offset, a centre c is inside the phi
window when ``E - W + ceil(f/4) <= c <= E + W + floor(f/4)``, which is
``|4c - p| <= 4W`` for an integer c. The eta window is tested by the bounds
``eta_centre - eta_half`` and ``eta_centre + eta_half``. Eta clusters come in
ascending order, so cluster 0 is nearer or level when
``2 * eta_centre <= centre(0) + centre(1)``, and the eta choice is complete
in the distance stage.

In the cycle ahead of the loop the claim unit forms, for each segment and each
pair of clusters i < j, one order bit that is set when
``p <= 2 * (c_i + c_j)``. The right side is the midpoint of the two clusters
in eighth strips, and valid phi clusters come in ascending centre order. The
bit is therefore set when cluster i is at least as near as cluster j, which
also gives the lower number on a tie. Each segment has
``PHI_CLUSTERS * (PHI_CLUSTERS - 1) / 2`` order bits (6 at 4 clusters), held
in ``order_held``.

The claim loop runs from ``claimed`` through the eligible mask (window bit and
not claimed) and the select to ``claimed <= take & claim_first``. Cluster c is
taken when it is eligible and the order bits put it ahead of all other
eligible clusters. The segment of the cycle is chosen by the ``claim_second``
register, which is outside the loop. The claimed cluster's distance is formed
once after the select, in nine bits because all distances inside the widest
window are within 252, and it is sign-extended to the record's eleven bits.
The loop is five levels of generic gates at ``PHI_CLUSTERS`` = 3 (six at 4,
seven at 5). Mapped to the slow library it is three cells (``nand2b``,
``nor4``, ``and2``), about 2.0 ns with clock-to-output before buffering and
wires.

4 Pipeline
==========

4.1 Stages
----------

The stages of a crossing are listed in the following table. Cycle 0 is the
cycle in which strip word 0 is on the pins, and E(c) is the rising edge
that ends cycle c. The strip path is shown for pair 0, and pairs 1 and 2
follow one and two cycles later. An SRAM samples its inputs at the edge
named, and its data is registered at the next edge.

=====  =============================================  ==================================  ===================================
Cycle  Strip path, pair 0                             Segment path                        SRAM accesses
=====  =============================================  ==================================  ===================================
0      strip word 0, masked, into the input register  segment word 0 into ``word0``       none
1      builder stage 1: run edges, rank prefix        stations 1, 2 ordered and indexed,  layers 0 to 3 read the first entry
                                                      segment word 1 into ``word1``       at E(1)
2      builder stage 2: run starts and ends           stations 3, 4 ordered and indexed   layers 0 to 3 read the second and
                                                                                          layers 4, 5 the first entry at E(2)
3      stage 3: centre, width, valid into the         station register (valid, quality,   layers 4, 5 read the second entry
       pair 0 cluster register                        slot, ``phi[5:0]``, segment error)  at E(3), ring slot of layers 0 to 3
4      distance stage: predicted phi, window          entries of layers 0, 1 read         ring slot of layers 4, 5
       tests, eta choice
5      order matrices
6      claim of the first segment, its record
7      claim of the second segment, its record
8      records wait in the slot result registers
9      pair select into the output register
10     match word 0 on the pins
=====  =============================================  ==================================  ===================================

4.2 Register lifetimes
----------------------

With crossings back to back, a register that loads once a crossing is
rewritten three cycles after it was written. Every field that a later stage
needs therefore travels with the stages. Each claim writes its record,
including the claimed cluster's centre, width and distance, into the result
register of its station slot. Every pipeline register group is listed in the
following table for pair k, read off the RTL. The age is the last read cycle
less the cycle of the write edge, and no age exceeds three.

========================  =====================================  =======================  ================  ==========  ======
Module                    Register                               Clock gate               Written           Last read   Age
========================  =====================================  =======================  ================  ==========  ======
``rcm_strip_capture``     ``input_word``, ``input_bx``           ``u_input_gate``         E(k)              k+1         1
``rcm_strip_capture``     ``input_valid``, ``input_first``       none                     E(k)              k+1         1
``rcm_strip_capture``     ``open_bx``                            ``u_open_gate``          E(1)              3           2
``rcm_strip_capture``     ``missing_pending``                    none                     E(2)              3           1
``rcm_strip_capture``     ``position_stage1`` to ``_stage3``     none                     E(k+1) to E(k+3)  next cycle  1
``rcm_strip_capture``     ``overflow_pending``                   none                     E(3), E(4)        4, 5        1
``rcm_strip_capture``     ``event_crossing``, ``_strip_error``,  none                     E(1), E(3), E(5)  2, 4, 6     1
                          ``_overflow``
``rcm_strip_capture``     ``crossing_bx``, strip error           ``u_crossing_gate``      E(3)              6           3
``rcm_strip_capture``     pair k cluster registers               ``u_pair_gate``          E(k+3)            k+4         1
``rcm_cluster_builder``   stage 1 (edges, ranks, overflow)       ``u_stage1_gate``        E(k+1)            k+2         1
``rcm_cluster_builder``   ``valid_stage1``, ``valid_stage2``     none                     E(k+1), E(k+2)    k+2, k+3    1
``rcm_cluster_builder``   stage 2 (first, last, found)           ``u_stage2_gate``        E(k+2)            k+3         1
``rcm_segment_capture``   ``word0``                              ``u_word0_gate``         E(0)              3           3
``rcm_segment_capture``   ``word1``                              ``u_word1_gate``         E(1)              3           2
``rcm_segment_capture``   ``input_bx``                           ``u_input_gate``         E(0), E(1)        1, 2        1
``rcm_segment_capture``   ``input_valid``, ``input_first``       none                     E(0), E(1)        1, 2        1
``rcm_segment_capture``   ``word0_accepted``                     none                     E(1)              3           2
``rcm_segment_capture``   ``word1_accepted``, ``drop_pending``   none                     E(2)              3           1
``rcm_segment_capture``   ``station_register``, segment error    ``u_station_gate``       E(3)              6           3
``rcm_geometry_lookup``   slot control, ``table_done``           none                     after an access   next cycle  1
``rcm_geometry_lookup``   ``first_entry``, layers 0, 1           ``u_first_gate``         E(2)              4           2
``rcm_geometry_lookup``   ``first_entry``, layers 2, 3           ``u_first_gate``         E(2)              5           3
``rcm_geometry_lookup``   ``first_entry``, layers 4, 5           ``u_first_gate``         E(3)              6           3
``rcm_geometry_lookup``   ``second_entry``, layers 0, 1          ``u_second_gate``        E(3)              4           1
``rcm_geometry_lookup``   ``second_entry``, layers 2, 3          ``u_second_gate``        E(3)              5           2
``rcm_geometry_lookup``   ``second_entry``, layers 4, 5          ``u_second_gate``        E(4)              6           2
``rcm_geometry_lookup``   ``ring_entry``                         ``u_ring_gate``          E(a+1)            a+2         1
``rcm_distance``          ``stage_*`` data fields                ``u_stage_gate``         E(k+4)            k+7         3
``rcm_distance``          ``stage_valid``                        none                     E(k+4)            k+5         1
``rcm_claim``             ``order_held``                         ``u_order_gate``         E(k+5)            k+7         2
``rcm_claim``             ``claim_first``, ``claim_second``      none                     E(k+5), E(k+6)    k+6, k+7    1
``rcm_claim``             ``claimed``                            none                     E(k+6)            k+7         1
``rcm_claim``             ``slot0_result``, ``errors``           ``u_slot0_gate``         E(k+6) or E(k+7)  k+9         3 or 2
``rcm_claim``             ``slot1_result``                       ``u_slot1_gate``         E(k+7) or E(k+6)  k+9         2 or 3
``rcm_output_formatter``  ``start_delay``, each group            none                     E(k+4) to E(k+8)  next cycle  1
``rcm_output_formatter``  ``bx_captured``                        ``u_bx_capture_gate``    E(4)              7           3
``rcm_output_formatter``  ``bx_forward``                         ``u_bx_forward_gate``    E(7)              9           2
``rcm_output_formatter``  ``match_bx``                           ``u_output_gate``        E(9)              11          2
``rcm_output_formatter``  other ``match_*`` registers            ``u_output_gate``, none  E(k+9)            pins, k+10  1
========================  =====================================  =======================  ================  ==========  ======

Rows without k give cycles of the crossing as a whole. For ``ring_entry``, a is the
ring access edge of section 5.3, and ``rcm_config`` reads the entry in the
``table_done`` cycle. ``match_bx`` keeps the crossing number of word 0 for
words 1 and 2. The mask words and the command registers of ``rcm_config`` hold
until the next command and are not pipeline registers. A mask word changes
only at a crossing boundary, so all six layers of a crossing see one mask.
A strip word is masked on its way into the input register, with the mask
words of the cycle in which it is on the pins. A mask word of layer 0 or 1
committed at a boundary is therefore first used one crossing later when the
next crossing's word 0 is on the pins in the commit cycle. A commit changes
a single word, so each crossing still sees every mask word either old or new
for all its layers.

4.3 Latency and throughput
--------------------------

Match word k is on the pins in cycle k+10. The latency from the last strip
word (cycle 2) to the last match word (cycle 12) is therefore L = 10 cycles,
against the limit of 12. The two spare cycles are kept for timing repair and
are not used by the final revision. A crossing can enter every three cycles
without a stall, and each crossing that enters produces three match words.

5 Memories
==========

5.1 Tables
----------

Each layer has one ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (416.64 x 191.34 um,
pins on one long edge, Metal1 to Metal4 blocked) at instance path
``g_lookup[L].u_lookup.u_table.u_macro``. A segment reads the entry at index
``{phi[11:6], bend[9:7]}``. An entry holds the extrapolated phi at the bin's
lower edge (bits 7:0), the phi window half width (13:8), the eta window centre
(19:14) and half width (24:20), and seven spare bits that are stored and read
back (Bagan-RCM Interface Datasheet, section 4.2). The tables are not reset
and keep their contents through both resets.

5.2 Read schedule
-----------------

Each layer reads two entries a crossing, one for each segment of its station
in claim order. The reads follow the accepted strip frame, and none occurs
while no frame is open. The edges at which each layer's SRAM samples its
inputs are listed in the following table, together with the free edge that
remains in each period of three cycles when crossings come back to back.

======  =======  ==========  ===========  ==================  =========
Layers  Station  First read  Second read  Entries registered  Free edge
======  =======  ==========  ===========  ==================  =========
0, 1    1        E(1)        E(2)         E(2), E(3)          E(3)
2, 3    2        E(1)        E(2)         E(2), E(3)          E(3)
4       3        E(2)        E(3)         E(3), E(4)          E(4)
5       4        E(2)        E(3)         E(3), E(4)          E(4)
======  =======  ==========  ===========  ==================  =========

Each SRAM has three read-data registers at its pins: ``first_entry``,
``second_entry`` and ``ring_entry``. Each loads only at the edge after its
read, through a clock gate of its own, so neither the second read nor a ring read
overwrites an entry that the distance stage still needs.

5.3 Ring access slot
--------------------

A ring access to layer L takes the first edge E(a) at which the table
request for layer L is high, it has not been served and that layer has no
functional read. Functional reads come at most two edges in a row, also when
a frame realigns the phase, so the access waits at most two cycles. Ring read
data is registered at E(a+1) and ``table_done`` is high in cycle a+2, four
cycles after the request at most. One access is made for each period in which
the request is high, and ``rcm_config`` lowers it at the end of the
``table_done`` cycle. A crossing in flight can read either value of an entry
that is being written.

5.4 Reset at the SRAM inputs
----------------------------

No register with an asynchronous reset drives an SRAM input, directly or
through logic. The strip framing registers that drive the read schedule
(``input_valid``, ``input_first``, ``frame_open``, ``position``), the lookup's
slot control, ``table_request`` and ``command_write`` take ``reset_n`` as a
synchronous clear. The segment word registers and the table fields have no
reset. The SRAM inputs therefore change only after a clock edge.

A pending table write meets ``rst_n`` at a clock edge. ``table_request`` and
the slot control clear at the first ``clk`` edge with ``reset_n`` low. An
access issued at an earlier edge has sampled stable inputs and completes, and
no access is issued afterwards, so an entry holds either its old or its new
value, never a mix.

5.5 Macro ties
--------------

In ``rcm_sram_512x32``, ``A_MEN`` is the access enable gated by
``scan_mode``, ``A_WEN`` the write flag and ``A_REN`` its inverse. ``A_DLY``
is tied to 1 and ``A_BM`` to all ones, because entries are written whole.
Every ``A_BIST_*`` input is tied to 0.

5.6 Timing at the macro
-----------------------

The read data goes into its register with no logic in between, because the
macro's clock-to-output leaves little of the cycle. At the slow corner the
path has

``8.3167 - 0.25 - 6.45 x 1.05 - 0.33 - 0.10 = 0.86 ns``

to spare. The terms are the period, the setup uncertainty, the clock-to-output
at the register's load with the 5% late derate, the scan flop's setup, and the
largest lead of a read-data register's clock over the macro's clock. This is
the tightest register path of the block.

The clock skew at a macro is the clock arrival at a read-data register less
the arrival at the macro's ``A_CLK``. It must lie between -100 ps and
+400 ps at every corner. The lower bound is the lead that the read path's
budget above allows. A lag adds its own amount to the read path and takes
the same amount from the two paths listed in the following table, with
their slack at the bound. The read-data registers are clocked with the
rest of the block's registers, so the stage after them does not depend on
the skew at the macro.

The figures of the following table come from run r15, where each path's
memory clock came the given time ahead of the register at the path's
other end.

================================================  ======  ==============  ============  ==============
Path                                              Corner  Slack           Memory ahead  At 400 ps
================================================  ======  ==============  ============  ==============
Address, data and control into the macro, setup   slow    1.39 ns         0.34 ns       1.33 ns
Read data into its register, hold                 fast    2.09 ns         0.08 ns       1.77 ns
================================================  ======  ==============  ============  ==============

The read-data hold counts from the macro's smallest clock-to-output at the
fast corner, 2.30 ns. The flow places each ``A_CLK`` 0.2 to 0.3 ns ahead
of its read-data registers at the slow corner's placement estimate (0.17
to 0.25 ns on the routed database of run r15), so that the read path gains
that much and the input hold below needs less repair. ``scripts/clock_report.tcl`` checks the window on the routed
database at the slow, typical and fast corners.

The macro needs a long input hold. ``A_ADDR`` needs 0.85 ns at the slow
corner and 0.34 ns at the fast corner, and ``A_DIN`` 0.92 and 0.36 ns, plus
the 0.05 ns hold uncertainty. A register gives about 0.37 and 0.18 ns, and
the macro's clock comes 0.11 to 0.36 ns (slow) and 0.05 to 0.14 ns (fast)
ahead of the registers that launch into it, so most of the 44 address, data
and control pins of a macro need no delay cell. In run r15, 42 of the 264
pins took one (43 cells). These cells are counted within the
timing-repair allowance of section 6.1.

6 Floorplan and power
=====================

6.1 Utilization and outline
---------------------------

Utilization is the standard-cell area A of the scan-inserted synthesized
netlist over the core area less the six SRAMs. A includes tie cells, counted
once for each pin they tie, and excludes fill, timing-repair and clock-tree
cells. Each SRAM takes 416.64 x 191.34 = 79,719.9 um\ :sup:`2`.

The outline is set at RTL freeze to 52% utilization at an aspect ratio of
1.4:1. The core area is therefore

``core = A / 0.52 + 6 x 79,719.9 um2 = A / 0.52 + 478,320 um2``

An estimate of 6,000 scan flops at 64 um\ :sup:`2` and 23,000 other
cells at 11 um\ :sup:`2` gives A = 637,000 um\ :sup:`2` (about 0.64
mm\ :sup:`2`), a core of 1.70 mm\ :sup:`2` and about 1,545 x 1,105 um. The
figure is set from the measured area of the base netlist at RTL freeze, and
the floorplan script computes the outline from that netlist. The final
revision adds about 8% of cells and lands near 56%. Timing repair and the
clock tree add 15 to 20% to the placed area, so the routed base fills about
61% of the free area and the final revision about 66%.

The frozen outline is listed in the following table, from the netlist of
the frozen RTL (run r11). The floorplan script takes it as its default core
size, so every later netlist keeps the base revision's core and pins.

========================================  ======================================
Item                                      Value
========================================  ======================================
A, frozen base netlist                    557,891.7 um\ :sup:`2`
core                                      1,473.60 x 1,050.84 um (1.402:1)
die                                       1,496.64 x 1,073.52 um
die area                                  1,606,672.97 um\ :sup:`2`
utilization, base                         52.13%
utilization, final revision               58.07% (A = 621,446.5 um\ :sup:`2`)
routed standard-cell area, base           672,333 um\ :sup:`2` (62.8% of the free area)
========================================  ======================================

The final revision lands above the planned 56%, since its previous-crossing
store adds 793 flops where the estimate allowed for about 8% of cells.

6.2 Placement
-------------

The floorplan follows the data flow from west to east. The SRAMs form two
rows of three, flush with the north and south core edges. The north row holds
layers 0, 2 and 4 in orientation R0 and the south row layers 1, 3 and 5 in MX,
so all their pins face the central band. Each layer's distance and claim units
sit in the band at its SRAM's pins, the even layers in the north half and the
odd layers in the south half. Station 1 is at the west, station 2 in the
middle and stations 3 and 4 at the east.

Three SRAMs take about 1,250 um of each row, with gaps of 10 to 40 um between
them and a halo at the east end. This leaves a strip of about 150 to 250 um at
the west end, where the builders sit by the west edge. The SRAM positions are
computed from the core size by query, so a change of outline moves them with
it.

6.3 Pins
--------

The pins are placed by edge as in the following table. The pin order is
frozen with the base revision, and the final revision keeps it.

=====  ==========================================  ===========================================
Edge   Ports                                       Position
=====  ==========================================  ===========================================
West   ``strip_word``, ``strip_valid``,            full height, north to south: bits 127:0,
       ``strip_first``, ``strip_bx``               the frame fields, bits 255:128
North  ``seg_valid``, ``seg_first``, ``seg_bx``,   west strip only
       ``seg_word``
East   ``match_word``, ``match_valid``,            between the SRAM rows, north to south:
       ``match_first``, ``match_bx``               bits 95:0, the frame fields, bits 191:96
South  ``scan_*``, ``clk``, ``rst_n``,             west strip only
       ``ring_clk``, ``ring_rst_n``, ``ring_*``
=====  ==========================================  ===========================================

6.4 Routing and power grid
--------------------------

Signals route on Metal1 to Metal5. Metal1 carries the cell pins and rails, so
global routing starts at Metal2. Over the SRAMs, which block Metal1 to
Metal4, signals cross on Metal5 between the supply stripes.

The power grid uses Metal1 rails along the rows, TopMetal1 vertical straps
and TopMetal2 horizontal straps, with the block's supply pins on TopMetal2.
Over each SRAM, Metal5 stripes cross its Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) and join TopMetal1. The static IR drop must stay
within 3% of the supply on each of VDD and VSS.

7 Timing budgets
================

The budgets at the slow corner (1.08 V, 125 C) with 5% OCV are listed in the
following table. Hold is checked at the slow and fast corners.

=====================================  ================================================  ==================
Path                                   Budget                                            Result
=====================================  ================================================  ==================
Strip pin to input register            8.3167 - 3.3 - 0.25                               4.77 ns
Segment pin to input register          8.3167 - 4.2 - 0.25                               3.87 ns
Output register to match pin           8.3167 - 3.7 - 0.25                               4.37 ns
Ring ports (40% outside)               50 - 20 - 0.25                                    29.75 ns
Any port in scan shift (40% outside)   40 - 16 - 0.25                                    23.75 ns
SRAM clock to read-data register       8.3167 - 0.25 - 6.45 x 1.05 - 0.33 - 0.10         0.86 ns spare
SRAM input hold                        0.85 (slow) or 0.34 (fast) + 0.05                 43 cells on 264 pins
Claim loop                             5 generic gate levels at 3 clusters               about 2.0 ns
Crossings ``clk`` and ``ring_clk``     maximum delay, both directions                    8 ns
=====================================  ================================================  ==================

The strip and segment budgets include the gate between ``strip_first``,
``seg_valid`` or ``seg_first`` and the register or clock-gate enable that
they reach. The 8 ns bound keeps the held fields settled two ``clk`` periods
ahead of the copy, and the reset pins carry the same bound. Hold is not
checked between the two clocks. Placed timing with scan flops, clock gates,
OCV and uncertainty must come within 5% of the period before routing starts.

8 Size
======

The number of phi clusters kept per layer, ``PHI_CLUSTERS``, sets the size
most. It is planned at 4 and accepted from 3 to 5, and the builders, distance
units and claim units scale with it. The value is set from the first
synthesis of the full design to the one nearest the planned 29,000 cells, and
the Bagan-RCM Interface Datasheet (section 4.1) states the value in force.
The first synthesis (run r01) gave 27,510, 32,337 and 37,624 cells at 3, 4
and 5 clusters, leaving out the buffers that ABC adds and the memories, so
``PHI_CLUSTERS`` is 3.

The estimates by unit at ``PHI_CLUSTERS`` = 4 are listed in the following
table. They come from Yosys mapping of each module alone to the slow library
with ABC, without scan, buffering or wires. They are pre-layout estimates, not
sign-off figures, and the measured synthesis count is kept in the run records.

==========================  ======  ===============  =====================  =====================  ===========
Module                      Copies  Cells per copy   Flip-flops per copy    Area per copy (um2)    Cells total
==========================  ======  ===============  =====================  =====================  ===========
``rcm_strip_capture``       1       1,745            864                    50,205                 1,745
``rcm_cluster_builder``     2       4,073            452                    56,685                 8,146
``rcm_segment_capture``     1       666              259                    17,013                 666
``rcm_geometry_lookup``     6       159 and 1 SRAM   102                    5,558                  954
``rcm_distance``            6       922              132                    14,250                 5,532
``rcm_claim``               6       732              106                    11,768                 4,392
``rcm_output_formatter``    1       864              245                    17,264                 864
``rcm_config``              1       3,153            939                    67,574                 3,153
``rcm_ring_node``           1       775              296                    19,932                 775
==========================  ======  ===============  =====================  =====================  ===========

The strip capture row excludes its two builders. The units add to about
26,200 cells and 5,550 flip-flops before scan insertion.

9 Final revision
================

The final revision adds two changes to the base.

- Each layer's previous-crossing strip map is held and ORed into the current
  map ahead of the mask, so a masked strip stays masked. The store is 768
  bits in two three-deep lines beside the builders. The OR is enabled per
  layer by ``CONTROL`` bits 5:0, which are read-write in the final revision.
  The previous map is that of the crossing that entered before it, whatever
  the gap, when the current crossing number follows that crossing's number
  as the Interface Datasheet (section 4.5) defines, and zero otherwise.
- In the claim unit, equal distances go to the narrower cluster and then to
  the lower number. The order bit of clusters i < j becomes
  ``nearer | (level & (w_i <= w_j))``, formed from ``stage_phi_width`` in the
  order stage ahead of the loop, so the claim loop is unchanged.

``ID`` reads ``32'h5243_4D02`` in the final revision. The changes are an RTL
and testbench patch that the build applies to a copy of the frozen base RTL,
which stays as it is. The final flow reuses the base floorplan, and its
sign-off configuration holds the outline, pins and pin order to the base's.
Latency (10 cycles) and throughput (one crossing every three cycles) are
unchanged, and the testbench must measure the same figures on both revisions.
The base floorplan leaves room near the builders for about 8% more cells, and
builder stage 1 keeps timing margin for two more gate levels.
