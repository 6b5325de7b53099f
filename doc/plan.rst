Bellingham-SSC plan
===================

Bellingham-SSC is the gain-scheduled state-space controller of the wafer-stage
motion controller. Every servo sample it takes 18 sensor readings and four
blend weights, builds a 48-entry operand vector from the sensors and its 30
states, and multiplies that vector by the 42x48 controller matrix of each of
the four grid points around the stage. The four results are blended with the
bilinear weights into 12 actuator commands and 30 next states. The engine runs
at 115 MHz on IHP SG13G2, and a sample arrives every 10 us.

The matrices live in six coefficient SRAMs, one per tile, and are reloaded
over a 64-bit refill stream on the fabric clock as the stage crosses grid
lines. What is seen at the ports, the number formats and the packet rules are
in the interface specification. This page explains how the engine is built
and how its sizes and budgets were found.

Levels and units
----------------

There are two levels. ``ssc_tile`` is hardened once and placed six times, and
``ssc_top`` holds the six tiles and all of the remaining logic.

=======================  ======  ==============================================================
Module                   Level   Function
=======================  ======  ==============================================================
``ssc_input_stage``      top     takes sensor and weight words, holds the double-buffered
                                 operand vector (2 x 48 x 20 bits) and weights (2 x 4 x 17 bits)
``ssc_broadcast``        top     sends four operand entries (80 bits) to all six tiles each cycle
``ssc_sequencer``        top     update start, buffer swap, tile commands, refill write-bus grant
``ssc_refill_fifo``      top     asynchronous FIFO from ``fabric_clk`` to ``clk``, 8 words of
                                 65 bits (data and ``refill_last``), and the fabric-side
                                 in-packet flag
``ssc_packet_decoder``   top     refill and configuration packets, the two slot-map banks, the
                                 valid and stale bits of the 36 slots, the error flags
``ssc_blend``            top     blend, round and saturate, state write-back, 12-word actuator
                                 FIFO
``ssc_feeder``           tile    walks the update's steps and addresses the SRAM
``ssc_sram``             tile    wrapper of ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``ssc_lane``             tile    one signed 16x20 multiplier to a registered carry-save pair
``ssc_reduce``           tile    3:2 tree over the lanes and a carry-propagate add
``ssc_accumulator``      tile    48-bit saturating accumulator with row clear, result register
``ssc_clock_gate``       both    wrapper of ``sg13g2_slgcp_1``
``ssc_sync``             both    multi-flop synchronizer for a level
``ssc_reset_sync``       both    reset synchronizer, bypassed in test mode
=======================  ======  ==============================================================

The tile has one sizing parameter, ``LANES``. The requirements allow 2 to 4,
but only 4 meets the latency bound. The actuator rows alone take 8 windows of
``48/LANES`` cycles, which is 96 cycles at 4 lanes and already 128 at 3 (see
Latency). ``LANES`` therefore stays at 4. If trial synthesis comes out far
from the estimates of 14,000 instances per tile and 16,000 in the top's own
logic, we correct the planned sizes in Floorplan below and leave the design
alone.

Arithmetic and schedule
-----------------------

The formats and the exact arithmetic are given in the interface specification
(sections Number formats and Arithmetic). In short, a 16x20 product is exact in
36 bits, the tile adds four of them per cycle and accumulates in 48 bits with
saturation after every step, and the blend adds four 48x17 products exactly
before rounding to 20 bits.

Rows are interleaved over the tiles. Tile ``t`` holds global rows ``6j + t``
for local rows ``j`` = 0 to 6. Local rows 0 and 1 of the six tiles are
therefore the 12 actuator rows. For example, tile 4 holds rows 4,
10, 16, 22, 28, 34 and 40, which are commands 4 and 10 and states 4, 10, 16,
22 and 28.

All six tiles run the same step order in lockstep with the broadcast, one
column group of four entries per cycle::

    for j in 0..6:            local row
      for g in 0..3:          grid point
        for k in 0..11:       column group, entries 4k to 4k+3
          acc = sat48((k == 0 ? 0 : acc) + sum over lanes i of c[4k+i] * x[4k+i])

One row and grid point is a window of 12 cycles. The 7 x 4 = 28 windows make
336 cycles an update (1,344 cycles divided by 4 lanes). A sample period at
100 kHz is 1,150 cycles of ``clk``, so the update leaves about 800 cycles a
sample for refill writes.

Because all tiles present the same window at the same time, the broadcast
needs only one operand stream. Every cycle it sends entries ``4k`` to
``4k+3`` of the active buffer, and the tiles differ only in the coefficients
that their SRAMs supply.

The blend takes the four windows of a row (one per grid point) as they come,
multiplies each by its weight and adds it to the row's running sum. The six
tiles finish a window in the same cycle, so the blend takes their results one
after another through a 6:1 select. With 12 cycles between windows there is
time for all six. Next states are written back into the fill buffer, which
becomes the active buffer at the next start.

Latency
-------

The latency is counted from the cycle ``c0`` in which the last sensor word is
accepted, with the weights already in, the previous sample finished,
``act_ready`` high and the map of the sample's bank ready. The last command is command 11, which is global row 11,
local row 1 of tile 5, and so comes from window 7 (local row 1, grid point 3).

In the table, the event of cycle ``cN`` is the logic that works in that cycle
and is registered at its end. The tile's steps follow the interface
specification (section Tile ports, with ``s`` = c1).

=========  ===================  ===================================================================
Cycle      Unit                 Event
=========  ===================  ===================================================================
c0         input stage          last sensor word accepted
c1         sequencer            start registered, buffers swapped, ``cmd_start`` and
                                ``cfg_slot_map`` at the tiles
c2         feeder               first SRAM address at the SRAM from the feeder's address register
c3         SRAM, lanes          SRAM read into the coefficient registers, ``op_data`` of step 0
                                into the operand registers
c4         lanes                16x20 multiply to carry-save pairs
c5         reduction            3:2 tree and carry-propagate add to one 38-bit sum
c6         accumulator          first accumulate (step 0 of window 0)
c101       accumulator          last accumulate of window 7 (step 95)
c102       accumulator          window end, the sum moves into the tile's result register
c103       tile ports, blend    ``res_valid`` high with window 7, the blend's 6:1 select register
                                takes tile 0's result (command 6)
c104       blend                48x17 multiply, first stage (two partial products on the halves
                                of the weight)
c105       blend                second stage, merged with the add into the row's running sum
c106       blend                round and saturate, command 6 written into the actuator FIFO
c107       ports                command 6 presented on ``act_data``
c112       ports                command 11 presented (tile 5 is five cycles behind tile 0)
+1         sequencer            allowance for a start that meets a word on the write bus
=========  ===================  ===================================================================

The blend's cycles (c103 to c112) are read from its RTL and are to be
confirmed by the testbench's latency figure. The count is then 112 cycles, or
113 with the allowance, against the bound of 120. Any stage added on this
path must be paid for by removing another, because the bound comes from the
servo's phase budget and the actuator rows cannot absorb extra stages.

The general form is ``5 + 8 x 48/LANES + 11 + 1`` cycles. The 8 windows of the
actuator rows dominate, which is why ``LANES`` cannot drop below 4.

An update starts when the fill buffer holds 18 sensor words and four weights,
the previous update has written back all 30 states, the actuator FIFO is empty
and the map of the sample's bank is ready. The update has priority over
refill writes, and the refill write bus is one register deep. The sequencer
decides the start in c0 and withdraws the write-bus grant in any cycle in
which every other start condition holds and one more word can complete the
sample. No new word enters the bus in the start cycle, and a word already on
it reaches the SRAM in c1, one cycle before the first read. The start is
therefore not delayed, and we keep the cycle in the count only as an
allowance until the testbench has measured it. The grant is never withdrawn
while a start waits only for a ready map, because the refill that makes the
map ready needs the bus.

The occupancy of a sample runs from its last input word to the rise of
``sens_ready`` for the next sample, when samples come back to back. Window 27
presents its results in c343 and the last state is written back in c352. The
waiting sample starts in c353 and ``sens_ready`` rises in c354, two cycles
after the write-back. That makes an occupancy of 354 cycles against the 1,150
of a sample period.

Memories and refill
-------------------

Each tile's SRAM (512 words of 64 bits) holds six slots of 84 words, one slot
per grid point that the tile may need. Word address ``84s + 12j + k`` holds
slot ``s``, local row ``j`` and column group ``k``, and bits ``16i+15`` to
``16i`` are the coefficient for lane ``i`` (column ``4k + i``). Words 504 to
511 are not used. For example, slot 2, local row 3, group 5 is word
``168 + 36 + 5 = 209``.

Four slots are in use at a time and two can be refilled. The slot map of a
bank gives the slot of each grid point, and each sample picks one of the two
banks with ``wgt_bank``. The switch to new grid points is therefore tied to
the weights that belong to them, and the model can follow it sample by sample.
The rules that decide when a slot or bank is in use, and what makes a map
ready, are in the interface specification (section Slots, maps and validity).

The SRAM has one port. The feeder reads one word a cycle during an update, and
the decoder writes one word a cycle on a write bus shared by the six tiles, but
only while the sequencer grants the bus. Reads and writes therefore cannot
meet at the port.

The refill capacity is set by the fabric, which delivers at most one word
every 16 ns. The bus is closed for about 340 cycles of each sample, so::

    words a sample = (1,150 - 340) x 8.695 ns / 16 ns = about 440

plus the 8 words that wait in the FIFO. A normal grid crossing refills two
slots in every tile and writes one map, which is ``6 x 2 x 85 + 1 = 1,021``
words, or about 2.3 sample periods. The fabric must therefore begin the
refills for a crossing at least three sample periods before the crossing
sample, and the workload sizes its crossing rate from this.

Clocks, modes and resets
------------------------

==============  ================  ==========  ========  ========  ==========================================
Clock           Port              Function    Shift     Capture   Domain
==============  ================  ==========  ========  ========  ==========================================
``clk``         ``clk``           8.695 ns    40 ns     40 ns     everything but the FIFO's write side
``fabric_clk``  ``fabric_clk``    16.0 ns     40 ns     40 ns     FIFO write side, ``refill_ready``
==============  ================  ==========  ========  ========  ==========================================

The two clocks are asynchronous. There are three modes. In ``func`` the
clocks run at their functional periods and ``scan_en`` and ``test_mode`` are
low. In ``shift`` both are high and both clocks run at 25 MHz. In
``capture`` ``scan_en`` is low and ``test_mode`` high, and the tester pulses
one of the two clocks at a time at 25 MHz. ``test_mode`` opens every clock
gate through its test enable and passes both raw resets straight to the
registers, which gives the tester direct control of clocks and resets. The
135 MHz grade runs ``clk`` at 7.407 ns in ``func`` (section Speed grades).

Timing is signed off at the slow corner (1.08 V, 125 C) and the fast corner
(1.32 V). The cell library's fast corner is characterized at -40 C and the
SRAM's at -55 C, and we pair the two. Setup uncertainty is 3% of each period
(0.261 ns on ``clk``, 0.48 ns on ``fabric_clk``, 1.2 ns in shift) and hold
uncertainty is 50 ps, with 5% OCV on cells and nets.

Both resets are active low, asserted asynchronously and released through a
reset synchronizer in the domain that they reset. What each reset clears, and the
minimum lengths, are in the interface specification (section Resets). The
table lists every crossing.

=============================================  ==================================================  ======
Crossing                                       Scheme                                              Stages
=============================================  ==================================================  ======
refill words, ``fabric_clk`` to ``clk``        asynchronous FIFO, Gray-coded pointers, write        3
                                               pointer into ``clk``
FIFO read pointer, ``clk`` to ``fabric_clk``   Gray-coded pointer synchronizer                      2
``rst_n`` release in ``clk``                   reset synchronizer                                   2
``rst_n`` into the fabric domain               reset synchronizer in ``fabric_clk``, clears the     2
                                               FIFO write side at once and releases it
``rst_n`` assertion into ``refill_ready``      taken as data at the next ``fabric_clk`` edge by     1
                                               ``refill_ready`` and ``write_side_up``, which
                                               settle before the fabric and the in-packet flag
                                               sample them
``fabric_rst_n`` release in ``fabric_clk``     reset synchronizer                                   2
``fabric_rst_n`` assertion into ``clk``        level synchronizer, clears the FIFO read side and    2
                                               the decoder's packet state synchronously
=============================================  ==================================================  ======

The write pointer gets three stages on purpose. A fabric reset clears the
pointer at once, and its level reaches the read side through two flops. With
one stage more on the pointer, the read side is always cleared before it can
see the cleared pointer. It cannot take a falling pointer for new words and
replay old ones.

The fabric side keeps its in-packet flag in the fabric domain, reset only by
``fabric_rst_n``. After a compute reset alone it decides whether the rest of
a packet is discarded, so it must count exactly the words that the fabric
counts. The fabric's register samples ``refill_ready`` with the port's full
8.0 ns budget, and a ready that fell between edges would be seen high by the
fabric and low by the flag. ``refill_ready`` and the write side's up flag
(``write_side_up``) are therefore reset only by ``fabric_rst_n``, and take the
compute reset's assertion as data at the next ``fabric_clk`` edge, from the
write side's reset synchronizer, which clears the write side itself at once.
A word taken at that edge is counted on both sides and dropped, since the
pointer that would pass it on is held in reset.

When ``rst_n`` falls within the setup and hold window of that edge, the two
flops can go metastable. ``refill_ready`` then has the slack of its output
path to settle before the fabric samples it (4.1 to 6.9 ns at the slow corner
over the products, run 048), and ``write_side_up`` and the in-packet flag have a
whole cycle. That is a single-stage synchronizer with several nanoseconds of
settling time. The timer sees the path as a ``fabric_clk`` path from the
synchronizer's output, and the reason of the sign-off setup's reset entry
states what holds at the assertion. The change is made by an ECO on every
product (section The ready-edge ECO).

Scan
----

Scan is full mux-D scan with ``sg13g2_sdfrbpq_1`` and its relatives. It is
inserted after the floorplan and stitched by location after the first global
placement. Each clock domain has separate chains, and each tile has one chain
on its scan ports, which keeps one tile abstract for all six.

=========  ==============  ========================================================  ==============
Chains     Clock           Flops                                                     Length
=========  ==============  ========================================================  ==============
0 to 5     ``clk``         tile ``t`` is chain ``t``                                 about 700
6 to 10    ``clk``         the top's ``clk``-domain flops, by location along         about 590 each
                           the spine
11         ``fabric_clk``  FIFO storage, write pointer, read-pointer synchronizer,   about 540
                           fabric-side flags
=========  ==============  ========================================================  ==============

The lengths are estimates. The tile's count comes from its registers (80
operand, 64 coefficient, 304 in the lanes' carry-save pairs, 38 in the
reduction, 96 in the accumulator and result, 74 in the write register and
about 45 in the feeder). The top's comes from its estimate of about 3,500
flops. At 40 ns a load of the longest chain takes about 28 us.

No chain ends on a synchronizer's first stage. That flop should drive only
its second stage and one short scan hop, not the long wire to a ``scan_out``
pin, to keep its resolution time. The scan ports are on the south
edge beside the clock pin.

Clock gating
------------

All gates are ``ssc_clock_gate`` instances, and ``test_mode`` opens them
through the cell's test enable.

=========================  ====================================================================
Gated registers            Open while
=========================  ====================================================================
operand buffers            the buffer is the fill buffer and takes a sensor word or a state
weight buffers             the buffer is the fill buffer and takes a weight word
tile datapath              ``cmd_start``, and the tile is busy until its last window end
tile write register        ``wr_en``
blend, FIFO and decoder    the group's own load enable (section Power, from release 1.3)
=========================  ====================================================================

In scan capture ``test_mode`` holds every gate open, so scan patterns do not
observe the gates' enables. The testbench covers them by the results, and the
project's gate checkers count the edges that each gate passes.

