Bellingham-SSC interface
========================

Bellingham-SSC computes one servo sample at a time. It takes 18 sensor words
and four blend weights, multiplies the 48-entry operand vector (18 sensors and
30 states) by the 42x48 controller matrix of each of the four grid points
around the stage, blends the four results and returns 12 actuator commands.
The 30 next states stay inside the engine and enter the next sample. The
coefficients are loaded over a 64-bit refill stream on the fabric clock, which
also carries the configuration packets.

This page defines what is seen at the ports of ``ssc_top`` and at the ports of
the hardened tile ``ssc_tile``. The plan explains the pipeline and floorplan
behind it.

Number formats
--------------

========================  ==========  ======================================
Quantity                  Format      Notes
========================  ==========  ======================================
Coefficient               Q2.14       signed 16 bits
Sensor word, state        Q0.19       signed 20 bits
Blend weight              Q1.16       unsigned 17 bits
Product                   Q2.33       exact, 36 bits
Accumulator               48 bits     33 fraction bits, saturates every step
Blend sum                 67 bits     49 fraction bits, exact
Actuator command, state   Q0.19       signed 20 bits
========================  ==========  ======================================

Arithmetic
----------

The operand vector ``x`` has 48 entries. Entries 0 to 17 are the sample's
sensor words in the order of arrival, and entries 18 to 47 are states 0 to 29.
Global row ``r`` (0 to 41) of grid point ``g`` (0 to 3) has coefficients
``c[g][r][0..47]``. Rows 0 to 11 give actuator commands 0 to 11, and rows 12
to 41 give next states 0 to 29.

For each row and grid point the engine accumulates, in column groups of four
(``k`` = 0 to 11, columns ``4k`` to ``4k+3``)::

    acc = 0
    for k in 0..11:
        acc = sat48(acc + c[4k]*x[4k] + c[4k+1]*x[4k+1] + c[4k+2]*x[4k+2] + c[4k+3]*x[4k+3])

where ``sat48`` clamps to the range -2^47 to 2^47-1. The four products and
their sum are exact. The blend then forms, exactly::

    s = w0*acc[0] + w1*acc[1] + w2*acc[2] + w3*acc[3]     (67 bits, 49 fraction bits)
    y = sat20(round(s / 2^30))

``round`` goes to the nearest integer with ties away from zero, that is
``floor((s + 2^29 - (1 if s < 0 else 0)) / 2^30)``, and ``sat20`` clamps to
-2^19 to 2^19-1. ``y`` is actuator command ``r`` for rows 0 to 11 and next
state ``r - 12`` for rows 12 to 41.

With coefficients and signals in range, a row's sum stays below 2^40 in
magnitude, so the accumulator never saturates from the ports. It is still
built, as the specification requires.

Top ports
---------

All inputs are sampled and all outputs are driven on the rising edge of their
clock. A transfer happens in a cycle in which both valid and ready are high.
Valid, once high, may not fall, and data may not change, until the transfer.

======================  =====  ==========  ======  ============================================
Port                    Dir    Clock       Edge    Function
======================  =====  ==========  ======  ============================================
``clk``                 in     \-          SW      compute clock, 115 MHz or 135 MHz by grade
``rst_n``               in     async       west    compute reset, active low
``fabric_clk``          in     \-          north   fabric clock, 62.5 MHz, asynchronous to clk
``fabric_rst_n``        in     async       north   fabric reset, active low
``sens_valid``          in     clk         west    sensor word valid
``sens_ready``          out    clk         west    sensor word accepted
``sens_data[19:0]``     in     clk         west    sensor reading, Q0.19
``wgt_valid``           in     clk         west    weight word valid
``wgt_ready``           out    clk         west    weight word accepted
``wgt_data[16:0]``      in     clk         west    blend weight, Q1.16
``wgt_bank``            in     clk         west    map bank of the sample, read with its first weight
``act_valid``           out    clk         east    actuator command valid
``act_ready``           in     clk         east    actuator command taken
``act_data[19:0]``      out    clk         east    actuator command, Q0.19
``stat_error[3:0]``     out    clk         east    sticky error flags
``refill_valid``        in     fabric_clk  north   refill word valid
``refill_ready``        out    fabric_clk  north   refill word accepted
``refill_last``         in     fabric_clk  north   last word of a packet
``refill_data[63:0]``   in     fabric_clk  north   refill or configuration word
``scan_en``             in     \-          south   scan shift enable
``test_mode``           in     \-          south   test mode, opens clock gates, bypasses reset synchronizers
``scan_in[11:0]``       in     \-          south   scan chain inputs
``scan_out[11:0]``      out    \-          south   scan chain outputs
======================  =====  ==========  ======  ============================================

