.. ==========================================================================
.. interface.rst
.. Bagan-RCM ports, word formats, ring frames and registers
.. ==========================================================================

=============================
Bagan-RCM Interface Datasheet
=============================

1 Overview
==========

Bagan-RCM (level and top module ``bagan_rcm``) matches the drift-tube
segments of one barrel wheel sector with the phi and eta clusters of six
resistive-plate chamber layers. It takes one bunch crossing every three
cycles of ``clk`` (8.3167 ns, 120.24 MHz) and returns three match words for
every crossing that enters, at a fixed latency. Masks and geometry tables
are loaded over a register ring clocked by ``ring_clk`` (50 ns), which is
asynchronous to ``clk``.

This document states what is seen at the ports and registers, fully enough
to verify the block from. Bit 0 is the least significant bit everywhere.

2 Ports
=======

Every data port is registered at the block boundary. The ports are listed in
the following table. Inputs are sampled, and outputs change, on the rising
edge of the clock named in the last column.

=========================  =====  ===  ==============  =========================================
Port                       Width  Dir  Clock           Function
=========================  =====  ===  ==============  =========================================
``clk``                    1      in                   core clock, 8.3167 ns
``rst_n``                  1      in   async           core reset, active low
``ring_clk``               1      in                   register ring clock, 50 ns
``ring_rst_n``             1      in   async           ring reset, active low
``strip_valid``            1      in   ``clk``         strip word present
``strip_first``            1      in   ``clk``         strip word 0 of a crossing
``strip_bx``               12     in   ``clk``         crossing number of the strip word
``strip_word``             256    in   ``clk``         strip word (section 3.1)
``seg_valid``              1      in   ``clk``         segment word present
``seg_first``              1      in   ``clk``         segment word 0 of a crossing
``seg_bx``                 12     in   ``clk``         crossing number of the segment word
``seg_word``               128    in   ``clk``         segment word (section 3.2)
``match_valid``            1      out  ``clk``         match word present
``match_first``            1      out  ``clk``         match word 0 of a crossing
``match_bx``               12     out  ``clk``         crossing number of the match word
``match_word``             192    out  ``clk``         match word (section 3.3)
``ring_in_valid``          1      in   ``ring_clk``    ring word present
``ring_in_data``           16     in   ``ring_clk``    ring word
``ring_out_valid``         1      out  ``ring_clk``    ring word present
``ring_out_data``          16     out  ``ring_clk``    ring word
``scan_en``                1      in   static          scan shift enable (0 in functional use)
``scan_mode``              1      in   static          test mode (0 in functional use)
``scan_in``                8      in   scan clock      scan chain inputs
``scan_out``               8      out  scan clock      scan chain outputs
=========================  =====  ===  ==============  =========================================

While ``match_valid`` is 0, ``match_first``, ``match_bx`` and ``match_word``
are 0. While ``ring_out_valid`` is 0, ``ring_out_data`` is 0. The scan ports
are described in the specification (section on test). In the RTL,
``scan_out`` is 0.

3 Word formats
==============

3.1 Strip words
---------------

A crossing brings three strip words in consecutive cycles. Word k (k = 0, 1,
2) carries layer 2k in bits 127:0 and layer 2k+1 in bits 255:128. The
128-bit field of one layer is laid out as in the following table.

==========  ==========================================================
Bits        Content
==========  ==========================================================
95:0        phi strips 0 to 95 (bit i is strip i, 1 = fired)
127:96      eta strips 0 to 31 (bit 96+j is strip j, 1 = fired)
==========  ==========================================================

3.2 Segment words
-----------------

Segment word 0 carries stations 1 and 2 and arrives with strip word 0.
Segment word 1 carries stations 3 and 4 and arrives with strip word 1. In
segment word w, bits 63:0 hold station 2w+1 and bits 127:64 station 2w+2.
Within a station, slot 0 is bits 31:0 and slot 1 bits 63:32. A slot is laid
out as in the following table.

==========  ================  =================================================
Bits        Field             Meaning
==========  ================  =================================================
11:0        ``phi``           phi position, unsigned; bits 11:6 select the table bin
21:12       ``bend``          bend, two's complement
24:22       ``quality``       quality, 7 is best
25          ``valid``         segment present
31:26       reserved          ignored
==========  ================  =================================================

Layers 0 and 1 belong to station 1, layers 2 and 3 to station 2, layer 4 to
station 3 and layer 5 to station 4.