A tile's datapath runs about 343 cycles of the 1,150 in a sample period and
is idle for the other 70% or so. Its coefficient registers are behind the gate
while the SRAM is on the free-running clock. The gate makes the registers'
clock later than the SRAM's, which is the safe direction for the SRAM read,
and the clock tree must not make it earlier.

Floorplan
---------

The top is twice as wide as it is high. The six tiles stand in two rows of
three, with a horizontal spine between the rows that holds all of the top's
own logic. Data flows west to east along the spine::

              +--------------------------------------------------------------+
              |  north margin       refill pins                              |
              |    +---------------+ || +---------------+    +---------------+
              |    |    tile, MX   | || |    tile, MX   |    |    tile, MX   |
              |    +---------------+ vv +---------------+    +---------------+
         west | input stage, sequencer   FIFO read, decoder           blend  | east
              |    +---------------+    +---------------+    +---------------+
              |    |    tile, R0   |    |    tile, R0   |    |    tile, R0   |
              +----+---------------+----+---------------+----+---------------+
              clk, scan pins

The input stage and sequencer sit at the spine's west end beside the sensor
and weight pins, the blend at its east end beside the actuator pins, and the
FIFO read side and decoder in the middle. The broadcast and the refill write
bus run east along the spine, the results reach the blend over a distributed
6:1 select, and the state write-back runs west. Every tile has its pins on the
edge that faces the spine. The lower row is placed R0 and the upper row MX, so
one tile abstract serves both.

Plain channels between tile columns are 30 um wide or just under. A west
margin of the same width carries the clock trunk from the southwest corner up
to the spine, and a north margin of 30 um gathers the refill pins, which enter
the spine down the channel between the upper tiles of columns 0 and 1. That
channel has 62 tracks on each of Metal2 and Metal4 for about 70 signals. The
FIFO write side sits at the foot of the channel, and ``fabric_clk`` comes down
the same way.

Top pins
~~~~~~~~

The sensor, weight and ``rst_n`` pins are placed on the spine's stretch of the
west edge, and the actuator and ``stat_error`` pins on its stretch of the east
edge. No input or output has to cross a tile. The refill pins, ``fabric_clk``
and ``fabric_rst_n`` are on the north edge above the channel between columns
0 and 1. ``clk`` is at the southwest corner, and the scan pins are on the
south edge next to it.

Inside a tile
~~~~~~~~~~~~~