In functional use ``scan_en`` and ``test_mode`` are held low.

Samples
-------

A sample is the next 18 sensor words and the next four weight words after the
previous sample. The two streams are independent. The first weight word of a
sample also carries ``wgt_bank``, which selects the slot-map bank that the
sample uses. ``wgt_bank`` is ignored on the other three weight words.

The words go into the fill buffer. ``sens_ready`` is high while the fill
buffer holds fewer than 18 sensor words, and ``wgt_ready`` while it holds
fewer than four weights, in both cases only when the compute domain is out of
reset. Once a stream has delivered its words for the sample, its ready stays
low until the sample starts.

A sample starts (the update begins) in the first cycle in which all of the
following hold, or one cycle later when the actuator FIFO was not yet empty in
the cycle before:

1. the fill buffer holds 18 sensor words and four weights,
2. the previous update has written back all 30 states,
3. the actuator FIFO is empty (all 12 commands of the previous sample have
   been taken),
4. the map of the sample's bank is ready (see Slot maps).

At the start the fill buffer becomes the active buffer and the old active
buffer becomes the fill buffer. Ready rises again in the cycle after the
start. Each update writes its 30 next states into the fill buffer, where the
following sample reads them. After a compute reset every state is zero.

The 12 commands of a sample leave in order (command 0 first) through a
12-word actuator FIFO. ``act_valid`` is high while the FIFO holds a word, and
``act_data`` shows the oldest word. ``act_ready`` may be held low for any
time. The engine stalls (condition 3) until the FIFO has drained.

Latency and throughput
----------------------

The latency of a sample is counted from the cycle in which its last sensor
word is accepted to the cycle in which its last command (command 11) is first
presented on ``act_data`` with ``act_valid`` high. It is at most 120 cycles of
``clk`` when the weights were accepted no later than the last sensor word, the
previous sample has finished, ``act_ready`` is high and the map of its bank was
ready. The bound holds while a refill is in progress, because the update has
priority over refill writes. The derivation
is in the plan (section Latency).

A sample occupies the engine from the cycle in which its last input word is
accepted to the cycle in which ``sens_ready`` rises for the next sample, when
samples are offered back to back. The occupancy is at most 1,150 cycles, and
it is 354. The last state is written back two cycles before that rise: a
sample that is waiting in the fill buffer starts in the cycle after the
previous sample's last state is written back, if the other start conditions
hold, and ready rises in the cycle after the start.

A sample whose weights arrive after its last sensor word starts no earlier
than the cycle after its last weight word is accepted.

Refill stream and packets
-------------------------

The refill stream carries packets of 64-bit words. ``refill_last`` marks the
last word of each packet. The first word of a packet is its header.

======  ================  ===========================================================
Bits    Field             Meaning
======  ================  ===========================================================
63:60   type              1 slot refill, 2 map write, 3 state clear, 4 error clear
58:56   tile              slot refill: tile number 0 to 5
54:52   slot              slot refill: slot number 0 to 5
48      bank              map write: bank 0 (A) or 1 (B)
14:12   slot3             map write: slot of grid point 3
10:8    slot2             map write: slot of grid point 2
6:4     slot1             map write: slot of grid point 1
2:0     slot0             map write: slot of grid point 0
3:0     mask              error clear: flags to clear (release 1.2)
======  ================  ===========================================================

Other header bits are reserved. They should be sent as zero and are ignored.
Type codes 0 and 5 to 15 are unknown types.

========================  ======  ==============================================
Packet                    Words   Action when accepted
========================  ======  ==============================================
Slot refill               85      header and 84 payload words into one slot of one tile
Map write                 1       writes the four slots of one bank's map, or changes
                                  nothing when it repeats that map (release 1.4)
State clear               1       the next update starts from zero states
Error clear               1       clears the flags of ``stat_error`` that its mask
                                  selects, or every flag when the mask is zero
========================  ======  ==============================================