3.3 Match words
---------------

Every crossing that enters produces three match words in consecutive cycles,
with ``match_first`` on word 0 and ``match_bx`` equal to the crossing number
of its strip word 0. Match word k carries layer 2k in bits 95:0 and layer
2k+1 in bits 191:96. Within a layer's 96 bits, bits 47:0 hold the record of
station slot 0 and bits 95:48 that of slot 1. A record is laid out as in the
following table.

==========  ===================  =============================================
Bits        Field                Meaning
==========  ===================  =============================================
3:0         ``errors``           bit 0 strip frame error, bit 1 segment word dropped,
                                 bit 2 phi overflow in this layer, bit 3 eta overflow in this layer
9:4         ``eta_width``        chosen eta cluster width in strips (1 to 32)
15:10       ``eta_centre``       chosen eta cluster centre, first + last strip index
16          ``eta_found``        an eta cluster was chosen
27:17       ``phi_distance``     claimed phi cluster distance, two's complement, eighth strips
34:28       ``phi_width``        claimed phi cluster width in strips (1 to 96)
42:35       ``phi_centre``       claimed phi cluster centre, first + last strip index
43          ``phi_found``        a phi cluster was claimed
46:44       ``quality``          segment quality
47          ``valid``            segment present
==========  ===================  =============================================

Fields that do not apply are 0: every field but ``errors`` when the segment
is absent, the phi and eta fields when no phi cluster was claimed, and the
eta fields when no eta cluster was chosen. ``errors`` is given in all twelve
records of a crossing. Bits 0 and 1 are the same in all records of one
crossing, and bits 2 and 3 belong to the record's layer.

4 Matching
==========

4.1 Clusters
------------