The SRAM lies along the tile's outer edge, centred, oriented MX in the tile's
frame so that its pins face the logic. Its pins are spread along its 784 um
pin edge. The 16 ``A_DOUT`` bits of a lane lie in a group about 170 um wide
(lane 0 from x = 11 um, lane 3 to x = 774 um in the SRAM's frame), each beside
its ``A_DIN`` bit, and the address, clock and control pins are in the middle
(x = 376 to 408 um).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Tile pins, on the spine-facing edge
     - Position
   * - ``op_data`` and ``wr_data`` of lane ``i``
     - above lane ``i``
   * - ``clk``, ``rst_n``, ``cmd_start``, ``cfg_slot_map``, ``wr_en``, ``wr_addr``
     - middle, above the SRAM's control pins
   * - ``res_valid``, ``res_data``
     - middle, above the accumulator
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - middle

The four lanes stand side by side, each under its coefficient bits and its
operand pins. The reduction tree and accumulator sit in the middle above the
SRAM's control pins, and each coefficient register stands within a few tens
of microns of its ``A_DOUT`` pins.

Sizes
~~~~~

The sizes follow from the synthesized areas, so we keep the inputs in one
table and derive the rest. The first estimates (14,000 instances and
161,500 um2 a tile, 16,000 instances and 300,000 um2 in the top's own logic)
were replaced by the trial synthesis (runs 001 and 002), and the growth by
the one measured on the routed tile (run 007). The instance counts of the
final layout are compared with the specification's estimates at the end of
this section.

==========  ===============================================  ==================  ==================
Symbol      Input                                            First estimate      Trial synthesis
==========  ===============================================  ==================  ==================
A_cells     synthesized cell area of one tile                161,500 um2         119,342 um2
                                                                                 (9,825 cells)
A_top       synthesized cell area of the top's own logic     300,000 um2         339,102 um2
                                                                                 (20,611 cells)
g           growth from scan and from the clock tree and     1.3                 1.17, measured
            repair, synthesized to routed cell area                              on the routed tile
A_sram      SRAM outline, 784.48 x 191.34 um                 150,102 um2         150,102 um2
U_tile      utilization of the tile's core                   0.58                0.58
W_tile      tile width, the one free choice (see below)      990 um              910 um
c           channel between tile columns                     30 um               30 um
m           west margin and north margin of the top          30 um               30 um
==========  ===============================================  ==================  ==================

The tile's core is inset from its outline by 10 sites (4.8 um) at the east
and west and by one row (3.78 um) at the north and south, and it is sized in
whole sites of 0.48 um and whole rows of 3.78 um. The tile columns are
snapped down to the track grid, so the channels come out just under 30 um,
and the upper tile row is snapped up to the row grid, so the north margin
does too. The top's own logic grows more than a tile from synthesis to
routing (``g_top``, 1.28 on the routed top of run 012, where scan, the
trunk's pad buffers and the buffering of the long spine wires add more than
in a tile). With the trial figures the tile and the top come out as::

    A_core  = (g x A_cells + A_sram) / U_tile          = (139,630 + 150,102) / 0.58  = 499,538 um2
    W_core  = W_tile - 2 x 4.8, down to whole sites    = 900.00 um
    H_core  = A_core / W_core, up to whole rows        = 147 rows                    = 555.66 um
    W_tile  = W_core + 2 x 4.8                         = 909.60 um
    H_tile  = H_core + 2 x 3.78                        = 563.22 um
    W_top   = m + 3 x W_tile + 2 x c                   = 30 + 2,728.80 + 60          = 2,818.80 um
    H_top   = W_top / 2                                = 1,409.40 um
    S       = H_top - m_north - 2 x H_tile             = 1,409.40 - 29.70 - 1,126.44 = 253.26 um
    U       = g_top x A_top / (S x W_top)              = 434,863 / 713,889           = 61%

==================  ==========================  ==========================================
Item                Size                        Check
==================  ==========================  ==========================================
tile                909.60 x 563.22 um          core 900.00 x 555.66 um, 58.0% routed
top                 2,818.80 x 1,409.40 um      2:1, 3.97 mm2
spine               2,818.80 x 253.26 um        61%, the tiles' density and 3 points
channels, margins   29.76 um (west, channels),  the requirement's limit of 30 um
                    29.70 um (north),
                    0.72 um (east)
==================  ==========================  ==========================================

``W_tile`` is the only free choice. A wider tile makes the top wider, and
with the 2:1 outline also taller, while the tile itself gets shorter. The
spine therefore grows with the tile's width. The first pass through layout
used 990 um, which left the spine at 28% and 15% of the die without cells
(runs 007 to 010). At 910 um the spine is at 61%, close to the tiles' own
58%, and the die is 3.97 mm2 instead of 4.68 mm2. The farthest lane's
operand pins come about 200 um closer to the input stage as well. At 61%
the global route leaves a few hundred gcell edges over their adjusted
capacity along the spine, all with free tracks, and the router finishes
clean (runs 011 and 012). A still narrower tile would push the spine past
the tiles' density for a die saving of about 0.5% per 5 um, so we stop at
910 um. A wider tile of 915 um, which would bring the spine to 57%, already
breaks the outline goal of 4.0 mm2.

Inside the tile, the SRAM takes 784 of the 910 um width and 191 of the
563 um height. A keep-out halo of 10 um around its west, east and north sides
keeps cells off its pin edge. That leaves about 48 um at each end beside the
halo and a band of about 355 um for the logic.

The specification estimates about 14,000 instances a tile and about 16,000
in the top's own logic, about 100,000 in all. The released layout (run 014)
has 92,275 placed instances. The tile has four lanes, the most that the
specification accepts, and still comes out 21% below its estimate, while the
top's own logic comes out 63% above it.

=================  ==========  =================  ============  ==========
Level              Estimate    Synthesized,       Placed,       Placed
                               run 014            run 014       against
                                                                estimate
=================  ==========  =================  ============  ==========
tile, each         14,000      9,824              11,043        -21%
top's own logic    16,000      20,605             26,017        +63%
whole block        100,000     79,549             92,275        -8%
=================  ==========  =================  ============  ==========

The counts are standard cells without fillers. They leave out the tile's
SRAM and the top's six tiles, and the placed counts include tie cells,
antenna diodes and the clock and repair buffers. Sign-off's
``placed_cells`` counts in the same way, and the README and the run records
use it for every placed count. From release 1.4 the spare cells and their
tie cells are given apart (section Spare cells and metal-only ECO): the
release 1.4 tile at 115 MHz has 11,291 placed cells, of which 192 spares
and 64 ties, and the top 26,984, of which 432 spares and 144 ties. In the next table each
synthesized cell is counted in the unit whose registers it feeds, and a cell
that feeds several units is counted as shared.

=====  ==========================================================  =======
Level  Unit                                                        Cells
=====  ==========================================================  =======
tile   four lanes, with operand and coefficient registers          7,443
tile   reduction tree and carry-propagate add                      1,226
tile   accumulator and result register                             671
tile   write registers of the SRAM port                            227
tile   feeder                                                      220
tile   SRAM inputs, clock gate, shared                             37
top    blend, with the actuator FIFO                               7,743
top    operand and weight double buffers                           7,324
top    refill FIFO                                                 1,872
top    broadcast                                                   1,815
top    packet decoder                                              1,558
top    sequencer, input control, reset synchronizer, clock gates   137
top    shared, scan outputs                                        156
=====  ==========================================================  =======

Layout removes the buffers of synthesis and adds its own cells. The counts
come from the synthesized netlists and the final DEFs of run 014.

======================================  ========  ========
Cells                                   Tile      Top
======================================  ========  ========
synthesized                             9,824     20,605
synthesis buffers and ties, remapping   -223      -2,188
repair buffers and inverters            +608      +4,642
clock tree                              +140      +865
tie cells                               +310      +516
port buffers                            +221      +158
hold buffers                            +161      0
antenna diodes                          +2        +1,419
placed                                  11,043    26,017
======================================  ========  ========

The tile is smaller than estimated because its datapath maps to few cells.
Each lane forms the Baugh-Wooley partial products of its 16x20 multiply and
reduces them with 3:2 compressors to a registered carry-save pair, so no lane
has a carry-propagate adder of its own. A lane with its operand and
coefficient registers comes to about 1,860 cells. The tile holds only 670
flops on a die 0.91 mm wide, so layout adds just 12%. Of its 310 tie
cells, 207 hold the SRAM's constant pins and 102 the reset pins of the 623
flops without reset.

The top's own logic is already 29% over the estimate after synthesis. The
operand and weight double buffers are 2,056 flops (2 x 48 x 20 and
2 x 4 x 17 bits), and their write selects and enables take 5,268 more
cells, so the buffers alone are almost half the estimate. The blend is
about as large, and about half of it (3,706 cells) is the first stage of its
48x17 multiply with the product registers. Layout then adds 26%, for these
reasons:

* Repair puts in 4,642 buffers and inverters. Of these, 827 fan ``scan_en``
  out to the 3,846 scan flops and the tiles, and 626 drive the buses and
  controls into the tile pins along the 2.8 mm spine. Another 993 buffer
  wide fan-outs inside the blend, and 911 those of the double buffers and
  their sensor and weight inputs.
* The clock tree takes 865 cells for the 3,846 flops spread along the spine.
* 1,419 antenna diodes are placed, 1,327 of them at the tiles' edges,
  because the tile abstract carries no antenna data.
* 516 tie cells hold the reset pins of the 3,565 flops without reset, at
  most eight pins each.

Timing budgets
--------------

==================================  ============================================================
Path                                Budget at the slow corner
==================================  ============================================================
SRAM read                           clock to ``A_DOUT`` is 6.42 to 6.66 ns in Liberty, about
                                    6.9 ns with OCV. ``8.695 - 0.261 - 6.9`` less the setup
                                    leaves about 1.2 ns for wire and skew. Only the
                                    coefficient register may follow the SRAM
accumulate loop                     48-bit add, saturation and row clear in one cycle, about
                                    4 ns with a scan flop at each end
broadcast                           source register at the spine's west end to the farthest
                                    lane's operand register, about 2.9 mm of buffered wire
                                    (about 1.6 ns), in one cycle
refill input                        ``16 - 8.0 - 0.48 = 7.5`` ns from the north pins to the
                                    FIFO write register
sensor and weight inputs            ``8.695 - 3.5 - 0.261 = 4.9`` ns from pin to first register
actuator outputs                    ``8.695 - 3.9 - 0.261 = 4.5`` ns from last register to pin
tile inputs                         input delay 3.0 ns, which leaves 5.4 ns inside the tile
tile outputs                        output delay 3.5 ns, which leaves 4.9 ns inside the tile
==================================  ============================================================

Every port budget counts from the clock arrival at one register of its
level, the one nearest the mean arrival over that level's own registers at
the corner, which the constraints take as their reference, and not from the
clock pin. The clock insertion is therefore not part of any budget above.
The chip clocks its neighbours at the top's balance point (below), and the
top balances each tile's clock pin against the tile's insertion delay, so a
tile's registers are clocked with the top's. The top's port budgets are
listed in the integration notes (section Ports and budgets).

Balance point
~~~~~~~~~~~~~

The balance point of a clock is the arrival of the top's reference register
for that clock, counted from the clock pin, at one corner. Sign-off picks the
register in a session of its own at each corner, so each product, grade and
corner has its own. The hand-off constraints are written the same way, one
file for each mode and corner, and name the register that the budgets count
from. The flat timing check reads those files, and the integration notes
give the balance points in a table (section Clocks). A chip that clocks its
neighbour registers at the balance point, with its own 5% OCV on the
neighbours' branch, gives the ports exactly the budgets that the block was
signed off to.

We take sign-off's reference because sign-off holds every port to it. The
flat check used to take the mean over the registers of both levels, which
the tiles' later registers pull toward the tiles' insertion, and no sign-off
run held the ports to that figure (it read the row's flat setup at
115 MHz 0.092 ns below sign-off's). The latest arrival at any register,
which a chip might take as the block's insertion delay, lies 0.02 to
0.34 ns after the balance point, and a chip that clocks its neighbours
there takes that much from every input's budget.

The Liberty views do not carry the balance point. Their
``min_clock_tree_path`` and ``max_clock_tree_path`` give the earliest and
latest arrival over the top's own registers without OCV, so a tree builder
that balances the block by those values clocks the neighbours up to about
0.25 ns away from the balance point. A chip's tree builder must be given the
balance point itself, as the insertion delay of the block's clock pin.

Sign-off times an output against the reference register's own arrival,
and the path's launch register shares the trunk from the clock pin with that
register. The timer takes the OCV of the shared part off the check (clock
reconvergence pessimism, 0.167 ns on ``act_data[4]`` of the row at
135 MHz). A chip clocks the neighbour from a branch of its own tree and
cannot give that credit. The inputs get none in sign-off either, because
the timer does not apply it to an input delay. The row at 135 MHz had
outputs that met sign-off only with the credit, so the ECO stage of the row
also times every output against a virtual clock at the slow corner's early
balance point, which shares no path with the block's tree, and repairs it to
the stage's margin of 0.07 ns. The chip-level timing run (``make
chip-timing``) holds every product's views to the balance point in each mode
at both corners.
The accumulate loop is the one path that cannot be pipelined without changing
the arithmetic. We took the carry-propagate add of the tree out of it (it is
done in the reduction stage), so only the 48-bit add, the saturation and the
row clear select remain in the loop.

The tile's port budgets come from the top floorplan. An ``op_data`` bit leaves
the top's source flop at the west end of the spine and crosses up to about
2.9 mm of buffered spine wire (about 1.6 ns) to the farthest tile. With the
flop's clock-to-output and the skew shares below, it arrives at about 2.4 ns.
The tile's inputs get an input delay of 3.0 ns, which keeps some margin. A
result leaves the tile's result register, which is close to its pins, and
crosses up to about 2 mm and the distributed select to the blend's select
register. That side gets 3.5 ns as the tile's output delay. The tile's part
of either path has few logic levels, and the rest of the period is ample for
it.

The ports are constrained with the following drivers and loads.

============  ========================  =========================
Level         Driver on every input     Load on every output
============  ========================  =========================
``ssc_top``   ``sg13g2_buf_4``          10 fF
``ssc_tile``  ``sg13g2_buf_4``          20 fF
============  ========================  =========================

The tile's outputs get the larger load because they drive the first stretch
of spine wire before the top's first buffer.

Clock tree
~~~~~~~~~~

``clk`` enters at the southwest corner. Its trunk runs up the west margin to
the spine and east along it to the top's registers and the six tile clock
pins. The tile clock pins are balanced against the insertion delay inside a
tile, and the top's tree therefore reaches a tile pin earlier than the top's
registers. The insertion budget is 5.9 ns through the hierarchy, and we
expect about 2 ns of trunk and spine and 1.2 ns inside a tile.

The skew budget of 0.6 ns covers every register and SRAM of both levels. Each
level's sign-off sees only its own registers, and the budget is shared out as
follows.

==========================================  ==========
Share                                       Skew
==========================================  ==========
inside a tile                               0.25 ns
over the top's own registers                0.25 ns
matching the six tile clock pins            0.1 ns
==========================================  ==========

The flat timing script checks the whole across the hierarchy. ``fabric_clk``
comes down the refill channel to the FIFO write side on a separate tree.

Speed grades
------------

The block is built in two speed grades from the same RTL, in the same
outline, with the same pins and bump array at both levels. The 115 MHz grade
(8.695 ns) is release 1.0. The 135 MHz grade (7.407 ns) serves a stage whose
servo gains phase margin from a shorter delay: its 112 cycles of latency take
830 ns instead of 974 ns. Everything but the compute period stays as it is:
``fabric_clk`` at 16 ns, shift at 40 ns, the port budgets, hold at the fast
corner, the clock tree limits, IR drop and the cycle counts. The setup
uncertainty stays at 0.261 ns, which is more than 3% of 7.407 ns. The
crossing and reset bounds of the constraints follow the compute period.

``make GRADE=135`` selects the faster grade. Its layouts are built under
``build/grade135``, and its sign-off runs are variants of the same
configurations (``ssc_tile-135`` and ``ssc_top-135``), with a goal that
proves the period. These settings differ between the grades:

=================================  ===============  ======================================
Setting                            115 MHz          135 MHz
=================================  ===============  ======================================
SRAM clock lead in the tile        0.1 ns           0.2 ns
tile core rows                     from the area    147, as in 1.0
top pins                           pin placer       1.0's positions, from its pin list
control nets to the tiles          repair alone     a buffer chain per net (below)
port buffers                       where placed     at their pins
tile clock taps                    pad, tap size    pad and tap size trimmed together
=================================  ===============  ======================================

The last four came out of the closure (runs 016 to 018): the pin placer
follows the cells, the repair after the tree undid the chains until they
were kept from it, a port buffer placed deep in the spine made the hand-off
models 0.21 ns pessimistic, and a pad alone left the tile clock pins 0.107 ns
apart against their share of 0.1 ns.

Budgets at 7.407 ns
~~~~~~~~~~~~~~~~~~~

==================================  ============================================================
Path                                Budget at the slow corner, 135 MHz
==================================  ============================================================
SRAM read                           clock to ``A_DOUT`` 6.78 ns with the late derate, 0.34 ns
                                    setup of the scan flop and 0.261 ns uncertainty leave
                                    0.03 ns, so the SRAM must be clocked ahead of the
                                    coefficient register
accumulate loop                     48-bit add, saturation and row clear, 7.15 ns with the
                                    uncertainty
sensor and weight inputs            ``7.407 - 3.5 - 0.261 = 3.65`` ns from pin to first register
actuator outputs                    ``7.407 - 3.9 - 0.261 = 3.25`` ns from last register to pin
refill input                        7.5 ns as before, on ``fabric_clk``
tile inputs                         input delay 3.0 ns, which leaves 4.15 ns inside the tile
tile outputs                        output delay 3.5 ns, which leaves 3.65 ns inside the tile
crossings, raw reset inputs         bounded to 7.407 ns; the synchronized releases keep
                                    their recovery and removal checks
==================================  ============================================================

Paths at 7.407 ns on the 1.0 floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We placed both levels of the 1.0 floorplan with the 1.0 settings at 7.407 ns
and classed the worst 50 setup paths of each (``make paths``, run 015). The
tile was read after placement with ideal clocks, and the top after global
routing with the tree built. The worst 50 of the tile are all SRAM reads,
so the table also gives the worst of each other class among its 400 worst.

==========================  =====  ============  =========================================
Class                       Paths  Worst slack   Where
==========================  =====  ============  =========================================
tile: SRAM read             50     +0.02 ns      ``A_DOUT`` to the lane's coefficient register
tile: inputs                0      +0.21 ns      ``cmd_start`` to the feeder's read address
tile: reduction tree        0      +0.31 ns      lane sum register to the 38-bit add
tile: accumulate loop       0      +0.48 ns      feeder's row clear to the accumulator
top: blend                  30     +0.37 ns      weight select to the 48x17 product
top: control fan-out        6      +0.70 ns      ``u_sequencer.cmd_start`` to a tile pin
top: outputs                12     +0.87 ns      actuator FIFO read pointer to ``act_data``
top: inputs, other          2      +0.93 ns      ``sens_valid`` to the buffer enable
==========================  =====  ============  =========================================

The broadcast, the refill bus and the results to the blend are not among the
worst 50, and neither are the resets. At placement, before the tree, the top
also showed ``scan_out[7]`` at -0.06 ns: chain 7 ends at the blend's read
pointer at the east end, 3.4 mm of wire from its pin, and ``scan_out`` keeps
the edge budget of 3.9 ns in the functional mode. Repair closed it by the
tree. So the SRAM read is the only path that the layout alone cannot close,
and the accumulate loop keeps about 0.5 ns.

Plan of fixes
~~~~~~~~~~~~~

* SRAM read. The tile's tree clocks the SRAM 0.2 ns ahead of the registers
  that take its read data, at the slow corner. The lead is built from clock
  buffers, so it shrinks to about half at the fast corner. The SRAM's
  address, data and enable inputs lose the lead, and they had more than
  3 ns. Hold into the SRAM gains it, and hold from ``A_DOUT`` loses it
  against a clock-to-output of more than 2 ns at the fast corner. The lead
  is skew like any other: the SRAM's clock pin counts at its real arrival
  in the tile's share of 0.25 ns and in the total of 0.6 ns, and that bounds
  the lead. The tile's registers spread by about 0.05 ns in 1.0, so a lead
  of 0.2 ns keeps the tile within its share. The flat timing check also
  reports the lead as built. The clock-to-output of 6.78 ns holds for the
  SRAM's clock slew of about 0.1 ns and a light load, and the sign-off run
  of the routed tile gives the real margin.
* Control fan-out. ``cmd_start``, the twelve slot-map bits, the tiles'
  synchronized reset and the test pins each reach a pin of all six tiles.
  At 1.0 repair drove them with ``sg13g2_buf_1`` buffers at up to 1 ns of
  slew. In the 135 MHz grade, ``flow/ssc_top/control_nets.tcl`` finds these
  nets by their tile pins before repair. It moves each tile pin back to its
  net's driver (or to a port's buffer), deletes the repeaters of placement
  that then drive nothing, and builds one chain a net from the driver west
  to east: an ``sg13g2_buf_8`` at each tile column, midway between the lower
  and the upper tile's pin. Each buffer drives its column's two pins and the
  next column's buffer, about 900 um of spine wire. The net's other loads
  (the top's reset and scan pins, the clock gates' test pins) stay on the
  driver and are buffered by the repair that follows, which may also resize
  the chain but finds no limit broken on it. The tiles' input budget of
  3.0 ns then holds, with 4.15 ns inside the tile for the feeder's address
  select.
* Blend, outputs and inputs. These are repaired by the flow and keep
  0.37 ns or more at global routing. No change.
* Accumulate loop. It cannot be pipelined, and it keeps about 0.5 ns.
* The RTL is not changed, so the model, the latency of 112 cycles and the
  testbench stay exactly as released. The sign-off runs of the 135 MHz
  grade run every test case at 7.407 ns and take the power from its
  workload. The cases pace samples in compute cycles (1,150 a sample), so
  at 7.407 ns a sample comes every 8.5 us (117 kHz), and the power of the
  135 MHz grade is an upper bound for 100 kHz.
* The grade has its own views (``build/grade135/handoff``), and the
  integration notes list what differs (section Speed grades).

The 115 MHz grade keeps its lead of 0.1 ns and its repair of the control
nets, as in release 1.0. Since release 1.3 both grades' tiles keep release
1.0's 147 rows (``TILE_ROWS``), because the clock gates' enables would have
given the 115 MHz tile one row more from its area.

Error-mask ECO
--------------

Release 1.2 adds a mask to the error clear (interface specification, section
Errors). Chip integration has built its floorplan on the outline, pins and
bumps of releases 1.0 and 1.1, and the change sits in the top's packet
decoder alone, so it is made as a functional ECO on the routed, signed-off
top of each grade. The tile is not touched, and the ECO's top is built on
the released tile views. Release 1.3 has the change in its RTL, so the ECO's
patches and make rules (``make eco-sources``, ``make final-eco``) stand at
release 1.2's commit ``dcff23b`` only.

The change
~~~~~~~~~~

An error clear with header bits 3:0 nonzero clears only the flags that they
select, and a mask of zero clears all four as before. The decoder's header
register already holds header bits 2:0 in ``header_map[2:0]``, but bit 3 is
held by no register. A new flip-flop would be a new sink on the clock tree
and a new cell in a scan chain, so the ECO keeps bit 3 in ``header_bank``
instead. Only a map write reads the bank, so an error-clear header loads bit
3 there and every other header still loads bit 48. The registers whose next
state changes are therefore:

======================  =========================================================
Register                New next state
======================  =========================================================
``stat_error[3:0]``     ``stat_error & ~mask`` on an accepted error clear, where
                        ``mask`` is ``{header_bank, header_map[2:0]}``, or 0xF when
                        that is zero. Otherwise as released
``header_bank``         header bit 3 for an error-clear header, bit 48 for others
======================  =========================================================

No register is added or removed. The decoder takes a packet's words in
this order, at most one word a cycle:

=====================  ========================  =========================================
Cycle                  Decoder state             What happens at the end of the cycle
=====================  ========================  =========================================
c                      ``WAIT_HEADER``           the header word leaves the FIFO and loads
                                                 the header register
c + 1                  ``CHECK_HEADER``          the header's checks set its flag, or it
                                                 takes effect: an error clear clears the
                                                 masked flags here
c + 2 on               ``PAYLOAD`` or ``DROP``   a refill's payload words, or the rest of
                                                 a dropped packet, one a granted cycle. A
                                                 wrong length sets flag 0 in the cycle in
                                                 which the deciding word leaves the FIFO
after the last word    ``WAIT_HEADER``           the next header can be taken
=====================  ========================  =========================================

A packet's flag is therefore set at the latest in the cycle in which its
last word leaves the FIFO, and the next header is checked two cycles later
at the earliest. The header register is loaded only in ``WAIT_HEADER``, so
an error clear is checked with its own mask, and no flag of another packet
can be set in the cycle in which the clear acts. That gives the stream
order of the specification without further logic. For example, a short
refill whose last word leaves the FIFO in cycle 10 sets flag 0 at the end
of cycle 10, and an error clear right behind it is taken in cycle 11 and
clears the flag at the end of cycle 12.

The patches (RTL, model and testbench with its new case) are in
``eco/error_mask/``. ``make eco-sources`` applies them to a copy of the
released files under ``build/error_mask``, and the ECO's model, testbench,
synthesis and sign-off read that copy.

Size of the change
~~~~~~~~~~~~~~~~~~

The ECO copies the full fan-in cone of each changed register from the
patched synthesis, back to the registers that feed it. The cone holds the
header checks, the banks-in-use logic and the FIFO's read multiplexer for
the header bits, which the released netlist shares with other registers and
so keeps. The trial synthesis of each grade with the released settings gave
these cones:

=======================================  ============  ============
Item                                     115 MHz       135 MHz
=======================================  ============  ============
changed registers                        5             5
cells in the cones                       340           362
registers at the cone inputs             227           227
cells that drive only the old cones      16            15
new loads over the fanout limit of 8     17            11
=======================================  ============  ============

The ECO's own targets follow from that for each grade: at most 400 cells
added at 115 MHz and 410 at 135 MHz (the cone and one buffer for each leaf
net over its fanout limit, with a 10% margin), at most 20 removed, and at
most 900 nets rerouted (the cone's own nets, the 227 leaf nets and the
neighbours that the router moves). Sign-off counts them on the routed
databases. Because the whole cone is copied, the FIFO's read multiplexer
for the header bits is duplicated, and its storage registers and read
pointer take the extra loads.

Steps
~~~~~

The ECO is one script for both grades (``eco/functional.tcl``), run by
``make final-eco`` on the grade's released top.

#. Synthesize the patched RTL with the released script, settings and tile
   views.
#. Prove the released and the patched synthesis equal register by register.
   The registers that differ are the changed ones.
#. Write the fan-in cones of the changed registers from the patched
   netlist (``eco/cones.py``). Every cone input must be a register, which
   is matched in the database by name.
#. In the routed database, take out the filler cells, create the cone's
   cells and nets, connect the cone inputs to the registers' output nets,
   and move each changed register's data pin to its new cone.
#. Remove the cells that then drive nothing, following their inputs back.
#. Place the new cells at the mean of the pins that they connect to and
   legalize them with every released cell locked.
#. Destroy the wiring of every net whose pins changed and route those nets
   again (incremental global route, then detailed route).
#. Extract, report the paths through the new cells and the electrical
   limits, and repair only what the change broke: slew, capacitance and
   fanout where a limit is now missed (the new loads put some leaf nets
   over the fanout limit of 8), setup or hold where they fail, and antennas
   on the rerouted nets. The released cells stay locked through the repair
   as well.
#. Put the fillers back, then run the released final steps and the GDS
   merge.

The block has no spare cells, so the ECO is not a metal-only change. The new
cells sit in the spine beside the decoder, and the top's GDS changes on
every layer, while its abstract stays the same.

What stays frozen
~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration holds the layout to its start, the released
routed top of the same grade:

=============  ======================================================
Kept           Except
=============  ======================================================
ports          none
pins           none
pin_order      none
outline        none
clock_tree     none, since no register is added
placement      the cells that the ECO removed, listed by
               ``make frozen-except`` from the ECO's report
=============  ======================================================

Its timing limits are those of the released top, with the 135 MHz grade's
period.

Power grid
----------

The static IR-drop limit of 3% per rail is shared between the levels, because
a tile cell sees the top's drop to the tile's supply pins plus the tile's own.
We give 1.0% to the tile and 2.0% to the top.

Inside the tile, the standard cells get Metal1 rails, Metal4 straps run
vertically over the logic, and Metal5 straps run horizontally across the whole
tile. The Metal5 straps cross the SRAM's vertical Metal4 supply pins and
connect to them there. The Metal5 straps are also the tile's supply pins in
its abstract. The tile routes signals on Metal1 to Metal4 only.

At the top, TopMetal1 (vertical) and TopMetal2 (horizontal) carry power only.
Over each tile a macro grid connects TopMetal1 down to the tile's Metal5
straps. Because TopMetal1 runs vertically, it crosses the Metal5 straps of an
R0 tile and of an MX tile alike. Over the spine and channels, the Metal1 rails
connect to TopMetal1 through via stacks. The chip's bumps feed the grid on
TopMetal2.

The TopMetal2 straps are 10 um wide and alternate VSS and VDD every 30 um
(VSS centred at y = 18.78 um + 60k, VDD at 48.78 um + 60k). The bumps form a
regular array with a pitch of 180 um for each rail. VDD bumps sit on every
third VDD strap from y = 108.78 um, at x = 90 um and every 180 um after it.
VSS bumps sit on every third VSS strap from y = 198.78 um, at x = 180 um and
every 180 um after it. The two rails are therefore staggered by 90 um in
both directions. On the 2,818.80 x 1,409.40 um die that gives 128 VDD
bumps (8 rows of 16) and 105 VSS bumps (7 rows of 15), which
``flow/ssc_top/bumps.tcl`` writes into the top's sign-off configuration
(``make bumps``). Inside the array no point is more than about 130 um in a
straight line, or 180 um along the straps, from a bump of its own rail. The
corners are farther, up to 268 um from a VSS bump at the southwest corner,
where only the clock trunk and the margin lie. Every tile lies under about 15
bumps of each rail, so most of the drop stays in the via stacks and inside
the tiles rather than in TopMetal1 and TopMetal2. Sign-off takes these
positions as the feed points of its IR analysis. With the workload's
39.6 mW (26.7 mW of it in the six tiles) it reads a drop of 0.109%
(1.31 mV) at the top, against the top's share of 2.0% (run 012).

TopMetal2 lines wider than 5 um must keep 5 um apart where they run side by
side for more than 50 um (the kit's rule TM2.bR). This applies to straps and
rings alike, and the grid's widths and pitches are chosen for it. It is
measured on the final layout.

Antennas across the tile edge
-----------------------------

The tile's abstract carries no antenna values, so a top net that ends on a
tile's input, or a tile net that the top's wire joins, can break the antenna
rule in the merged GDS while the layout flow's own check passes. Sign-off's
antenna check does not see these nets either, and the kit's antenna deck
passes most of them, because it lets a net that holds any diffusion, a
driver's drain included, carry the protected ratio of its rule Ant.e even
where only a higher metal joins that diffusion. ``make strict-antenna``
therefore runs a stricter copy of the kit's deck, made from the installed
deck at run time, on the shipped top's GDS with the tiles and their SRAMs
merged in. The copy counts each metal's area on a gate unless a diffusion is
already joined at that metal, which is what the wafer sees while that metal
is etched.

Every gate is held to a cumulative metal-to-gate area ratio of 200, the
kit's Ant.b, and every via stack to the kit's Ant.d of 20. Ratios up to 220
are sometimes let stand with this deck, but we know of no reason for that
margin, and the specification allows no DRC waiver on IHP, so the check
keeps the kit's values. ``make test-strict-antenna`` shows the check failing
on a 500 um Metal2 wire to an inverter's input whose driver only Metal3
joins, which the kit's own deck passes.

Power
-----

Release 1.2 spends 39.7 mW on the sustained workload at 115 MHz and 43.6 mW
at 135 MHz (typical corner, 100 kHz and 117 kHz samples, run 021). The engine
computes in 354 of the 1,150 cycles of a sample, yet most registers of the
top's blend, refill FIFO and decoder, and each tile's refill write register,
are clocked in every cycle and hold their value in nearly all of them.
Release 1.3 puts those groups behind clock gates that open only when the
group loads. The function and the cycle timing stay as in release 1.2, and so
do the outline, pins and bumps.

Release 1.3 is a new build of both levels in both grades, not an ECO. The
error mask of release 1.2 now stands in the RTL, and the whole flow runs from
synthesis, with each grade's own settings (the SRAM clock lead, the control
nets' repair and the trimmed tile taps of the 135 MHz grade). The pins come
from the released pin script, so the abstracts stay those of release 1.2.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The sign-off power check of run 021 gives, at 115 MHz (run 022 has both
grades and the measured activity):

=====================================  ===========  =========  =======  =======
Part                                   Clock tree   Registers  Logic    SRAM
=====================================  ===========  =========  =======  =======
one tile (4.45 mW, six of them)        0.89         1.66       1.18     0.72
top's own logic (13.0 mW)              4.57         6.89       1.51     --
=====================================  ===========  =========  =======  =======

The register groups that matter are these. A register that is clocked but
holds its value costs about 2 uW at 62.5 MHz and 4 uW at 115 MHz.

====================================  =====  ========  ==========================================
Group                                 Flops  mW        Takes a new value
====================================  =====  ========  ==========================================
``u_blend.ring``                      402    1.78      6 cycles of each 12-cycle window, 168 a sample
``u_refill_fifo.word_data``, last     520    1.14      once for each refill word, 1 in 8 per word
``u_blend.fifo_word``                 240    0.92      12 pushes a sample
``u_broadcast.op_data``               80     0.44      every cycle of an update
``u_packet_decoder.wr_data``, addr    73     0.36      once for each payload word
``u_blend.product_low``, high         113    0.51      168 cycles a sample
``u_blend.select_data``, weight       65     0.28      168 and 28 cycles a sample
decoder slot, map and ready state     110    0.50      a header check or a refill's end
``u_blend.state_index``, data         25     0.10      30 cycles a sample
decoder header                        24     0.10      once for each header
tile ``write_data``, addr (each)      73     0.33      once for each word written to that tile
tile feeder (each)                    45     0.20      342 cycles a sample (the update), not gated
====================================  =====  ========  ==========================================

Gates and enables
~~~~~~~~~~~~~~~~~

Every gate is an ``ssc_clock_gate`` with ``test_mode`` on its test enable.
Each gated group keeps its load enable in the RTL as well, so the gate only
removes edges in which the group would hold its value, and a gate that opened
too often would cost power but not change a result. The enable of each gate
is exactly the group's load condition, or a condition that includes it.

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 20 38

   * - Gate
     - Clock
     - Flops
     - Enable
     - Why it covers every load
   * - ``u_blend.u_select_gate``
     - ``clk``
     - 65
     - ``res_valid`` or a pick bit
     - ``select_data`` loads on the same term, and ``select_weight`` on ``res_valid``, which is part of it
   * - ``u_blend.u_product_gate``
     - ``clk``
     - 113
     - ``select_valid``
     - the products' own load enable
   * - ``u_blend.u_ring_gate``
     - ``clk``
     - 402
     - ``multiply_valid``
     - the ring's own load enable
   * - ``u_blend.u_state_gate``
     - ``clk``
     - 25
     - a state result
     - the state register's own load enable
   * - ``u_blend.u_fifo_gate``
     - ``clk``
     - 240
     - ``push``
     - each word loads on ``push`` and its index, so one gate serves all twelve
   * - ``u_packet_decoder.u_header_gate``
     - ``clk``
     - 24
     - a header taken in ``WAIT_HEADER``
     - the header register's own load enable
   * - ``u_packet_decoder.u_bus_gate``
     - ``clk``
     - 73
     - ``payload_take``
     - ``wr_data`` and ``wr_addr`` load on it. ``wr_en`` stays on ``clk``, because it must fall in the cycle after each word
   * - ``u_packet_decoder.u_slot_gate``
     - ``clk``
     - 110
     - ``checking`` or ``refill_done``
     - the next slot, map and ready state differs from the present one only under a header check (``header_accept``, ``stale_set``) or with ``refill_done``, and ``map_ready`` is a function of that state
   * - ``u_refill_fifo.g_word[w].u_word_gate``
     - ``fabric_clk``
     - 65 each
     - ``push`` to word ``w``
     - each word's own write enable
   * - tile ``u_write_gate``
     - ``clk``
     - 73
     - ``wr_en``
     - the write register's own load enable

The decoder's three gates are also open while ``rst_n`` is low. Their
registers have an asynchronous reset, which acts in silicon whatever the
clock does. A simulator applies it only when it sees ``rst_n`` fall or at a
clock edge with ``rst_n`` low, and a run that starts with the reset
synchronizer's output already low sees no fall. With the gates closed in
reset, the slot and map state then kept its random start, and the first
update could start on a map that was never written. The other gated groups
either have no reset or are reloaded before they are read.

Not gated:

* ``u_broadcast.op_data`` (0.44 mW). It loads in every cycle of an update, so
  a gate would save only its clock power outside updates, about 0.25 mW. Its
  80 source registers start the broadcast, which has the least slack at the
  top, and a gated branch would add the gate's delay and its own skew there.
* The counters and flags of the sequencer, the blend, the decoder and the
  FIFO's pointers (about 150 flops, 0.5 mW in all). Most of them change in
  most cycles of an update or a refill, and a gate for each would cost about
  as much as it saved.
* The tile's feeder (45 flops, 0.20 mW). Behind the datapath gate it would
  save about 0.14 mW a tile, but its registers then see no clock edge in
  reset, and the tile's gate checker holds that gate closed in reset.
  A run that starts with the reset already low then left the feeder at its
  random start and the tiles out of step.
* The tile's lanes, reduction and accumulator, which are already gated, and
  the SRAM, whose Liberty gives no power for a clock edge with ``A_MEN`` low.

Operand isolation is not needed. The blend's multipliers and adder, the
tiles' lanes and the write-bus fan-out all take their operands from gated
registers, so their inputs hold still outside the cycles that use them. The
FIFO's read multiplexer and the 6:1 result select see changes only when a
word is written or a window ends.

Timing of the enables
~~~~~~~~~~~~~~~~~~~~~

A gate latches its enable while the clock is low and must have it before the
rising edge at the gate, which comes earlier than at the registers behind it
by the gate and its tree, about 0.4 ns at the top and 1 ns in a tile. Every
enable but three comes from registers in the same unit through a few gates.
The three, with what is left for them after the setup uncertainty and the
gate's early clock:

==================================  =========================================  ========  ========
Enable                              From                                       115 MHz   135 MHz
==================================  =========================================  ========  ========
``res_valid`` at the select gate    tile 0's result flag, about 2.3 mm west    3.1 ns    3.1 ns
                                    (the tile's output budget of 3.5 ns)
``wr_en`` at a tile's write gate    the tile port, input delay 3.0 ns          4.4 ns    3.1 ns
``refill_valid`` at a word gate     the pin, input delay 8.0 ns of 16 ns       7.1 ns    7.1 ns
==================================  =========================================  ========  ========

``res_valid`` still drives the select registers' own load enables as it did in
release 1.2, and now the gate as well.

The clock tree after gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's trunk is as in release 1.0: ``sg13g2_buf_16`` repeaters at most
800 um apart up the west margin and along the spine on Metal4 and Metal5,
and a binary tree from the column node nearest the middle of the die to
eight register taps (``sg13g2_buf_8``), one per eighth of the spine. The
operand buffers' two gates, with 960 registers each, keep their taps on the
tree's root (``TOP_GATE_ROOT_SINKS`` = 500). Every other gate gets a tap of
its own at the node of the slice that it stands in, so the blend's five gates
hang from the east slices' nodes rather than from 1.4 mm wires to the root.
The tree builder then makes a tree of ``sg13g2_buf`` cells with at most 8
sinks a leaf below each gate and each register tap, and the balancing step
pads every branch to the latest one, as before. Below a closed gate the whole
branch stops, so the saving covers the branch's buffers as well as its
registers.

``fabric_clk`` keeps its line down the refill channel to the FIFO's write
side, where it now ends in two taps side by side, one for the write side's
registers and one for the eight word gates, each gate with a small tree of
its own. The balancing step pads the registers' tap to the gated branch, so
that the refill stream's port registers stay within the port skew of 0.5 ns. Inside a tile, the tree builder makes one tree from the clock pin
with the two gates as branches, as it did with one.

Estimated saving
~~~~~~~~~~~~~~~~

Each estimate is the group's clock and register power in run 021 times the
share of cycles in which its gate stays closed, with the branch's leaf
buffers at about 3 uW each. At 115 MHz:

=====================================  ============  ========
Change                                 Saving (mW)   Where
=====================================  ============  ========
ring, products, select, state gates    2.2           top
actuator FIFO gate                     0.9           top
FIFO word gates                        1.0           top
decoder header, bus and slot gates     0.8           top
leaf buffers behind the top's gates    0.4           top
tile write gate                        1.8           tiles
leaf buffers behind the tiles' gates   0.15          tiles
new gates and taps                     -0.1          both
=====================================  ============  ========

That is about 7.2 mW, or 32.5 mW in all at 115 MHz against the goal of
33.7 mW, and about 8.5 mW, or 35.1 mW against 37.0 mW, at 135 MHz. The
registers' clock power scales with the clock, while the SRAM and most of the
datapath's logic scale with the work, so the saving is a little larger at
135 MHz.

Run 023 measured 29.35 mW at 115 MHz and 32.90 mW at 135 MHz, a saving of
10.3 and 10.7 mW. The estimate counted only the leaf buffers behind each
gate, while the whole branch below a closed gate stops, and the top's clock
tree alone fell by 1.6 mW.

Goals on two measures
~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check prices each state of an SRAM's clock in its Liberty
by the product of the separate duties of ``A_MEN``, ``A_REN`` and
``A_WEN``, as if they were independent. A read holds ``A_MEN`` and
``A_REN`` high together, so the check puts a 512x64 at 0.717 mW on the
workload where the energy of its counted accesses is 2.373 mW (design
review T1). We therefore state every power goal on two measures:

* Sign-off's measure is the ``power_mw`` figure of the top's sign-off run.
* The counted measure is that figure with each SRAM's sign-off figure
  replaced by its counted one, as ``make sram-power`` computes it from the
  enable states that a probe counts on the workload, edge by edge.

The goals of release 1.3 were set 15% below release 1.2 on sign-off's
measure, and they stand. The counted goals follow the same definitions on
the counted measure, with release 1.2 rebuilt from its release commit and
its SRAMs counted on its own workload (run 034). They are kept in
``checks/counted_power.toml``, which ``make sram-power`` reads.

==========================  ==========  ==========  =================================================
Top                         Sign-off    Counted     Definition of the counted goal
                            goal (mW)   goal (mW)
==========================  ==========  ==========  =================================================
two-row, 115 MHz            33.7        42.157      15% below release 1.2's 49.597 mW (39.662 mW
                                                    with six SRAMs counted at 2.373 mW, not 0.717)
two-row, 135 MHz            37.0        46.841      15% below release 1.2's 55.108 mW (43.616 mW
                                                    with six SRAMs counted at 2.716 mW, not 0.801)
row, 115 MHz                33.7        42.157      the two-row goal at 115 MHz
row, 135 MHz                37.0        46.841      the two-row goal at 135 MHz
12-slot, 115 MHz            34.5        46.992      the two-row goal at 115 MHz plus six times
                                                    3.179 less 2.373 mW, the counted 1024x64 on its
                                                    workload against the 512x64 on the two-row one
==========================  ==========  ==========  =================================================

A top that misses either goal stays in ``tb/pending`` with its figure and
cause, and its ``make signoff`` exits non-zero. The chip's power budget
should take the counted figure, which is the one that follows the SRAMs'
accesses. Sign-off's figure stays the signed-off one, since sign-off makes
it.

Spare cells and metal-only ECO
------------------------------

Chip integration wants later fixes to cost only metal masks. Release 1.2's
ECO added 357 cells and changed every mask (section Error-mask ECO), because
the block had no spare cells. From release 1.4 both levels carry clusters of
spare cells in their base layout, and the first change made on them is the
map re-send rule of the interface specification (section Errors): a map
write that repeats the valid map of its bank slot for slot is accepted, sets
no flag and changes nothing. It is made as a metal-only ECO on the routed
base top of each grade, with spares only, and that ECO's top ships.

Spare mix
~~~~~~~~~

The mix follows the cells that real fixes in this design have needed. Release
1.2's cone (run 020, 340 cells) was mostly AOI select logic, inverters,
buffers and NAND and NOR gates, with 18 XOR and XNOR gates. The re-send patch,
synthesized onto the spare types alone, is a 12-bit compare of the header's
map against the bank's map: 14 AOI22, 12 XNOR, 4 inverters, 3 buffers, 8 NAND
and NOR gates and one multiplexer. Each cluster therefore holds:

=========================  =====  ==========================================
Cell                       Count  Use
=========================  =====  ==========================================
``sg13g2_a22oi_1``         3      selects and compares (22% of 1.2's cone)
``sg13g2_xnor2_1``         3      compares
``sg13g2_xor2_1``          1      compares, parity
``sg13g2_inv_1``           2      polarity (21% of 1.2's cone)
``sg13g2_nand2_1``,        2, 1   small gates
``sg13g2_nor2_1``
``sg13g2_nand3_1``,        1, 1   wider gates
``sg13g2_nor3_1``
``sg13g2_nand4_1``,        1, 1   reduction of compares
``sg13g2_nor4_1``
``sg13g2_a21oi_1``,        1, 1   enables and conditional holds
``sg13g2_o21ai_1``
``sg13g2_mux2_1``          1      hold or load a register
``sg13g2_buf_2``           1      long wires and fanout repair
``sg13g2_dlygate4sd3_1``   1      hold repair
``sg13g2_antennanp``       2      antenna repair of the ECO's new wires
``sg13g2_sdfrbpq_1``       1      a new state bit, scan flop like every other
=========================  =====  ==========================================

That is 24 spares a cluster: 21 gates (225 um2), two diodes (11 um2) and one
scan flop (64 um2). Their 59 inputs take eight tie cells (58 um2), so a
cluster takes 357 um2.

Where they stand
~~~~~~~~~~~~~~~~

``flow/spares.tcl`` runs after global placement, once the scan chains are
stitched. It finds the logic band as the widest stretch of the core's height
that no macro covers (the band above the SRAM in a tile, the spine between
the tile rows at the top) and puts the clusters on a grid over it. It takes
the number of grid rows that needs the fewest clusters while every point of
the band stays within 150 um of a cluster's centre:

=========  ======================  ========  ===========  ==========  ========  =====
Level      Band                    Grid      Pitch        Farthest    Spares    Ties
                                                          point
=========  ======================  ========  ===========  ==========  ========  =====
tile       900 x 355 um            2 x 4     225 x 177    143 um      192       64
top        2,819 x 253 um          1 x 18    157 x 253    149 um      432       144
=========  ======================  ========  ===========  ==========  ========  =====

The whole block holds 6 x 192 + 432 = 1,584 spares and 528 tie cells.

The cells of a cluster start in three rows around the grid point, and the
detailed placer legalizes them with the rest of the design. The spares are
1.8% of the tile's 10,965 placed cells of release 1.3 and 1.6% of the top's
26,260, and the tie cells add 0.6% and 0.5%. Every cell count in this plan,
the README and the run records gives the spares and their ties apart from
the function's cells. Until an ECO uses them they serve no function, which
is the one exception to the rule that every cell serves the function.

How they are tied and kept
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare input is tied low by an ``sg13g2_tielo`` of at most eight loads,
eight a cluster, which keeps the fanout limit. Outputs stay open. The gates,
diodes and ties are marked dont_touch, so repair, resizing and the tree
builder leave them alone, and with constant inputs they carry no timing
path. A diode on a tie net is harmless, and an ECO moves it onto the net that
it must protect.

The spare flop's clock pin is on ``clk``, so that an ECO that uses it changes
no clock wiring above the flop's own leaf net. The tree builder stops on a
register that it may not touch, so the flop is left free, and it becomes a
sink of the nearest leaf buffer like any other register. Its data, scan data,
scan enable and reset pins are tied low, so it sits in reset and its output
stays low. The flops are on no scan chain, since a spare has no function to
test, and the scan check counts them apart (8 in each tile and 18 in the
top). An ECO that gives one a function also links it into the nearest chain
in metal: it cuts one hop of that chain and routes the scan data and scan
enable to the flop.

Their cost
~~~~~~~~~~

=======================  ==============================================================
Item                     Cost
=======================  ==============================================================
tile utilization         2,858 um2 of spares and ties, 0.57 points of the 500,094 um2
                         core. The tile keeps 147 rows and release 1.3's outline, so
                         its utilization with spares is release 1.3's plus that, and
                         the floorplan check, which reads the placed layout, counts
                         the spares in it
top                      6,432 um2 in the spine, 0.9 points of its 61%
outlines, pins, LEFs     unchanged from release 1.3, checked against the released
                         abstracts (``make check-released-views``)
power                    the 66 flops' clocks, 25.6 fJ a cycle each in reset at the
                         typical corner, 0.19 mW at 115 MHz and 0.23 mW at 135 MHz
                         before their leaf wires, and the leakage of 2,112 cells,
                         below 1 uW. Each grade stays inside its goal
=======================  ==============================================================

The map re-send ECO
~~~~~~~~~~~~~~~~~~~

The change sits in the decoder's header check. A map write whose bank has its
map-valid bit set and whose slots equal that map's gives neither flag 2 (in
use) nor flag 3 (map), so the registers whose next state changes are
``stat_error[2]`` and ``stat_error[3]`` and nothing else. An accepted
re-send writes the map and the valid bit with the values that they hold, and
a map write has ``refill_last`` on its header, so the map, the slot state,
``map_ready`` and the packet state keep their next state. For those two flag
bits the new next state is::

    resend = (header_type == 2) & map_valid[header_bank]
             & (header_map == (header_bank ? map_slots_b : map_slots_a))
    next   = resend ? stat_error : released next state

since the header checks give flags 0 and 1 ahead of flags 2 and 3, and an
error clear is no map write. Every input of ``resend`` is a register output
of the base top, found by the register's name.

The ECO is one scripted stage on each grade's routed base top:

#. Synthesize the patched RTL with the released script and settings. This
   netlist is the reference of sign-off's equivalence check.
#. Prove the base and the patched synthesis equal register by register. The
   registers that differ must be exactly the two flags, or the stage stops.
#. Synthesize the patch above (``eco/map_resend/patch.sv``) with every cell
   type but the spare types barred, and its paths held to 2 ns, so that the
   compare becomes a shallow tree. Trial synthesis gives 39 cells: 13
   ``a22oi`` that select the bank's map bit, 10 ``xnor2`` and 2 ``xor2``
   that compare it with the header's, 3 ``inv``, 3 ``nor2``, 2 ``nor3``, one
   ``nor4``, ``nand2``, ``nand3`` and ``nand4`` that reduce the compares with
   the type and valid terms, and 2 ``mux2`` that hold the flags.
#. Take for each patch cell the nearest free spare of its type to the mean
   of the pins that it connects to, in two passes, so that the cells deep in
   the patch follow their neighbours.
#. Take those spares off their tie nets, wire them as the patch, and move
   each flag's data pin from its released net to the patch's output. A tie
   cell left with no load keeps its place with its output open.
#. Keep the fanout limit of 8: a register output that the patch's loads take
   over the limit (``header_bank`` gets eight, ``header_map[5]`` already has
   eight) is split by a spare buffer near the register, which takes the
   patch's loads and, where the register still has too many, its nearest
   released loads.
#. Destroy the wires of every net whose pins changed and route them again:
   the patch's own nets (39), the register outputs that gain a load (45),
   the two released next-state nets, the buffers' nets and the tie nets of
   the used spares (up to 20), about 110 nets. In release 1.2 the router
   also moved neighbours, about 30% on top of the nets that it was given, so
   we expect about 140 nets and set the goal of ``nets_rerouted`` at 200.
#. Check antennas on the rerouted nets. A violation is repaired by moving the
   nearest free spare diode from its tie net onto the net and routing both
   again.
#. Extract and report the paths through the patch. Repair may only use
   further spares: no cell is added, removed, moved or resized, fillers
   included.
#. Run the released final steps and the GDS merge.

The decoder's header, map and valid registers stand within 100 um of each
other in the middle of the spine, between clusters 11, 12 and 13 of the 18,
and the flags' registers with them. The six clusters within 500 um hold 18
AOI22 and 18 XNOR2 gates, more than the patch needs. The longest path runs
from ``header_bank`` through the splitting buffer, two inverters, an AOI22,
an XNOR2, three reduction gates and the multiplexer's select to a flag: ten
stages after the register. At the slow corner with 5% OCV:

==============================================  ============  ============
Item                                            115 MHz       135 MHz
==============================================  ============  ============
period less uncertainty and setup (0.4 ns)      8.03 ns       6.75 ns
clock to output of the header register          0.8 ns        0.8 ns
later clock of the gated header register        0.3 ns        0.3 ns
ten stages at 0.45 ns on nets of 50 to 160 um   4.5 ns        4.5 ns
slack, estimated                                2.4 ns        1.1 ns
==============================================  ============  ============

A stage takes about 0.45 ns on a net within its own or the next cluster,
and about 1 to 2 ns on 500 um, where a NOR4 alone reaches 2.4 ns. The
assignment therefore has to keep the patch within about three clusters, and
the ECO script reports every path through it. The released next state only
passes one more multiplexer. No released gate loses its load, since the
released next-state net now feeds the multiplexer.

The new wires run on the routing layers, Metal2 to Metal5, with the spare
pins on Metal1, and no cell layer changes. The ECO's sign-off configuration
keeps ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree`` of the base top, holds the wires and vias of the grid's
layers (TopVia1 to TopMetal2, which sign-off's ``layers`` names as the
layers that must not change), and holds ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0. The masks
that do change are listed from a layer-by-layer comparison of the two GDS
files (``make eco-masks``).

Measured
~~~~~~~~

Runs 025 and 026 built the base with spares and the ECO at both grades.
The counts and the reach are as planned: 192 spares and 64 ties in each
tile, 432 and 144 in the top, every point of the band within 143 and 149 um
of a cluster. The tile's utilization with spares is 58.8% at 115 MHz and
58.5% at 135 MHz, against 58.0% and 57.8% in release 1.3. The spare flops
cost more than the estimate above: in a tile they stand away from the
lanes' registers, and the tree builder gave them 19 buffers, 0.20 to
0.23 mW a tile. The top's tree did not grow. The top's power is 30.94 and
34.55 mW, inside the goals of 33.7 and 37.0 mW.

The ECO used 39 patch cells and one to four spare buffers that split a
register output over the fanout limit, in five or six clusters next to the
decoder. No cell was added, removed, moved or resized, and sign-off counted
120 and 121 rerouted nets against the goal of 200. The patch path has
+1.970 ns at 115 MHz and +0.707 ns at 135 MHz, against the estimate of
1.1 ns, because the greedy choice put one XNOR three clusters from its
load. Metal1 to Metal5 and Via1 to Via4 change, and the cell layers and
TopVia1 to TopMetal2 do not: the incremental global route moves some
neighbours' wires, and held to Metal2 and Metal3 they broke the antenna
rule, so the ECO keeps every routing layer open.

The ready-edge ECO
~~~~~~~~~~~~~~~~~~

The change sits in the refill FIFO's write side (section Clocks, modes and
resets). In gates it is::

    refill_ready.D        = write_rst & ready_next
    write_side_up.D       = write_rst            (was tied high)
    RESET_B of both flops = packet_rst           (was write_rst)

where ``write_rst`` is the write side's reset synchronizer output,
``packet_rst`` the fabric reset synchronizer's output and ``ready_next`` the
released next state of ``refill_ready`` (the FIFO is not full). Every
product's top already has these registers and nets, so the change takes
one NAND2 and one inverter from the spares and moves four register pins.
That is too small for the map re-send's search for changed registers, so
the patch is written by hand (``eco/ready_edge/patch.tcl``): it names the
nets by the register pins that carry them in the start layout, the two
spares and the four pins. Sign-off's equivalence check proves the result
against the synthesis of the patched RTL, register by register, resets
included.

The ECO starts from each product's routed top: the map re-send ECO's two-row
top in both grades, the row top in both grades and the 12-slot top. One
script (``eco/ready_edge/eco.tcl``) takes the free NAND2 and inverter
nearest to the two registers, moves the pins, routes again the nets that
lost a pin (the ready's next-state net, the reset nets of the two flops,
their old tie net and the spares' tie net), repairs antennas with spare
diodes, and stops if any cell was added, removed, moved or resized or a net
went over eight loads. The new paths run from the write side's reset
synchronizer through the two spares to ``refill_ready`` within the FIFO's
corner of the spine, on the 16 ns ``fabric_clk``. The ECO's own targets
are no changed cell and at most 20 rerouted nets, against about ten
expected, and its sign-off configuration holds the start's cells, pins,
outline, clock tree and grid layers as the map re-send's does.

Measured
~~~~~~~~

In runs 047 and 048 the ECO took a NAND2 and an inverter within 10 um of
each other next to the FIFO on every top, and sign-off counted 7 to 9
rerouted nets. No cell changed and no spare diode was needed. Setup and
hold slack, power and every flat and chip-level figure stayed within
0.001 ns and 0.001 mW of the start layouts', except the ``fabric_clk``
insertion of the row at 135 MHz, which the rerouted nets' coupling moved by
3 to 4 ps. The ``refill_ready`` output
has 4.1 ns (12-slot) to 6.9 ns (row at 115 MHz) of slack at the slow
corner.


Row derivative
--------------

A second chip needs the engine in a strip along the die's edge, between its
sensor-interface and amplifier-interface blocks, at most 740 um high. The
two-row top is 1,409.40 um high and does not fit. Release 1.5 adds a second
top level for that chip, ``ssc_top_row``, at 115 MHz only. It places the
released 115 MHz tile six times in one row, with the spine along the row's
north side. It is built from the RTL with release 1.4's map re-send patch
applied, so its function is release 1.4's. The tile, the two-row top and its
ECO stay as released.

Outline
~~~~~~~

Every tile is placed R0 on the south edge with its pins up, as the lower row
of the two-row top is, so one tile abstract serves both products. The spine
runs along the north edge above the tiles. No wire runs down a channel in
the row, so the channels are 10 um wide, and the width that they give back
goes to the spine. The sizes use the symbols of section Sizes::

    W_row  = m + 6 x W_tile + 5 x c_row              = 30 + 5,457.60 + 50     = 5,537.60 um
    S_row  = 45 rows of 3.78 um                                               =   170.10 um
    H_row  = H_tile + S_row + one row at the north edge = 563.22 + 170.10 + 3.78 = 737.10 um
    A_row  = W_row x H_row                                                    = 4.082 mm2
    U_row  = (g_top x A_top + A_spares) / (S_row x W_row)
                                 = (434,863 + 8,211) / 941,946                =    47%

==================  ==========================  ==========================================
Item                Size                        Check
==================  ==========================  ==========================================
top                 5,537.60 x 737.10 um        at most 740 um high, 4.08 mm2 against the
                                                goal of 4.15 mm2
spine               5,537.60 x 170.10 um        47% with the growth of run 012 and the
                                                spares
west margin         29.76 um                    the requirement's limit of 30 um
channels            9.60 um                     the same limit
east margin         2.24 um
south margin        0 um                        the tiles stand on the edge
==================  ==========================  ==========================================

The columns are snapped to the track grid as in the two-row top, so the west
margin comes out at 29.76 um and the channels at 9.60 um. The height limit
allows 45 spine rows and no more. The spine's density is not what sets its
height. Its horizontal tracks do, because every long net of the top runs
along it. At the cut beside the middle of the row we count about 360 long
nets: the broadcast out of its register (80) and the operand select into it
(80), the write bus (74), the tiles' controls (16), the results toward the
blend (49), the state write-back (26), the weights toward the blend (17) and
the scan and test wires (about 16). The spine has 405 tracks on each of
Metal3 and Metal5, so these nets take 44% of the 810 before any local net,
against about 27% in the two-row spine. Global routing of the first
placement is the test, and the spine takes every row that the height limit
allows.

Which side, and what crosses the row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine runs on the north side because the refill stream, ``fabric_clk``
and ``fabric_rst_n`` enter on the north edge, and there they land directly on
the spine. The sensor, weight and ``rst_n`` pins go on the west edge at the
spine's height (y = 563 to 733 um), and the actuator and ``stat_error`` pins
on the east edge at the same height, beside the units that use them. With the
spine on the south side instead, the 69 refill pins would have to cross the
tile row down a channel.

The scan and test pins go on the north edge beside the refill pins, above
the middle of the row, and not on the south edge as in the two-row top.
From there each tile's chain and the test controls run at most 2.3 mm to
their tiles, and none of them climbs the west margin. Only ``clk`` crosses
the row. It enters at the southwest corner and its trunk climbs the west
margin, 29.76 um wide and 563 um high, to the spine. The margin has 62
tracks on each of Metal2 and Metal4, less about 13 a layer under the via
stack of one TopMetal1 strap, and its soft blockage keeps the placer's cells
out of it.

Units along the spine
~~~~~~~~~~~~~~~~~~~~~

The pins pull the input stage west and the blend east, and the refill pins
pull the FIFO and the decoder to the middle. The extents below follow from
the units' synthesized areas (section Sizes) at the spine's density. A
driver whose net spans all six tiles has the same wire length anywhere along
the row, so the placer alone would leave it beside its inputs. The cells
that drive every tile or take every tile's results are therefore held at
their place during global placement (``flow/ssc_top_row/anchors.tcl``) and
let go for repair and legalization:

* at the middle of the row: the compute reset synchronizer ``u_rst_sync``,
  the sequencer's ``cmd_start`` and ``cfg_slot_map`` registers and the 80
  broadcast registers ``u_broadcast.op_data``;
* at the blend's west end, 0.6 of the width (x = 3,320 um): the blend's
  result select registers ``select_data`` and ``select_valid`` and their
  clock gate ``u_select_gate``. The weight register ``select_weight`` that
  loads beside them takes no tile output and stays with the multiply.

==========================================  ==================  ========================================
Unit                                        Along the row       Reason
==========================================  ==================  ========================================
input stage, operand and weight buffers     x = 0 to 2,300 um   sensor and weight pins on the west edge,
                                                                2,056 flops and their selects
sequencer commands, broadcast registers,    x = 2,700 to        held there, they drive all six tiles
reset synchronizer                          2,850 um
FIFO, decoder                               middle              refill pins above, write bus to all tiles
blend, actuator FIFO                        x = 3,300 to        actuator pins on the east edge, its
                                            5,537 um            result select held at its west end
spare clusters                              whole spine         within 150 um of every point
==========================================  ==================  ========================================

The estimates below take 0.55 ns a millimetre of buffered Metal4 and Metal5
wire at the slow corner with 5% OCV, the figure of section Timing budgets
(2.9 mm in about 1.6 ns), and 0.45 ns of clock to output for a scan flop.
As in that section, the skew shares of the top's registers and the tile
pins (0.35 ns) are added to each arrival at a tile, and 0.18 ns of clock
OCV between a top register and a tile register below the middle node. The
tile's port budgets stand as released: its inputs must arrive within 3.0 ns
of the clock, and the top has 3.5 ns outside the tile for each of its
outputs. The farthest tile pin is 2.3 mm from the middle of the row.

==========================================  =================================================  =========
Path                                        Estimate at the slow corner                        Margin
==========================================  =================================================  =========
broadcast, middle to the farthest lane      0.45 + 2.7 mm x 0.55 + 0.35 + 0.18 = 2.5 ns        +0.5 ns
                                            arrival against the tile's 3.0 ns
broadcast, if its register stood at the     0.45 + 5.3 mm x 0.55 + 0.53 = 3.9 ns arrival       -0.9 ns
west end
operand buffers to the broadcast register   0.45 + 24:1 select 1.2 + 1.5 mm x 0.55 = 2.5 ns    +5.7 ns
                                            in 8.2 ns
sequencer commands and tile reset, middle   0.45 + 2.3 mm x 0.55 + 0.53 = 2.2 ns arrival,      +0.8 ns
to the farthest tile                        one chain of ``sg13g2_buf_8`` on each side
results, tile 0 to the select at            2.8 mm x 0.55 + 6:1 select 0.5 + 0.53 = 2.6 ns     +0.9 ns
x = 3,320 um                                of the top's 3.5 ns
``res_valid``, tile 0 to the select gate    2.8 mm x 0.55 + OR 0.15 + 0.53 = 2.2 ns of 3.1 ns  +0.9 ns
state write-back, blend to the fill buffer  0.45 + 4.0 mm x 0.55 + write select 1.2 = 3.9 ns   +4.3 ns
sensor and weight inputs                    beside their pins, about 2.0 ns of 4.9 ns          +2.9 ns
actuator outputs, ``stat_error``            blend beside its pins; ``stat_error`` from the     +2.5 ns
                                            decoder, 0.45 + 2.8 mm = 2.0 ns in 4.5 ns
``scan_out`` of tile 5's chain in ``func``  from the tile's pin to the north pins, 2.3 mm,       +1.5 ns
                                            about 3.0 ns in 4.5 ns
==========================================  =================================================  =========

In release 1.4 the two-row top's worst setup path is the sequencer's
``cfg_slot_map[8]`` to tile 5, the farthest tile (+0.537 ns at 115 MHz), and
not the compute reset's recovery, which has +4.3 ns there. Its repair put a
``sg13g2_buf_1`` on 250 fF, with a slew of 1.6 ns. In the row the command
and reset nets run from the middle, and each gets the buffer chain of the
135 MHz grade (``flow/ssc_top/control_nets.tcl``): ``cmd_start``,
``cfg_slot_map``, the tiles' ``rst_n``, ``scan_en`` and ``test_mode`` get one
``sg13g2_buf_8`` beside each tile's pins. The row's setting
``TOP_CONTROL_SIDES = both`` gives the tiles on each side of the driver a
chain of their own, from the farthest tile back to the driver, because one
chain from a driver in the middle would run to tile 0 and back to tile 5,
7.1 mm and 4.4 ns.

Compute reset
~~~~~~~~~~~~~

``rst_n`` enters on the west edge and reaches the two flops of
``u_rst_sync`` as an asynchronous input. The synchronizer is held at the
middle of the row. Its output reaches the six tiles' ``rst_n`` over the two
control chains above, one buffer at each tile, and about 280 registers of
the top's compute domain: the other 3,565 flops have no reset (section
Sizes). Those 280 are the sequencer's, the decoder's, the FIFO's read side
and the blend's control registers, and the repair's buffer tree reaches them
in two levels. Recovery to the farthest of them is about 0.45 + 2.8 mm x
0.55 + 0.6 = 2.6 ns in 8.2 ns. The records give the recovery slack, the
removal slack at the fast corner and the arrival at each tile's ``rst_n``.

Clock tree
~~~~~~~~~~

The trunk starts at the southwest corner, climbs the west margin to the
spine and runs east to the middle of the row (3.3 mm, five ``sg13g2_buf_16``
at most 800 um apart). From that node one line runs west and one runs east,
each with a node at the three tile columns on its side, about 450, 1,380
and 2,300 um away. Each tile pin gets a tap buffer of its own at the spine's
edge beside it, and ``balance_tree.tcl`` pads the nearer taps up to the
farthest. Driving from the middle halves the longest branch against a trunk
that starts at the west end, and with it the pads.

The two lines below the middle node are not shared, so OCV between tile 0's
and tile 5's clock pins is about 5% x (0.7 + 0.7) = 0.07 ns, and between
tiles 2 and 3, whose pads fill the difference, about the same. That leaves
0.03 ns of the 0.1 ns share for the pads' mismatch, against 0.107 ns seen
with pads alone in the 135 MHz two-row top. If the pads leave more, the tap
sizes are trimmed as in that grade (``TOP_TILE_TAP_TRIM``). The flat timing
check gives the tile-pin skew at both corners.

==========================================  ==========  ========================
Item                                        Estimate    Budget
==========================================  ==========  ========================
trunk, corner to the middle node            1.0 ns
middle node to the farthest tile pin        0.7 ns
inside a tile (release 1.4)                 1.1 ns
insertion through the hierarchy             about 2.8   5.9 ns
                                            ns
skew between the tile pins, with OCV        0.07 ns     0.1 ns
                                            and pads
skew over the top's registers               0.2 ns      0.25 ns
==========================================  ==========  ========================

The register tree starts at the middle node and halves down to eight
slices of 692 um, so every register tap lies the same way from the root,
and only the branches that lead to registers or gates are built. Each clock
gate gets its own tap at its slice's node. The gates of the operand
buffers, with 960 registers each, and any gate whose registers spread over
more than a slice start at the tree's root, because such a branch would
otherwise come out last and every other tap would be padded to it.

``fabric_clk`` enters on the north edge above the FIFO's write side, so its
line is a few tens of microns long, down to one tap for the FIFO's registers
and one for its word gates. It has no channel to come down.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid is the two-row top's (section Power grid): TopMetal1 straps of 6 um
north to south and TopMetal2 straps of 10 um east to west, both on a 60 um
pitch, with 20 um between neighbours on TopMetal2, so TM2.bR (5 um where a
line over 5 um wide runs beside another for over 50 um) holds. The bumps
follow the same array rule on the row's outline: VDD on every third VDD
strap from y = 108.78 um (4 rows), VSS on every third VSS strap from
y = 198.78 um (3 rows), every 180 um along x from x = 90 um (VDD) and
x = 180 um (VSS), staggered by 90 um. That is 4 x 31 VDD and 3 x 30 VSS
bumps. The farthest points from a bump of their own rail are the corners,
up to about 270 um, as in the two-row top. Release 1.4's two-row top
dropped 0.13% at the same bump density and about the same power density, so
we expect a drop of the same order, well within the top's 2.0% share, with
the tile's 1.0% inside each tile.

Spare cells
~~~~~~~~~~~

The spine gets release 1.4's mix and reach (section Spare cells and
metal-only ECO). With a band of 5,537 x 170 um and a reach of 150 um,
``flow/spares.tcl`` takes one row of about 23 clusters, about 240 um apart:
about 550 spares and 180 ties.