The error clear's mask is new in release 1.2. Bit ``k`` of the header clears
flag ``k`` of ``stat_error``, and a mask of zero clears all four flags.
Releases 1.0 and 1.1 ignore the mask and always clear all four, so a fabric
that sends the reserved bits as zero sees the same behaviour from every
release. The mask lets the fabric clear exactly the flags that it has read,
because a flag that is set between its read of ``stat_error`` and the clear
is then kept.

The map re-send is new in release 1.4. A fabric whose sender has been reset
cannot know which of its map writes reached the engine, so it sends the maps
of both banks again. Release 1.4 accepts a map write that repeats the bank's
valid map without a flag, even while the bank is in use (see Slots, maps and
validity). Release 1.3 checks it as any other map write, so a re-send into
the bank in use is dropped with flag 2, and one that names a stale slot with
flag 3.

Payload word ``p`` (0 to 83) of a slot refill is written to word address
``84*slot + p`` of the tile's coefficient SRAM. With ``p = 12j + k``, it holds
the coefficients of the tile's local row ``j`` (global row ``6j + tile``),
columns ``4k`` to ``4k+3``, for the grid point that the slot stands for. Bits
``16i+15`` to ``16i`` hold column ``4k+i`` (lane ``i``).

The fabric delivers at most one word a cycle of ``fabric_clk``. Words pass an
8-word FIFO into the compute domain, where the decoder takes at most one word
a cycle.

Slots, maps and validity
------------------------

Each tile's SRAM holds six slots of 84 words. The decoder keeps, for each tile
and slot, a valid bit and a stale bit, and for each of the two map banks
(A = 0, B = 1) four slot numbers and a map-valid bit. All of these are cleared
by a compute reset and by nothing else except as listed here.

An accepted slot-refill header clears the slot's valid and stale bits in its
tile and the map-valid bit of every bank whose map names the slot. The slot's
valid bit is set only when its 84th payload word arrives with ``refill_last``.

An accepted map write sets the bank's four slots and its map-valid bit. A
bank's map is ready when its map-valid bit is set and each of its four slots is
valid in all six tiles. A sample starts only on a ready map.

A bank is in use while any of these holds:

* an update on that bank is running (from its start until its last state is
  written back),
* it is the bank of the last started update, unless no update is running and
  the fill buffer's sample has already selected the other bank,
* the fill buffer's sample has selected it with its first weight word and its
  map-valid bit is set.

A slot is in use when the map of a bank in use names it. A slot refill into a
slot in use is dropped and sets the stale bit of that slot in that tile, since
the fabric meant to replace it. A map write into a bank in use is dropped. A
map write is valid when its four slots are distinct, each is below 6, and each
is valid and not stale in all six tiles. A valid map write into a bank that is
not in use is accepted.

In release 1.4 a map write is a re-send when the bank's map-valid bit is set
and its four slot fields equal the bank's four slots field by field (slot0 of
the header against grid point 0 of the map, and so on). The reserved bits are
not compared. The map and its map-valid bit are taken as the packets ahead of
the map write in the stream have left them. A re-send is accepted and changes nothing: the map, the
map-valid bits, every valid and stale bit and ``stat_error`` keep their
values, whether or not the bank is in use and whether or not one of its slots
is stale. A map write with the same slots in another order or with one slot
changed is not a re-send, and neither is one into a bank whose map-valid bit
is clear. These are checked as in release 1.3, which has no re-send.

Every accepted refill header of a slot clears the map-valid bit of the banks
that name it, so a re-send always names slots that are valid in all six
tiles, and its bank's map is ready. A stale slot stays stale through a
re-send, and the bank goes on running with that slot's old coefficients
until a refill of one of its slots clears the map-valid bit, as in release
1.3.

For example, bank A runs with slots 0, 1, 2 and 3, and bank B holds slots 1,
4, 3 and 5. Both maps sent again set no flag. A's slots sent as 1, 0, 2, 3
are dropped with flag 2 while A is in use. Once a refill header for slot 4
has been accepted, B's map-valid bit is clear, so B's map sent again is a new
map write. It is dropped with flag 3 until the refill has completed, and is
then accepted and sets the map-valid bit again.

A normal grid crossing goes as follows. The stage runs on bank A. The fabric
refills the new grid points into free slots of every tile, then writes bank
B's map. The weight source switches ``wgt_bank`` to B at the crossing sample.
Once that sample has started, the slots that only A names are free again.