For each layer the phi and eta strip fields are ANDed with the layer's mask
(section 7.2). A cluster is a run of adjacent fired strips within one view,
so phi strip 95 and eta strip 0 are never joined. For each layer the block
keeps the first ``PHI_CLUSTERS`` phi runs and the first two eta runs in
ascending strip order, numbered from 0 in that order. Its centre is
``first + last`` (the strip indices of the run's ends) and its width is
``last - first + 1``. When more phi runs exist, the layer's phi overflow flag
is set and the further runs are ignored, and likewise for eta.
``PHI_CLUSTERS`` is 3.

4.2 Geometry tables
-------------------

Each layer has a 512-entry table. A segment of the layer's station reads the
entry at index ``{phi[11:6], bend[9:7]}``. An entry is laid out as in the
following table.

==========  ===================  =============================================
Bits        Field                Meaning
==========  ===================  =============================================
7:0         ``phi_extrap``       extrapolated phi at the bin's lower edge, in half strips (centre units)
13:8        ``phi_window``       phi window half width, in half strips
19:14       ``eta_centre``       eta window centre, in eta centre units
24:20       ``eta_half``         eta window half width, in eta centre units
31:25       spare                stored and read back, otherwise unused
==========  ===================  =============================================

A table bin covers 64 phi position units, which are three half strips. The
predicted phi of the segment, in eighth strips, is therefore

``predicted = 4 * phi_extrap + ((phi[5:0] * 3) >> 4)``

so the low six position bits move the prediction by 0 to 11 eighth strips
within the bin.

4.3 Distances and windows
-------------------------

For phi cluster c of the layer, the distance is
``distance = 4 * centre(c) - predicted``, a signed value in eighth strips,
and the cluster is inside the window when ``|distance| <= 4 * phi_window``.
For eta cluster e, ``eta_offset = centre(e) - eta_centre`` and the cluster is
inside the window when ``|eta_offset| <= eta_half``.

4.4 Claims
----------

A layer's two segments (the two slots of its station) claim in quality order:
the slot with the larger ``{valid, quality}`` goes first, and slot 0 goes
first when they are equal. An absent segment claims nothing. A segment takes
the unclaimed phi cluster inside its window with the smallest ``|distance|``.
Equal distances go to the lower cluster number. The cluster is then claimed,
so the second segment can't take it. Eta clusters are not claimed. A segment
that took a phi cluster takes the eta cluster inside its eta window with the
smallest ``|eta_offset|``, the lower number on a tie, so two records can give
the same eta cluster. A segment that took no phi cluster takes no eta
cluster.

5 Strip and segment framing
===========================

5.1 Normal operation
--------------------

A crossing enters when strip word 0 (``strip_valid`` and ``strip_first``) is
accepted. Words 1 and 2 follow in the next two cycles with ``strip_valid``
high, ``strip_first`` low and the same ``strip_bx``. Segment word 0
(``seg_valid`` and ``seg_first``) comes in the cycle of strip word 0 and
segment word 1 (``seg_valid``, ``seg_first`` low) in the cycle of strip word
1, each with ``seg_bx`` equal to the crossing number. The three cycles are
frame positions 0, 1 and 2. A new crossing can start in the cycle after
position 2, so one crossing enters every three cycles at most. Gaps of any
length between crossings are allowed.

5.2 Latency
-----------

Match word k of a crossing is on the output pins exactly ten clk cycles
after strip word k was on the input pins: if strip word k is sampled at
rising edge n, match word k is sampled by the receiver at rising edge n+10.
The latency from the last strip word to the last match word is therefore 10
cycles, and the sustained rate is one crossing every three cycles.

5.3 Framing outcomes
--------------------

The block keeps a crossing phase that runs on without traffic. The outcomes
of strip and segment words out of the normal pattern are listed in the
following table. A word that is dropped has no other effect.

==================================================  ===========================================================
Case                                                Outcome
==================================================  ===========================================================
strip word 0 while no frame is open                 accepted, frame opens; the phase realigns to it
strip word 0 at position 1 or 2 of an open frame    dropped; that position counts as missing
strip word at position 1 or 2 with another bx       dropped; that position counts as missing
no strip word at position 1 or 2                    position missing
missing position                                    its two layers have no fired strips; strip error flag set
                                                    in every record of the crossing
strip word (not word 0) while no frame is open      dropped, counted in ``STRIP_ERRORS``
segment word 0 with strip word 0, same bx           accepted: stations 1 and 2
segment word 1 at position 1, same bx               accepted: stations 3 and 4
segment word out of place or with another bx        dropped; if a frame is open, segment flag set
                                                    in every record of the crossing
segment word missing or dropped                     its stations' segments are absent
==================================================  ===========================================================

Out of place means ``seg_first`` high at position 1, ``seg_first`` low at
position 0, any segment word at position 2, or any segment word while no
frame is open. A segment word is never kept for a later crossing.

6 Register ring
===============

6.1 Frames
----------

The ring carries frames of four 16-bit words on consecutive ``ring_clk``
cycles, followed by at least one idle cycle (valid low). A run of valid
words of any other length is dropped. After ``ring_rst_n`` is released the
node accepts a header only after it has seen ``ring_in_valid`` low, so a
frame that was cut by the reset is dropped whole. Such a run may or may not
be counted in ``RING_STATUS``. An idle cycle sampled at the second edge
after the release counts, so a header at the third edge is accepted after
it. The words are listed in the following table.

====  ==========  ===============================================================
Word  Bits        Content
====  ==========  ===============================================================
0     15:14       operation: 0 read, 1 write, 2 and 3 reserved
0     13:12       status: 0 request, 1 done, 2 not ready, 3 refused
0     11:8        reserved, forwarded unchanged
0     7:0         block address; this block answers to ``8'h2C``
1     15:0        register address
2     15:0        data bits 15:0
3     15:0        data bits 31:16
====  ==========  ===============================================================

6.2 Node behaviour
------------------

A frame with block address ``8'h2C`` and status 0 is executed by the node.
Every other frame is forwarded unchanged, with its first word on
``ring_out_data`` six ``ring_clk`` cycles after its first word was on
``ring_in_data`` (sampling edge to sampling edge) when the sender is idle.
Outgoing frames are sent as four consecutive words followed by at least one
idle cycle.

An executed frame is returned with the status filled in, the same header
and address, and the data words holding the read data (read) or the written
data (write). The reply statuses are listed in the following table.

=========  ==================================================================
Status     Cause
=========  ==================================================================
1 done     the operation was performed
2 not      the core was in reset when the frame completed, or entered reset
  ready    while the request was outstanding; the data words are returned
           unchanged
3 refused  a request was already outstanding, or the operation is reserved;
           the frame is not executed and its data words are unchanged
=========  ==================================================================

A reserved operation is refused, also while the core is in reset. A frame
for ``RING_STATUS`` is executed also while a request for the core is
outstanding. A frame for the core that completes while a request is
outstanding and the node sees the core in reset is answered not ready or
refused, and is not executed either way.

Only one executed request is outstanding at a time. While the node sends a
frame, one further completed frame (forwarded or reply) waits in a one-frame
buffer. A frame that completes while the buffer is full is dropped and
counted in ``RING_STATUS``. Frames are at least five cycles apart and a
reply replaces the request that it answers, so legal traffic never fills
the buffer. Runs of valid words of another length than four are counted in
``RING_STATUS`` too.

6.3 Resets
----------

While ``ring_rst_n`` is low, the node drops every incoming frame and sends
none (``ring_out_valid`` is 0). A request that the core has already taken may
still complete in the core, but no reply is sent. The core keeps its
configuration and goes on matching.

While ``rst_n`` is low, a frame that needs the core is answered not ready.
A request outstanding when ``rst_n`` falls is answered not ready, and its
operation may or may not have been performed. A reply that reached the node
at the first ``ring_clk`` edge after ``rst_n`` fell is still returned done. A table entry is then either
its old or its new value, never a mix. Frames for the node's own register
(``RING_STATUS``) are executed in either case.

Each reset must be held low for at least 150 ns and for at least three
``ring_clk`` cycles. The ring logic assumes that ``ring_clk`` is no faster
than ``clk``.

7 Registers
===========

7.1 Address map
---------------

Registers are 32 bits wide. The address map is listed in the following
table. An address not listed reads 0, ignores writes and is answered done,
or not ready while the core is in reset (section 6.3).

.. list-table::
   :header-rows: 1
   :widths: 22 18 8 52

   * - Address
     - Name
     - Type
     - Content
   * - ``16'h0000``
     - ``ID``
     - RO
     - ``32'h5243_4D01`` in the base revision, ``32'h5243_4D02`` in the final one
   * - ``16'h0001``
     - ``CONTROL``
     - RW
     - bits 5:0 previous-crossing OR enable, one bit a layer (final revision); reads 0 and ignores writes in the base revision
   * - ``16'h0002``
     - ``CROSSINGS``
     - RC
     - crossings entered, wraps at 2^32
   * - ``16'h0003``
     - ``STRIP_ERRORS``
     - RC
     - crossings with the strip error flag, plus strip words dropped outside a frame; saturates at 65,535
   * - ``16'h0004``
     - ``SEG_DROPS``
     - RC
     - segment words dropped; saturates at 65,535
   * - ``16'h0005``
     - ``OVERFLOWS``
     - RC
     - crossings with a phi or eta overflow in any layer; saturates at 65,535
   * - ``16'h0010 + 4L + w``
     - ``MASK``
     - RW
     - layer L (0 to 5), word w (0 to 3): mask bits 32w+31 to 32w of the layer's 128-bit field; 1 enables the strip
   * - ``16'h1000`` to ``16'h6FFF``
     - ``TABLE``
     - RW
     - layer L's table at ``16'h1000 * (L+1)``, entry index in bits 8:0; bits 11:9 are ignored
   * - ``16'hF000``
     - ``RING_STATUS``
     - RC
     - bits 15:0 runs of valid words of another length than four, and frames lost to a full buffer, saturating; bit 16 is 1 while the node sees the core in reset; a write does not clear it; kept in the ring node

RC registers read their count, and a write of any value clears them.

7.2 Defaults and timing of writes
---------------------------------

``rst_n`` sets every ``MASK`` bit to 1 and every counter to 0. The tables are
not reset and keep their contents through both resets. ``ring_rst_n`` clears
``RING_STATUS`` and nothing in the core.

A ``MASK`` write takes effect at a crossing boundary, so all six layers of a
crossing are matched with the same masks. Every crossing whose strip word 0
arrives after the reply frame has left the node uses the new value. A table
write takes effect at its table's next free slot. A crossing in flight while
an entry is written can read either value of that entry, and every crossing
whose strip word 0 arrives after the reply frame has left the node reads the
new value. Table reads and writes never delay or change a crossing's lookups.

8 Reset and start-up
====================

Both resets are asserted asynchronously and released through two-stage
synchronizers, with the clocks running. While ``rst_n`` is low, and for the
first two rising edges of ``clk`` after it rises, the strip and segment ports
accept nothing, ``match_valid`` is 0 and ``match_word`` is 0. Words sampled at
the third rising edge after ``rst_n`` rises are accepted. Crossings that had
entered before the reset produce no match words.