The spare flops stay on the free clock. A spare clock gate held off ahead of
each would cost more than it saves: ``sg13g2_slgcp_1`` puts 4.98 fF on the
clock against the scan flop's 2.94 fF, and its latch switches at every
edge. What cost 0.20 to 0.23 mW in a tile was the tree's branches out to
flops that stood apart from every other register. In the spine each cluster
stands among the top's own registers, so the tree's leaves take its flop in
with a short wire. We estimate about 5 uW a flop, 0.1 mW for the 23, and the
records give the measured figure.

Power
~~~~~

Release 1.4's ECO top spends 30.94 mW on the workload at 115 MHz. The row
adds about 0.3 mW in its longer clock trunk (about 8.6 mm of trunk against
3.4 mm), about 0.4 mW in the register tree (about 11 mm of branches against
4.2 mm), about 0.5 mW in the broadcast, whose 80 nets grow by about 2.4 mm
each and toggle in the update's 336 cycles, and about 0.2 mW in the write
bus, results and controls. That gives about 32.4 mW against the goal of
33.7 mW.

Scan
~~~~

Chains 0 to 5 run through the tiles, wired in the RTL, and chains 6 to 11
are stitched by location after the first global placement, as in the
two-row top. Their ports stand above the middle of the row, so each of the
top's chains runs from the middle along the spine and back, at the shift
clock of 25 MHz.