A one-word packet acts at most 7 cycles of ``clk`` after its transfer at the
port when no other word waits ahead of it in the refill FIFO (6 when the write
pointer's synchronizer takes it at the first ``clk`` edge). The crossing's map
write must therefore be taken at the port at least 7 cycles of ``clk`` before
the crossing sample's first weight word is accepted.

A sample that selects a bank whose map is not ready waits, and its fill
buffer's ready signals fall once it is full. Its bank is not in use while its
map-valid bit is clear, so the refills that it waits for are accepted.

Errors
------

A packet that breaks a rule is dropped: it and every following word up to and
including the next word with ``refill_last`` have no effect. Each drop sets one
sticky bit of ``stat_error``. The bits stay set until an error clear that
selects them or a compute reset.

======  ===========  ===============================================================
Bit     Name         Set by
======  ===========  ===============================================================
0       format       an unknown type; a packet of the wrong length
1       range        a tile or slot code of 6 or 7 in a slot refill or map write
2       in use       a slot refill into a slot in use; a map write into a bank in use
                     that is not a re-send
3       map          an invalid map write (repeated slot, or a slot not valid or stale in a
                     tile) that is not a re-send
======  ===========  ===============================================================

The checks run in the order of the table, and the first that fails decides the
flag. A packet that is dropped at its header raises no other flag for its
length. Release 1.4 tests a map write for a re-send after the format check and
skips the in-use and map checks for it. A re-send always passes the range
check, because the slots of a valid map are below 6. Release 1.3 sets flag 2
or 3 for a re-send as for any other map write.

Wrong lengths are handled as follows. A one-word packet whose header lacks
``refill_last`` is dropped. A slot-refill header that carries ``refill_last``
is dropped at its header in the same way and changes nothing. Otherwise the
header is checked as above, and a slot refill whose ``refill_last`` comes
before the 84th payload word is short, and one whose 84th payload word lacks
it is long. Both leave the slot invalid (its header has cleared the valid
bit), and the words that they wrote stay in the SRAM but are never used. The
words of a long refill after the 84th are dropped.

Flags and error clears act in stream order. An error clear acts on every
flag set by a packet ahead of it in the stream, however few cycles apart they
are, and never on a flag set by a packet behind it. For example, a map write
that is dropped with flag 3 and is followed directly by an error clear with
mask 0x8 leaves flag 3 clear, and the same clear followed by a dropped map
write leaves it set. In release 1.2 the flags that the mask does not select
keep their value through the clear, while releases 1.0 and 1.1 clear them
all.

A flag is set at most 4 cycles of ``clk`` after the word that decides it
leaves the refill FIFO, and an error clear acts at most 4 cycles after its
header leaves it. Payload words can wait in the FIFO while an update
runs, and while a sample that lacks only its last sensor word or its last
weight waits to start, because the write bus is then kept free for the start.
A testbench should therefore read ``stat_error`` only after the refill stream
has been idle for 40 cycles of ``clk`` with no update running and no sample
waiting for its last sensor word or its last weight.

Requests that meet
------------------

===============================================  ==============================================================
Meeting                                          Outcome
===============================================  ==============================================================
refill write and update read at one SRAM port    never happens: the update has priority, and the decoder holds
                                                 payload words until the update has read its last word
refill header and a start or first weight word   decided in the order in which they reach the decoder and the
                                                 fill buffer; in the same cycle the header sees the state before
                                                 the start. The order at the ports is free, so a fabric must not
                                                 rely on it
map write and the bank in use                    dropped with flag 2, as above. A re-send is accepted and changes
                                                 nothing in release 1.4, and is dropped with flag 2 in release 1.3
map write and ``wgt_bank`` of the fill sample    as a refill header: the map write wins only if decoded before the
                                                 first weight word, or if the bank's map-valid bit was clear. In
                                                 release 1.4 a re-send is accepted in either order
re-send and a refill header of its slot          decided in stream order. Behind an accepted header the bank's
                                                 map-valid bit is clear, so the map write is no re-send and is
                                                 dropped with flag 3 while the slot is invalid in a tile
re-send and an error clear                       decided in stream order. A re-send sets no flag in release 1.4,
                                                 so a clear right behind it acts only on the flags of the packets
                                                 ahead of it
refill and the slot that it frees                the refill is accepted once the slot is no longer in use (after
                                                 the crossing sample has started, or once the old bank's update has
                                                 finished and the waiting sample has selected the other bank),
                                                 otherwise dropped with flag 2
state clear and state write-back                 the clear acts at the next start, so the states written back by
                                                 the running update are replaced by zeros at that start
two state clears before a start                  the same as one
error clear and a flag set by another packet     decided in stream order, as above. Release 1.2 keeps the flags
                                                 that the mask does not select, 1.0 and 1.1 clear every flag
error clear and a compute reset                  the reset clears every flag and empties the FIFO, so a clear
                                                 that waits in the FIFO is lost. A clear sent after the reset
                                                 acts on the flags set after it
error clear and a fabric reset                   a clear that waits in the FIFO is lost, and a clear whose
                                                 header is being checked when the flush arrives has no effect.
                                                 A clear that has acted before the reset is asserted is kept,
                                                 since the flags belong to the compute domain
reset and a transfer in flight                   the transfer does not happen. ``sens_ready``, ``wgt_ready`` and
                                                 ``act_valid`` are low from the cycle in which ``rst_n`` is
                                                 asserted, and ``refill_ready`` from the cycle in which
                                                 ``fabric_rst_n`` is asserted. After ``rst_n`` alone
                                                 ``refill_ready`` falls just after the first ``fabric_clk`` edge
                                                 after ``rst_n`` falls. A word taken at that edge counts for the
                                                 in-packet flag, as the fabric counts it, and is dropped
===============================================  ==============================================================

Resets
------

Both resets are active low and are asserted asynchronously. Each is released
through a two-flop reset synchronizer in its own clock domain. At power-up
both resets must be asserted, since only ``fabric_rst_n`` clears the fabric
side and only ``rst_n`` the compute domain.

A compute reset (``rst_n``) clears the compute domain: the fill and active
buffers (every state becomes zero), the actuator FIFO, the sequencer, the
decoder with both map banks, every valid and stale bit and ``stat_error``. It
holds ``sens_ready``, ``wgt_ready`` and ``act_valid`` low, and ``stat_error``
at zero. It also clears the FIFO's write side at once and holds it in reset
until a reset synchronizer in the fabric domain releases it. ``refill_ready``
changes only just after a ``fabric_clk`` edge, so it falls just after the
first edge after ``rst_n`` falls (or the second, when ``rst_n`` falls within
the setup time of the first), and stays low until the write side is
released. A word taken at that edge is dropped and never reaches the
decoder. SRAM contents are not
cleared and may be damaged by a reset that is asserted in a write cycle, but no
sample can start until slots have been refilled and a map written. Both
map-valid bits are clear after a compute reset, so no map write is a re-send
until a map has been accepted. Maps sent again at once are dropped with flag 3
in release 1.4 as in release 1.3.

The fabric side keeps a flag, cleared only by ``fabric_rst_n``, that is set
while the stream is inside a packet (after a word without ``refill_last``). It
counts every word taken at the port, the word taken at the edge at which
``refill_ready`` falls included, so it agrees with a fabric that samples
``refill_ready`` with the port's 8.0 ns budget. If the flag is set when a
compute reset ends, the fabric side discards the words that follow up to and
including the next word with ``refill_last``. If the stream was between
packets, nothing is discarded. For example, when the last word of a slot
refill is taken at the edge at which ``refill_ready`` falls, the stream is
between packets and the next packet acts. When a slot refill's header is taken
there, its payload is discarded up to its last word with no flag.

A fabric reset (``fabric_rst_n``) clears the FIFO's write side and holds
``refill_ready`` low. Its assertion is also synchronized into the compute
domain through two flops, and that level blocks reads from the FIFO and clears
the FIFO's read side and the decoder's packet state synchronously. A refill in
progress is abandoned and its slot stays invalid. Maps, valid and stale bits,
``stat_error`` and the compute domain's other state are kept, and a running
update finishes normally. The write pointer reaches the compute domain through
three synchronizer flops, one more than the reset level, and a copy register
that the flush clears, so that a cleared pointer can never be seen before the
read side has been cleared. A header that is being checked when the flush
arrives is abandoned with no effect and no flag.

After a fabric reset the fabric may send both maps again. In release 1.4 the
re-send of a bank whose map-valid bit is set is accepted, whether or not the
bank is in use. A refill that the reset abandoned clears the map-valid bit of
the banks that name its slot only if its header was checked before the flush.
The map of such a bank is then no re-send and is dropped with flag 3, since
the slot is invalid, while a header still in the FIFO is flushed with no
effect, so the same map is accepted. The fabric cannot tell the two apart, so
it refills the abandoned slot before it sends a map that names the slot
again.

==================  ==================================  =====================================
Reset               Minimum length (low)                Ready after release
==================  ==================================  =====================================
``rst_n``           8 cycles of ``clk`` and 6 cycles    ``sens_ready`` and ``wgt_ready``
                    of ``fabric_clk``                   within 4 cycles of ``clk``,
                                                        ``refill_ready`` within 4 cycles of
                                                        ``fabric_clk``
``fabric_rst_n``    6 cycles of ``fabric_clk`` and 8    ``refill_ready`` within 4 cycles of
                    cycles of ``clk``                   ``fabric_clk``
==================  ==================================  =====================================

Both lengths must be met, whichever is longer in time. Both resets may be
asserted together or in either order. A transfer offered in the first cycle
after a reset ends is either accepted normally or not accepted, never damaged.

The sensor and actuator streams carry no sample framing, so ``rst_n`` must
also reset the neighbouring sensor-interface and amplifier-interface blocks.
Likewise ``fabric_rst_n`` must reset the fabric's sender, which then starts
with a header.

Tile ports
----------

``ssc_tile`` holds one sixth of the rows (local row ``j`` is global row
``6j + t`` in tile ``t``), one 512x64 SRAM and four lanes. All its ports are
on ``clk``. Cycle numbers below count from the cycle ``s`` in which
``cmd_start`` is high.

======================  =====  ============================================================
Port                    Dir    Function
======================  =====  ============================================================
``clk``                 in     compute clock
``rst_n``               in     compute reset, already synchronized at the top
``cmd_start``           in     one-cycle start of an update
``cfg_slot_map[11:0]``  in     slots of grid points 3 to 0 (3 bits each), valid in cycle ``s``
``op_data[79:0]``       in     four operand entries, 20 bits each, lane 0 in bits 19:0
``wr_en``               in     write ``wr_data`` to ``wr_addr``
``wr_addr[8:0]``        in     SRAM word address
``wr_data[63:0]``       in     SRAM word
``res_valid``           out    a window's sum is on ``res_data``
``res_data[47:0]``      out    signed 48-bit sum of one row and grid point
``scan_en``             in     scan shift enable
``test_mode``           in     test mode
``scan_in``             in     scan chain input
``scan_out``            out    scan chain output
======================  =====  ============================================================

An update runs 336 steps ``n`` = 0 to 335, ordered as local row ``j`` (0 to
6), then grid point ``g`` (0 to 3), then group ``k`` (0 to 11), so
``n = 48j + 12g + k``. Window ``w = 4j + g`` covers steps ``12w`` to
``12w+11``.

=====================  ======================================================
Cycle                  Event at the tile's ports
=====================  ======================================================
``s``                  ``cmd_start`` high, ``cfg_slot_map`` valid
``s + 2 + n``          ``op_data`` holds entries ``4k`` to ``4k+3`` for step ``n``
``s + 18 + 12w``       ``res_valid`` high for one cycle, ``res_data`` holds window ``w``
                       until the next ``res_valid``
=====================  ======================================================

``wr_en``, ``wr_addr`` and ``wr_data`` are registered at the tile's edge and
written one cycle later. ``wr_en`` must be low in cycles ``s`` to ``s+335``,
while the update reads the SRAM, and ``cmd_start`` may come again only after
the last ``res_valid``.

12-slot derivative
------------------

Release 1.6 adds a derivative whose tiles hold twelve grid-point slots
instead of six, so that the fabric can load the grid points of the next
crossings well ahead while four slots stay in use. Its top is
``ssc_top_12slot``, with the same ports as ``ssc_top``, and its tile is
``ssc_tile_12slot``, with one 1,024x64 SRAM, since twelve slots of 84 words
take 1,008 words. The function is release 1.4's, map re-send included, with
the changes in this section. The derivative runs ``clk`` at 115 MHz
(8.695 ns) only: the 1,024x64 SRAM's read does not fit the 135 MHz grade's
7.407 ns period. Formats, latency, occupancy, the error mask,
the map re-send, the in-use rules and the resets are unchanged.

The slot fields of the slot refill and of the map write each gain one bit,
which is reserved in release 1.4:

======  ================  ===========================================================
Bits    Field             Meaning
======  ================  ===========================================================
55:52   slot              slot refill: slot number 0 to 11
15:12   slot3             map write: slot of grid point 3
11:8    slot2             map write: slot of grid point 2
7:4     slot1             map write: slot of grid point 1
3:0     slot0             map write: slot of grid point 0
======  ================  ===========================================================

Every other field and reserved bit is as in section Refill stream and
packets, and bits 3:0 of an error clear are still its mask.

Slot codes 6 to 11 are slots. Codes 12 to 15 in a slot refill or a map write
set flag 1 (range) and drop the packet, as tile codes 6 and 7 do, so a slot
refill is in range when its tile is below 6 and its slot below 12. A map
write is valid when its four slots are distinct, each is below 12, and each
is valid and not stale in all six tiles. A re-send compares all four bits of
each slot field. Payload word ``p`` of slot ``s`` goes to word address
``84*s + p``, which reaches 1,007 with word 83 of slot 11. Addresses 1,008
to 1,023 are never written or read.

The decoder keeps a valid bit and a stale bit for every slot of every tile,
6x12 of each, and the rules of section Slots, maps and validity apply to
each of them.

A fabric that uses only slots 0 to 5 and sends the reserved bits as zero
sees release 1.4's behaviour. Bit 55 of a refill header and bits 15, 11, 7
and 3 of a map write are ignored by release 1.4 but name other slots here,
and slot codes 6 and 7 no longer set flag 1.

With the next grid points loaded ahead, a crossing is often a map write
alone. It acts within the bound of section Slots, maps and validity, 7 cycles
of ``clk`` after its transfer at the port when no other word waits ahead of
it in the refill FIFO, so it must be taken at the port at least 7 cycles of
``clk`` before the crossing sample's first weight word is accepted. A map
write that comes later can lose to the weight word. When it loses, the
crossing sample and every later sample on that bank blend the old grid points
with the new weights, and each later map write into the bank is dropped with
flag 2 while the samples keep selecting it.

Two tile ports grow. Every other tile port and the timing of section Tile
ports are unchanged.

======================  =====  ============================================================
Port                    Dir    Function
======================  =====  ============================================================
``cfg_slot_map[15:0]``  in     slots of grid points 3 to 0, 4 bits each (grid point ``g`` in
                               bits ``4g+3`` to ``4g``), valid in cycle ``s``
``wr_addr[9:0]``        in     SRAM word address, 0 to 1,007
======================  =====  ============================================================

The tile's ``rst_n`` is the output of the top's compute reset synchronizer.
It falls at any time, rises just after a rising edge of ``clk``, and is low
at two rising edges of ``clk`` at least. ``cmd_start`` comes from a
sequencer register on the same reset and is low while ``rst_n`` is low. With
``test_mode`` low, the tile's datapath clock passes the edges that end
cycles ``s`` to ``s+341`` of an update, 342 in all, and no edge while the
tile is idle or in reset. The results depend only on the edges from the end
of ``s+2`` on, and an edge passed beyond these changes no port of the tile.
It is seen only in power.

For example, the header ``14B0000000000000`` starts a refill of slot 11 in
tile 4: type 1 in bits 63:60, tile 4 in bits 58:56 and slot 11 (binary 1011)
in bits 55:52. Its 84 payload words go to word addresses 924 to 1,007 of
tile 4's SRAM. The last of them, at address 1,007, holds columns 44 to 47 of
local row 6, which is global row 40 (next state 28). Once slots 8 to 11 are
valid in all six tiles and bank B is not in use, the map write
``200100000000BA98`` sets bank B's map to slots 8, 9, 10 and 11 for grid
points 0 to 3. A sample on bank B then reads grid point 3 from addresses 924
to 1,007 of every tile. Release 1.4 would take the same map write as slots
0, 1, 2 and 3, because bits 15, 11, 7 and 3 are reserved there. The header
``14C0000000000000`` (slot 12) is dropped with flag 1.