Measured
~~~~~~~~

Runs 028 and 029 laid the row out and closed it, and run 030 rebuilt and
signed it off from a clean checkout. The outline is as planned, 5,537.60 x
737.10 um, with 9.60 um channels and a 29.76 um west margin. Nine in ten
of the input stage's named cells stand west of x = 2,380 um and of the
blend's east of x = 3,990 um, the decoder and the FIFO between 2,720 and
3,630 um beside the refill pins, and the held drivers at the middle. The
sequencer's step counters, which are not held, stand in the input stage's
half, and the path from them through the operand select into the held
broadcast registers is the row's worst setup path. The spine's
horizontal layers carry about twice the two-row top's share (Metal3 81% and
Metal5 75% of their adjusted capacity at global route), and detailed
routing finished clean.

Three estimates were off. Sign-off read the long select nets into the
broadcast registers up to 0.65 ns slower than the flow's estimate, so the
repair after the tree works to a setup margin of 0.8 ns. The power came to
34.2 mW with a register tree of sixteen slices, all built, and every tap
padded to one late gated branch. With eight slices, only the branches that
are used and the spread gates at the root, it is 33.36 mW against the
goal of 33.7 mW and the estimate of 32.4 mW. The rest of the excess over
release 1.4's two-row top is in the repair buffers of the 5 mm nets
(2.2 mW against 1.0 mW). The 23 spare flops and the clock buffers that serve
only them take 0.45 mW, against the estimate of 0.1 mW: the spine has only
227 registers on the free-running clock, so the tree builder gives most
spare flops a leaf buffer of their own.

The clock insertion through the hierarchy is 3.429 ns against the estimate
of 2.8 ns, and the skew between the tile pins 0.042 ns with OCV. The worst
recovery check of the compute reset has +3.18 ns, against the estimate of
about +5.6 ns, and the tiles' ``rst_n`` arrive with +4.1 ns or more.

Power recovery
~~~~~~~~~~~~~~

On the counted measure the row top of release 1.5 is 43.30 mW against the
goal of 42.157 mW (section Goals on two measures), so release 1.7 lays it
out again with the same outline, pins, bumps, tile and function. On
sign-off's measure it must come to about 32.2 mW to meet that goal, 1.14 mW
below its 33.36 mW.

Sign-off's power table of release 1.5, grouped by the names that the
layout scripts and the repairs give their cells, shows where the row spends
more than the shipped two-row top (run 035):

================================  ============  ============  ==============
Class                             Two-row (mW)  Row (mW)      Difference
================================  ============  ============  ==============
leaf trees                        1.170         1.768         +0.598
repair on the broadcast nets      0.396         0.934         +0.538
other repair buffers              0.660         1.353         +0.693
clock trunk and register tree     0.669         1.080         +0.411
logic, registers and the rest     2.704         2.947         +0.243
pads, taps, clock gates           1.075         1.018         -0.057
================================  ============  ============  ==============

Most of it is wire along 5.5 mm, and some of it follows from three choices
that the row can make otherwise:

* The spare flops were clocked from the register taps. The row's own
  free-running registers stand in a few groups of 6 to 110, and the spare
  clusters every 240 um, so a tap's tree ran out 1.4 mm for flops that do
  nothing. Each spare flop now joins the gated tree whose register stands
  nearest, mostly the fill buffers' and the blend's, which run only while
  their gates are open. An ECO that uses one moves its clock pin onto a
  free-running leaf in metal.
* The trunk, the register tree and the leaf trees were built for a
  two-row top, on ``sg13g2_buf_16`` every 800 um and repeaters every
  200 um. The row has no clock budget that needs them: its insertion was
  3.43 ns against 5.9 ns.
* Repair worked to a setup margin of 0.8 ns, which the flow needed because
  its slow corner read long nets lighter than sign-off. The flow now takes
  sign-off's slow-corner wire capacitance (1.12 times the extraction's) and
  sizes up every driver left with a slew over 0.75 ns, so the margin goes.

Each change was judged at the clock tree with the power estimate of the
top's own cells (``make power-estimate``, the pin activity of release 1.5's
sign-off run), which reads about 15% under sign-off's table:

=============================================  ============  ==========
Change                                         Estimate,     Saving
                                               after tree    (mW)
=============================================  ============  ==========
release 1.5                                    7.58
spare flops on gated trees, step counters      7.22          0.36
held at the middle, no margin, slew margin
trunk and register tree on ``sg13g2_buf_8``    6.99          0.23
leaf repeaters 400 um apart                    6.98          0.25
delay cells among the pads                     6.65          0.57
all together, strong drivers for the slew      6.21          1.36
margin
=============================================  ============  ==========

The savings do not add up exactly, because every change moves the pads
that even out the taps. Together they take about 1.3 mW off the estimate
after global routing (7.90 to 6.61 mW), which would put the row near
31.9 mW at sign-off. The sequencer's step counters, which started the row's
worst setup path (+0.085 ns), are held beside the broadcast's registers,
where their operand select ends.

The routed layout met the power on both measures (31.80 mW at sign-off),
but it showed two things that the estimates had not (run 036). The pin
placer had moved the pins with the cells, by up to 8 um, so the row now
places every pin where release 1.5 has it, as the two-row grades do. And
detailed routing made the operand select into the broadcast registers about
1 ns slower than the global route's estimate, so sign-off read -0.69 ns.
The ECO stage on the routed database now times the slow corner with the
extraction's capacitance times 1.12 and repairs every endpoint under
0.3 ns, which gave +0.126 ns at sign-off and 31.74 mW (41.67 mW with the
SRAMs counted). The own checks then found the six tile clock pins 0.113 ns
apart at the slow corner, over their 0.1 ns share (run 037): the tree stage
had balanced them on estimated wires to 0.065 ns. The ECO stage now also
times the tile clock pins on the extraction and resizes the pads ahead of
an early tile's tap, which brought them to 0.061 ns with setup, hold and
power unchanged (31.74 mW, 41.68 mW counted).

The row at 135 MHz
~~~~~~~~~~~~~~~~~~

Release 1.8 adds the 135 MHz grade of the row. It is a new top layout over
the released 135 MHz tile (release 1.4), in release 1.7's row outline, pins
and bumps, with release 1.7's function. Its limits are the two-row 135 MHz
grade's, and its power goals those of that grade, 37.0 mW on sign-off's
measure and 46.841 mW counted (section Goals on two measures).

The period budget comes from the row's sign-off at 115 MHz. A path keeps
its delay in the faster grade, since the tile's port budgets and the top's
uncertainty of 0.261 ns stay, so release 1.7's slack less 1.288 ns is what
the same layout would have at 7.407 ns:

==========================================  ===========  ============  ============
Path                                        1.7, 115     Same layout,  Measured,
                                            MHz (ns)     135 MHz (ns)  135 MHz (ns)
==========================================  ===========  ============  ============
operand select into the broadcast           +0.126       -1.162        +0.301
registers (step counters, 24:1 select)
state write-back, blend to the fill buffer  +0.498       -0.790        +0.560
sensor and weight inputs, west pins to the  +0.675       -0.613        +0.125
fill buffer and the sequencer
blend's own paths (select, multiply)        +0.995       -0.293        +0.417
``cmd_start`` and the slot map to a tile    +1.106       -0.182        +0.722
write bus into tile 0                       +1.236       -0.052        +0.898
tile 0's results into the blend's select    +1.305       +0.017        +0.750
actuator outputs                            +1.449       +0.161        +0.372
operand broadcast into the tiles            +2.883       +1.595        +2.315
compute reset, recovery                     +3.621       +2.333        +2.453
==========================================  ===========  ============  ============

The measured column is sign-off's on the final layout (run 041). The
repair took the first six rows, and the control chains carry the commands.
The broadcast into the tiles is timed by the 135 MHz tile's view, whose
inputs leave more time than the 115 MHz tile's.

Every top path that the repair must shorten is one that it already sizes
and buffers at 115 MHz, and none needs a new pipeline stage, which the
latency bound of 120 cycles would not allow. What the row at 115 MHz could
not show is how far the flow's timing is from sign-off's on these 5 mm
nets: its ECO stage needed 0.3 ns of margin, and at 135 MHz that margin is
a quarter of the largest miss above.

The flow's timing against sign-off's
....................................

Run 039 found the cause. The platform's layer file gives every via a
tenth of the technology LEF's resistance, and the flow's extraction takes
the via resistance from the database, where that file left it. Sign-off
sets the LEF's values before it extracts. The router builds long nets on
Metal4 and Metal5 as stairs of short steps, with a via at each, so the
flow read such a net's resistance at 40% of sign-off's and its path up to
0.46 ns better. Both rows now take the LEF's via resistances in every stage
(``flow/layer_rc.tcl``), and the flow's extraction then reads every endpoint
within 0.063 ns of sign-off.

The global route's estimate stays further off, because detailed routing
adds steps that the guides do not have: on the row at 135 MHz, the nets
over 50 fF carry 1.29 times the estimate's capacitance at the median, and
806 drivers have a slew over 0.75 ns on the extraction against none on the
estimate after the strong-driver pass. So the ECO stage works in rounds.
Each round extracts the routed database afresh, times the slow corner with
1.12 times the capacitance and the fast one with 0.88, as sign-off does,
sizes up every driver over 1.0 ns of slew, repairs setup to 0.07 ns and
hold to 0.02 ns, and routes what it changed. A round that finds nothing to
repair ends the stage, and there are three at most. The margin of 0.07 ns is
the largest lead of the flow's extraction over sign-off's on either row's
new layout (0.053 ns at 135 MHz and 0.045 ns at 115 MHz, run 041).

Clock tree and tile pins
........................

The tree is release 1.7's: the trunk to the middle node on
``sg13g2_buf_8``, eight register slices, a tap for each tile pin with pads
ahead of it, and at 135 MHz the tile taps trimmed by the pair of pad and
tap sizes, as in the two-row 135 MHz grade. The pads balance the tile pins
with the tile's own insertion delay at the slew that reaches each pin. The
tree stage does this on placement estimates, which count no via, so on the
first routed layout at 135 MHz the pins came out 0.25 ns apart against
their share of 0.1 ns, the middle tiles early (run 040). The pins are
therefore balanced again after global routing, on its estimates, and in
each ECO round on the extraction when they are more than 0.05 ns apart. An
early pin takes new sizes of its pads and, where those do not reach, up to
two more pads, so that it lands within 0.02 ns of the latest without
passing it. The register branches moved the same way, to 0.30 ns apart
after routing, so their mean arrivals are balanced by the same pads after
global routing and in an ECO round when they are more than 0.12 ns apart,
to the latest arrival that every branch can reach and within 0.05 ns.

The pads are buffers and delay cells, chosen at the slow corner. A delay
cell is slower against a buffer at the slow corner than at the fast one,
so a pin that the pads hold back by a delay cell arrives relatively earlier
at the fast corner, and the spread of the pins there differs from the slow
one. Hold is then met at the fast corner by repair, not by the pads: the
flow repairs hold after the tree, after global routing and in each ECO
round with both corners loaded, on the pads as built, and the flat timing
check gives the pins' spread and the hold slack through the hierarchy at
both corners. The row at 115 MHz and at 135 MHz record both spreads.

Power
.....

By runs 027 and 038 the two-row top at 135 MHz is 46.045 mW on the
counted measure, 0.796 mW under its goal of 46.841 mW, with its own cells
at 7.985 mW. The tiles and their SRAMs are the same in both tops, so the
row at 135 MHz meets the counted goal if its own cells stay under about
8.78 mW on sign-off's measure. The row at 115 MHz spends 7.474 mW in its own
cells, which would be 8.77 mW at 135 MHz if all of it followed the clock,
so the faster row has almost nothing to spend on the repair that its
period needs. Its own cells were estimated after the tree and after global
routing, before any routing (run 040), and sign-off's table of the final
layout by the classes of run 035 is:

=============================  ============  ============  ==========
Class                          Two-row,      Row, 135 MHz  Difference
                               135 MHz (mW)  (mW)          (mW)
=============================  ============  ============  ==========
clock trunk and register tree  0.798         0.982         +0.184
pads ahead of the clock taps   0.762         0.382         -0.380
clock taps and gates           0.572         0.399         -0.173
leaf trees                     1.422         0.914         -0.508
repair on the broadcast nets   0.427         1.123         +0.696
other repair buffers           0.830         1.677         +0.847
registers, logic and spares    3.174         3.266         +0.092
total                          7.985         8.743         +0.758
=============================  ============  ============  ==========

The clock is where the row saves, as at 115 MHz: one trunk to the middle
and eight slices against the two-row top's trunk through both rows. The
repair along the 5.5 mm spine is where it spends. Two choices of the
routed stage were judged by this budget (runs 040 and 041). Balancing the
register branches to the latest of them took 0.14 mW in pads, so late
branches take faster pads first and the branches are balanced only to
0.05 ns. Sizing up every driver over 0.75 ns of slew on the extraction
touched about 800 drivers, so the routed stage takes 1.0 ns, which still
catches the slow edges on long nets.

Changes from release 1.7's row layout
.....................................

Both rows take these changes, so the row at 115 MHz is laid out again and
signed off in full with them:

* The LEF's via resistances in every stage and extraction, for the reason
  above (run 039).
* The ECO stage in rounds from a fresh extraction, with the strong-driver
  pass on the routed database at 1.0 ns and sign-off's fast-corner
  capacitance, and a margin of 0.07 ns in place of 0.3 ns. The strong-driver
  pass had run before routing only, and sign-off read up to 1.58 ns of slew
  on the write bus into ``u_tile2`` of release 1.7.
* The tile pins balanced after global routing as well as in the ECO stage,
  with pads added where resizing falls short.
* The register branches of ``clk`` balanced after global routing and in
  the ECO stage by their mean arrival, since routing at 135 MHz left them
  0.30 ns apart against the top's share of 0.25 ns (run 041).


12-slot derivative
------------------

Release 1.6 adds a derivative whose tiles hold twelve grid-point slots
instead of six, so that the fabric can load the grid points of the next
crossings well ahead while four slots stay in use (interface specification,
section 12-slot derivative). Twelve slots of 84 words take 1,008 words,
which the 512x64 SRAM cannot hold. The derivative has a tile of its own,
``ssc_tile_12slot``, placed six times in the two-row top ``ssc_top_12slot``,
at 115 MHz only. Both are built from the RTL with release 1.4's map re-send
patch and the derivative's patches (``derivative/12slot/``) applied, and
``make SLOTS=12`` builds them under ``build/12slot``. The released tiles and
tops stay as they are.

The figures of this section come from the derivative's first synthesis,
floorplan and routed tile and from the kit's views of the SRAMs. Every timing and power
figure that rests on the SRAM's Liberty or on a tile abstract is an estimate
until the derivative has been signed off.

Memory
~~~~~~

The kit offers two ways to hold 1,008 words of 64 bits: one
``RM_IHPSG13_1P_1024x64_c2_bm_bist``, or two of the released
``RM_IHPSG13_1P_512x64_c2_bm_bist`` with the top address bit choosing
between them. The two macros have the same pin edge, and every pin of the
512x64 stands at the same place on the 1024x64, which adds ``A_ADDR[9]``
among the address pins (x = 401 um in the macro's frame) and
``A_BIST_ADDR[9]`` among the BIST pins. The wrapper ties all ten BIST
address bits with the other BIST inputs, so 208 pins are tied at the macro
where the 512x64 has 207. Energies are the
``internal_power`` of ``A_CLK`` in the typical Liberty (1.2 V, 25 C) and
delays are from the slow Liberty.

=================================  ========================  ==================================
Figure                             One 1024x64               Two 512x64
=================================  ========================  ==================================
outline                            784.48 x 336.46 um        2 x 784.48 x 191.34 um
area                               263,946 um2               300,205 um2
energy of a read                   91.83 pJ                  68.90 pJ, one macro enabled
energy of a write                  110.92 pJ                 80.02 pJ
clock to ``A_DOUT``, rising,       7.27 to 7.58 ns           6.42 to 6.73 ns, then a 2:1 select
over the table's slews and loads
leakage, typical                   0.79 uW                   0.79 uW
tile core at 58% (below)           698,321 um2               760,836 um2
=================================  ========================  ==================================

A read of the 1024x64 takes 33% more energy than a read of one 512x64 and a
write 39% more, and its read is 0.86 ns slower at every point of the delay
table. Two 512x64 would keep the released read energy and most of the read
time. We still chose the single 1024x64, for these reasons:

* Area. Two macros take 36,259 um2 more, and at 58% the tile's core would
  grow to about 761,000 um2, above the tile's area goal of 725,000 um2. To
  keep the spine at the released density, the tile would also have to be
  about 1,090 um wide (worked as in section Tile outline below), and the top
  would come to about 5.64 mm2 against its goal of 5.3 mm2.
* One port. The feeder and the write register keep one address, one enable
  set and one read-data bus, and the address adds only a bit (``read_addr``
  and ``wr_addr`` grow from 9 to 10 bits). Two macros would need the top bit
  decoded into two sets of enables on both the read and the write side.
* Halo and wiring. Two macros stacked along the tile's edge need a second
  halo, and the outer macro's pins would face the back of the inner one, so
  its data and address wires would run around the inner macro's ends to
  the lanes.
* The worst path. The read data of two macros pass a 64-bit 2:1 select
  after the SRAM, on the tile's worst path, and the select bit needs a
  register of its own one cycle behind the address. The single macro
  closes this path at 115 MHz with margin (below), so the faster read would
  buy nothing that we need.

The price is about 0.9 mW a tile of SRAM power on the workload, counted
from the accesses (section Power below).

Tile outline
~~~~~~~~~~~~

The tile keeps the released arrangement (section Inside a tile). The SRAM
lies along the tile's outer edge, centred and oriented MX so that its pins
face the logic, with a halo of 10 um on its west, east and north sides. The
four lanes stand side by side above their ``A_DOUT`` groups, and the tile
pins are on the north edge, above the SRAM's pins: each lane's operand and
write data above the lane, and the controls, results and scan pins in the
middle above the SRAM's control pins. The tile has 227 pins against 222,
because ``cfg_slot_map`` grows to 16 bits and ``wr_addr`` to 10.

The sizes follow section Sizes, with the derivative's first synthesis in
place of the trial's. The growth from synthesized to routed cell area is
taken as the released tile's.

==========  ===============================================  ==================  ============================
Symbol      Input                                            Released tile       12-slot tile
==========  ===============================================  ==================  ============================
A_cells     synthesized cell area of one tile                119,685 um2         120,581 um2 (9,919 cells,
                                                                                 676 registers)
g           growth from synthesized to routed cell area      1.17                1.17
A_sram      SRAM outline                                     150,102 um2         263,946 um2
U_tile      utilization of the tile's core                   0.58                0.58
W_tile      tile width, the one free choice                  910 um              1,050 um
==========  ===============================================  ==================  ============================

Of the six registers that the tile gains, four widen the feeder's slot map
and two add a bit to the read and the write address. With the same insets and grids as the
released tile::

    A_core  = (g x A_cells + A_sram) / U_tile          = (141,080 + 263,946) / 0.58  = 698,321 um2
    W_core  = W_tile - 2 x 4.8, down to whole sites    = 1,040.16 um
    H_core  = A_core / W_core, up to whole rows        = 178 rows                    = 672.84 um
    W_tile  = W_core + 2 x 4.8                         = 1,049.76 um
    H_tile  = H_core + 2 x 3.78                        = 680.40 um

==================  ===========================  ===========================  ==================================
Item                Released tile                12-slot tile                 Check
==================  ===========================  ===========================  ==================================
tile                909.60 x 563.22 um           1,049.76 x 680.40 um         714,257 um2 against the goal of
                                                                              725,000 um2
core                900.00 x 555.66 um,          1,040.16 x 672.84 um,        57.9% at the floorplan
                    147 rows                     178 rows
SRAM                191 um of 563 um high        336 um of 680 um high        at x = 132.48 um, y = 3.78 um, MX
logic band          900 x 355 um                 1,040 x 326 um               above the halo
beside the halo     48 um at each end            118 um at each end           the whole height of the SRAM
==================  ===========================  ===========================  ==================================

The SRAM is centred and snapped down to the site grid, which puts it at
x = 132.48 um. Since the SRAM's area counts in the 58%, the larger macro
leaves more room for the cells. They fill about a third of the core that
the macro and its halo leave free (141,080 of 421,141 um2), against about
41% in the released tile. The placer can therefore keep each lane above its
``A_DOUT`` pins as before. The tile takes no fixed row count
(``TILE_ROWS``), because no released outline binds it.

``W_tile`` is again the one free choice, and this time the top's area goal
bounds it. The top is ``m + 3 x W_tile + 2 x c`` wide and half as high::

    A_top   = (90 + 3 x W_tile)^2 / 2 <= 5,300,000 um2, so W_tile <= 1,055 um

With the tile's area fixed by the 58%, its height follows from its width,
and the spine gets what is left of the top's height. A narrower tile makes
the top narrower and lower while the tile grows taller, so the spine shrinks
from both sides. The last column takes the top's growth of 1.28 (section
Sizes) and the spare cells below:

=========  ======================  ===============  ============  =================
W_tile     Tile                    Top              Spine         Spine, routed
                                                    height        (estimate)
=========  ======================  ===============  ============  =================
1,040 um   1,039.68 x 687.96 um    5,148,969 um2    200.34 um     70%
1,045 um   1,044.96 x 684.18 um    5,199,926 um2    215.46 um     65%
1,050 um   1,049.76 x 680.40 um    5,246,467 um2    230.58 um     61%
1,055 um   1,054.56 x 676.62 um    5,293,217 um2    245.70 um     57%
=========  ======================  ===============  ============  =================

We take 1,050 um (``TILE_WIDTH`` in the tile's settings). It puts the spine
at the released top's 61% and keeps 1.0% in hand on the area goal, where
1,055 um would keep 0.1%. Against the released tile the 12-slot tile is
140 um wider and 117 um taller.

SRAM read
~~~~~~~~~

The tile's worst path at 115 MHz is the SRAM read, from the macro's clock
to the lanes' coefficient registers, as in the released tile (+1.226 ns
in release 1.4's tile and +1.235 ns in release 1.3's). The 1024x64 reads
0.86 ns later, so we budget the path again, with 5% OCV on the macro's
arc:

=================================================  ==========
Item                                               ns
=================================================  ==========
period                                             8.695
setup uncertainty                                  -0.261
SRAM clock lead against the capture registers      +0.1
clock to ``A_DOUT``, 7.33 in Liberty at the        -7.69
tile's slew and load, with OCV
setup of ``sg13g2_sdfrbpq_1``, with OCV            -0.32
left for the wire and the clock's OCV              +0.52
=================================================  ==========

The coefficient registers stand within a few tens of microns of their
``A_DOUT`` pins, as in the released tile, so the wire takes little of the
0.52 ns. The first routed tile of the flow gave +0.436 ns on this path, from
``A_DOUT[63]`` to lane 3's coefficient register, and the sign-off run with
extracted parasitics will give the figure that counts. The lead is the
released 115 MHz setting and counts in the tile's skew share as before.
Hold from ``A_DOUT`` gains, because the 1024x64's clock to output at the
fast corner is at least 2.64 ns against 2.32 ns.

At the 135 MHz grade's 7.407 ns the read alone, 7.69 ns with OCV, would be
longer than the period. That is why the derivative is built at 115 MHz only.

Top outline
~~~~~~~~~~~

The top is the two-row top of section Floorplan with the taller tiles. The
lower row is placed R0 at y = 0 and the upper row MX, the units keep their
places along the spine, and the pins keep their edges (section Top pins).
The top has the ports of ``ssc_top``, and its pins are placed by edge from
the tiles and the spine, since no released pin list binds it. The symbols
are those of section Sizes::

    W_top   = m + 3 x W_tile + 2 x c                   = 30 + 3,149.28 + 60          = 3,239.28 um
    H_top   = W_top / 2                                = 1,619.64 um
    S       = H_top - m_north - 2 x H_tile             = 1,619.64 - 28.26 - 1,360.80 = 230.58 um
    U       = A_top / (S x W_top)                      = 348,711 / 746,913           = 46.7%, synthesized
    U       = (g_top x A_top + A_spares) / (S x W_top) = (446,350 + 6,069) / 746,913 = 61%, routed (estimate)

==================  ===========================  ===========================  ===============================
Item                Released top                 12-slot top                  Check
==================  ===========================  ===========================  ===============================
top                 2,818.80 x 1,409.40 um       3,239.28 x 1,619.64 um       2.000:1, 5,246,467 um2 against
                                                                              the goal of 5,300,000 um2
tile columns        x = 29.76, 969.12 and        x = 29.76, 1,109.28 and      channels and west margin
                    1,908.48 um                  2,188.80 um                  29.76 um
upper tile row      y = 816.48 um, MX            y = 910.98 um, MX
spine               253.26 um, 67 rows           230.58 um from y = 680.40,   746,913 um2
                                                 61 rows
north margin        29.70 um                     28.26 um                     the requirement's limit of 30 um
east margin         0.72 um                      0.72 um
==================  ===========================  ===========================  ===============================

The top's own logic synthesizes to 348,711 um2 (21,145 cells, 3,937
registers), against 20,582 cells and 3,846 registers in release 1.4's
re-send synthesis. The spine is six rows lower than the released one and
carries five more long nets (four slot-map bits and one address bit to the
tiles). The long nets' share of its horizontal tracks therefore rises from
about 27% to about 30%, well below the row derivative's 44%, which routed
clean. The refill pins still enter down the channel between the upper
tiles of columns 0 and 1, now 680 um long, with 62 tracks on each of
Metal2 and Metal4 for about 70 signals. Scan is as released, with the
tile's 676 flops on its chain and 91 more flops on the top's chains.

The decoder's state
~~~~~~~~~~~~~~~~~~~

The 91 new registers of the top hold the decoder's and the sequencer's
wider slot state and addresses:

=================================  ========  ========  =================================================
Registers                          Release   12-slot   Clock
                                   1.4
=================================  ========  ========  =================================================
valid and stale bits of the slots  72        144       decoder's slot gate, 6 tiles x 12 slots x 2 bits
slot maps of the two banks         24        32        decoder's slot gate, four 4-bit slots a bank
header map and header slot         15        20        decoder's header gate
write and payload address          18        20        decoder's bus gate and ``clk``
``cfg_slot_map`` to the tiles      12        16        ``clk``, in the sequencer
=================================  ========  ========  =================================================

The compares grow with them. A map write's four slots are checked for
range and against each other in 4 bits instead of 3, each slot's usable
bit is the AND of twelve valid-and-not-stale pairs per tile instead of six,
and the re-send compares 16 bits of map instead of 12. ``map_ready``, which
is taken from the next state, selects from 16 loaded bits instead of 8.
That is one more select level, about 0.3 ns, on a path that had +1.802 ns
in release 1.3.

Paths to the tiles
~~~~~~~~~~~~~~~~~~

The top is 3.24 mm wide against 2.82 mm, and its farthest tile pin lies
about 0.35 mm farther east. We estimate the long paths as the row
derivative does: 0.55 ns a millimetre of buffered Metal4 and Metal5 wire at
the slow corner with 5% OCV, 0.45 ns of clock to output, and 0.53 ns for
the skew shares of the top's registers and the tile pins with the clock's
OCV. The tile's port budgets stand as released (inputs within 3.0 ns, and
3.5 ns outside the tile for its outputs).

==========================================  ====================================================  =========
Path                                        Estimate at the slow corner                           Margin
==========================================  ====================================================  =========
broadcast, west end of the spine to the     0.45 + 3.25 mm x 0.55 + 0.53 = 2.8 ns arrival         +0.2 ns
farthest lane                               against the tile's 3.0 ns
commands and slot map to tile 5             +0.537 ns measured in release 1.4, less 0.35 mm       about
                                            at 0.55 ns a millimetre                               +0.3 ns
results, tile 0 to the blend's select       2.3 mm x 0.55 + 6:1 select 0.5 + 0.53 = 2.3 ns        +1.2 ns
                                            of the top's 3.5 ns
``res_valid``, tile 0 to the select gate    2.3 mm x 0.55 + OR 0.15 + 0.53 = 2.0 ns of 3.1 ns     +1.1 ns
refill input, north pins to the FIFO        0.71 mm down the channel in 7.5 ns                    ample
==========================================  ====================================================  =========

The broadcast has the least margin. The estimate runs the whole 3.25 mm to
the lane's register, where the budget ends at the tile pin, and takes both
skew shares at their full size, while release 1.4's top used 0.214 ns of
skew in all. If the routed top comes out short, the broadcast registers can
be held at the middle of the spine as in the row derivative
(``flow/ssc_top_row/anchors.tcl``). The commands keep the released repair
at 115 MHz. Should they come out short, they take the buffer chain of the
135 MHz grade (section Plan of fixes).

Clock tree
~~~~~~~~~~

The tree is the released two-row tree (sections Clock tree and The clock
tree after gating), with the same skew shares: 0.25 ns inside a tile,
0.25 ns over the top's registers and 0.1 ns between the six tile clock
pins, within 0.6 ns in all and 5.9 ns of insertion. The trunk climbs about
0.1 mm higher to the spine and runs about 0.35 mm farther east, about 15%
more than released, which adds about 0.25 ns of insertion.

==========================================  ==============  ================  ==========
Item                                        Release 1.4     12-slot,          Budget
                                                            estimate
==========================================  ==============  ================  ==========
insertion through the hierarchy             2.566 ns        about 2.8 ns      5.9 ns
skew through the hierarchy                  0.214 ns        about 0.25 ns     0.6 ns
skew inside a tile                          0.117 ns        about 0.12 ns     0.25 ns
skew over the top's registers               0.124 ns        about 0.14 ns     0.25 ns
skew between the tile clock pins            0.052 ns        about 0.06 ns     0.1 ns
==========================================  ==============  ================  ==========

Inside the tile the SRAM's lead of 0.1 ns counts in the tile's share, as
released. The top's eight register slices grow from 352 to 405 um. The
tile columns stand 1,080 um apart instead of 939 um, so the pads that
balance the nearer tile pins grow by about 0.15 ns, and their 5% of OCV
adds about 0.01 ns between the tile pins. ``fabric_clk`` comes down the refill
channel as released, 680 um instead of 563 um.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid is the released one (section Power grid). The TopMetal2 straps are
10 um wide and alternate VSS and VDD every 30 um, so neighbours stand 20 um
apart, and TM2.bR (5 um between TopMetal2 lines wider than 5 um that run
side by side for more than 50 um) holds. It is measured on the final
layout. The bumps follow the released array rule on the larger outline: VDD
on every third VDD strap from y = 108.78 um and every 180 um from
x = 90 um, VSS on every third VSS strap from y = 198.78 um and every 180 um
from x = 180 um. That gives 162 VDD bumps (9 rows of 18) and 136 VSS bumps
(8 rows of 17), against 128 and 105 on the released top. The corners stay
within about 270 um of a bump of their own rail.

The IR-drop shares stay at 1.0% in the tile and 2.0% at the top. Release
1.4 dropped 0.025% and 0.129%. The derivative's estimated 33.6 mW (below)
gives about 0.21 mW a VDD bump against 0.24 mW, so we expect the top's
drop to stay near release 1.4's. Inside the tile, the SRAM draws about a
third more through Metal5 straps that cross its supply pins as before, and
we expect the tile's drop to stay at a few hundredths of a percent.

Spare cells
~~~~~~~~~~~

The mix, the reach of 150 um and the spare flops on ``clk`` are release
1.4's (section Spare cells and metal-only ECO). ``flow/spares.tcl`` draws
the grids from the new bands:

=========  ======================  ========  ===========  ==========  ========  =====
Level      Band                    Grid      Pitch        Farthest    Spares    Ties
                                                          point
=========  ======================  ========  ===========  ==========  ========  =====
tile       1,040 x 326 um          2 x 5     208 x 163    132 um      240       80
top        3,239 x 231 um          1 x 17    191 x 231    150 um      408       136
=========  ======================  ========  ===========  ==========  ========  =====

The whole block holds 6 x 240 + 408 = 1,848 spares and 616 tie cells. The
tile's ten clusters take 3,570 um2, 0.5 points of its core, and the top's
seventeen take 6,069 um2 of the spine, which the spine's 61% above
includes.

Power
~~~~~

The derivative's goal is 34.5 mW on the workload at 115 MHz, typical
corner. Sign-off runs the released workload case on the derivative's RTL,
so each SRAM does the released 336 reads and 42 writes a sample (run 022),
and the activity elsewhere is release 1.4's. We start from release 1.4's
shipped two-row top and add what the derivative changes:

==============================================  =========  ================================================
Item                                            mW         How
==============================================  =========  ================================================
release 1.4, shipped two-row top, measured      30.94
SRAMs, six tiles                                +1.46      0.717 mW a tile (runs 022 and 023) x 0.34
tile registers and logic, six tiles             +0.2       six more flops, five on the free-running clock,
                                                           and 0.7% more cell area
spare flops and clock trees, six tiles          +0.5       two more spare flops a tile at 0.027 mW each,
                                                           and 5% more tree over a band 15% wider
decoder and sequencer                           +0.1       91 more flops, 86 of them behind gates, and
                                                           2.7% more cells
wider outline                                   +0.4       trunk, register tree, broadcast and the repair
                                                           of the long nets, 15% longer
total, estimated                                33.6       against the goal of 34.5 mW
==============================================  =========  ================================================

The SRAM line rests on the kit's Liberty. A read of the 1024x64 takes
91.83 pJ against 68.90 pJ and a write 110.92 pJ against 80.02 pJ. Weighted
by 336 reads and 42 writes, that is 34% more, so the 0.717 mW a tile of
releases 1.2 and 1.3 becomes about 0.96 mW. The spare flops of release 1.4
took 0.20 to 0.23 mW for eight a tile with the buffers that reach them,
about 0.027 mW each, and the derivative's tile has ten. The outline line
scales release 1.5's row top, which spent 2.42 mW more than the two-row top
for 2.72 mm more width, about 0.9 mW a millimetre. For the derivative's
0.42 mm that gives 0.4 mW, about what 15% of the two-row top's clock tree
(2.87 mW) comes to. The row's figure holds spare flops far from other
registers and the repair of 5 mm nets, so the rate is on the safe side.

The estimate leaves 0.9 mW to the goal, about what the row derivative's
estimate missed by (32.4 mW against 33.36 mW measured), on sign-off's
measure.

That measure is low for the SRAMs. Sign-off weights each state of the
SRAM clock's Liberty power by the product of the separate duties of
``A_MEN``, ``A_REN`` and ``A_WEN``, as if they were independent (about 0.29,
0.26 and 0.03 on the workload), but a read holds ``A_MEN`` and ``A_REN``
high together. Counted from the accesses, an SRAM takes about 3.3 times
sign-off's figure:

==============================================  =============  =============
Figure                                          512x64         1024x64
==============================================  =============  =============
SRAM, sign-off's figure                         0.717 mW       0.948 mW
SRAM, counted (336 reads, 42 writes a sample)   2.373 mW       3.179 mW
two-row top with the six counted SRAMs          40.87 mW       46.69 mW
goal                                            33.7 mW        34.5 mW
==============================================  =============  =============

Held to the goal on sign-off's measure, the derivative would be 12 mW over
it with the SRAMs counted. The goals are now stated on both measures
(section Power, Goals on two measures): on the counted one the derivative's
goal is 46.992 mW, which its 46.69 mW meets by 0.30 mW. The reads are the
function, 336 a tile each sample, so no floorplan would move it much. Two
512x64 a tile would save about 0.9 mW a tile and break both area goals, so
we keep the 1024x64 (design review T1).
