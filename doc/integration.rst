Bellingham-SSC integration notes
================================

Bellingham-SSC is delivered as one hard block, ``ssc_top``, with six
instances of the hardened tile ``ssc_tile`` in two rows of three and the top's
own logic in a horizontal spine between them. The outline is 2,818.80 x
1,409.40 um (2:1). The block sits between the sensor-interface block on its
west edge and the amplifier-interface block on its east edge. The refill
stream comes in on the north edge from the fabric crossbar, and the compute
clock enters at the southwest corner.

Every pin, with its layer, edge and position, is listed in Bellingham-SSC top
pins, which ``make pin-table`` writes from the final layout and ``make
check-pin-table`` compares with it. The signal pins gather where the spine
meets the west and east edges, above the channel between the upper tiles of
columns 0 and 1 on the north edge, and beside the clock at the west end of the
south edge.

Figures carry the number of the run record that gives them (``runs/``).

Ports and budgets
-----------------

The port list and each port's function are in the interface specification
(section Top ports). The block was closed to the external budgets below. An
input delay is the time after the clock edge at which the input settles at
the pin. An output delay is the time that the outside needs after the pin,
including the setup of the register that captures it. Every minimum delay is
0.0 ns, so hold inside the block is met for an input that changes right at
the clock edge.

==================================  ==============  ===========  ============
Ports                               Clock           Input delay  Output delay
==================================  ==============  ===========  ============
``sens_``, ``wgt_``                 ``clk``         3.5 ns       3.9 ns
``act_``, ``stat_error``            ``clk``         3.5 ns       3.9 ns
``refill_``                         ``fabric_clk``  8.0 ns       8.0 ns
``scan_in``, ``scan_out``, func     ``clk``, chain  3.5 ns       3.9 ns
                                    11 on
                                    ``fabric_clk``
``scan_in``, ``scan_out``, shift    as in func      10.0 ns      10.0 ns
==================================  ==============  ===========  ============

The handshake signals take the budget of their direction, so ``sens_ready``
and ``wgt_ready`` are outputs at 3.9 ns and ``act_ready`` is an input at
3.5 ns. ``refill_ready`` gets 8.0 ns, because it crosses the die to the
fabric crossbar like the data. In the shift mode the other ports keep these
figures at the 40 ns period.

The budgets count from the mean clock arrival at the block's registers, not
from the clock pin. They hold for the neighbours once the chip has balanced
its tree against the block's insertion delay (see Clocks). The inputs are
constrained as driven by ``sg13g2_buf_4`` and the outputs as loaded by 10 fF.
The sensor, weight and actuator budgets assume that the neighbours are placed
against the block's edges, and a neighbour further away must buffer its side
of the wire to stay within them.

The resets have no clock budget. Each is bounded to one compute period from
its pin to every register (8.695 ns, or 7.407 ns in the 135 MHz grade), and
hold is not checked on them. ``scan_en`` and ``test_mode`` are static, low in
functional use and high in shift. In capture ``scan_en`` is low and
``test_mode`` high.

Clocks
------

``clk`` is on Metal4 at the south edge, 1.92 um from the southwest corner. The
chip's clock should come from its clock pad to that corner without crossing
the block. Inside, the trunk runs up the west margin to the spine and feeds
the top's registers and the six tile clock pins, which are balanced against
the tiles' own insertion delay.

The chip's tree must treat the block as one sink with the insertion delay
below. It is the latest arrival at any register or SRAM clock pin of both
levels, measured from the ``clk`` pin with the 5% late derate by the
project's flat timing check.

==================  ==============  ==================  ======
Corner              Insertion       Skew, every sink    Run
==================  ==============  ==================  ======
slow, 1.08 V 125 C  2.359 ns        0.203 ns            013
fast, 1.32 V -40 C  1.036 ns        0.126 ns            013
==================  ==============  ==================  ======

The specification's limits, counted from the pin, are 5.9 ns of insertion and
0.6 ns of skew.

``fabric_clk`` enters on the north edge above the refill channel and has a
separate tree to the FIFO's write side. Its insertion delay is 0.955 ns at
the slow corner and 0.432 ns at the fast one, with 0.022 ns of skew, in the
115 MHz grade (run 018). The chip balances its crossbar's clock against it,
because the refill budget of 8.0 ns counts from the block's registers.
Section Speed grades gives the figures of both grades. The two clocks are asynchronous, and
every path between them inside the block goes through a synchronizer or the
refill FIFO. The chip's constraints should declare them asynchronous to each
other, so that no path between them is timed at the chip level.

Resets
------

Both resets are active low. They may be asserted asynchronously and released
at any time, because the block synchronizes the release in each domain. Each
has a minimum length in both clocks, and both counts must be met. Both clocks
must run while either reset is low, since the block clears its state in the
other domain through synchronizers that count clock edges.

==================  ==================================  ========================  ==================================
Reset               Minimum length (low)                At 115 MHz and 62.5 MHz   Ready after release
==================  ==================================  ========================  ==================================
``rst_n``           8 cycles of ``clk`` and 6 cycles    96 ns                     ``sens_ready`` and ``wgt_ready``
                    of ``fabric_clk``                                             within 4 cycles of ``clk``,
                                                                                  ``refill_ready`` within 4 cycles
                                                                                  of ``fabric_clk``
``fabric_rst_n``    6 cycles of ``fabric_clk`` and 8    96 ns                     ``refill_ready`` within 4 cycles
                    cycles of ``clk``                                             of ``fabric_clk``
==================  ==================================  ========================  ==================================

A compute reset alone clears the whole compute domain: the fill and active
buffers (every state becomes zero), the actuator FIFO, the sequencer, the
decoder with both map banks, every slot's valid and stale bits and
``stat_error``. It also holds the FIFO's write side and ``refill_ready`` low.
SRAM contents are kept, but a word being written when the reset is asserted
may be damaged. The fabric side's in-packet flag is kept, so if the stream was
inside a packet, the words up to and including the next one with
``refill_last`` are discarded after the reset. The sensor and actuator streams
carry no sample framing, so ``rst_n`` must also reset the sensor-interface and
amplifier-interface blocks.

A fabric reset alone clears the FIFO, the decoder's packet state and the
in-packet flag, and abandons a refill in progress, whose slot stays invalid.
Maps, valid and stale bits, ``stat_error`` and the rest of the compute domain
are kept, and a running update finishes normally. ``fabric_rst_n`` must also
reset the fabric's sender, which then starts with a header.

The full rules, including what happens to a transfer in flight, are in the
interface specification (section Resets).

Power
-----

The block's supply pins are its TopMetal2 straps, which run east-west across
the whole die. They are 10 um wide and alternate VSS and VDD every 30 um, with
VSS centred at y = 18.78 um + 60k and VDD at y = 48.78 um + 60k. The chip
feeds them from its bumps, and sign-off's IR analysis takes the bumps as its
only feed points, so the figures below hold only for bumps at these
positions.

Each rail has a bump every 180 um along every third strap of its own. VDD
bumps start at (90, 108.78) um and VSS bumps at (180, 198.78) um, so the two
rails are staggered by 90 um both ways. A bump is placed where its centre is
at least 5 um inside the east edge and the upper edge of its strap is at least
one row (3.78 um) below the north edge. On this die that gives 128 VDD bumps
(8 rows of 16) and 105 VSS bumps (7 rows of 15). ``make bumps`` writes the
list into the top's sign-off configuration from the outline, and ``make
check-bumps`` fails when the two disagree.

==============================  =====================  ==============  ====
Figure                          Limit                  Measured        Run
==============================  =====================  ==============  ====
Static IR drop, tile            1.0%                   0.024%          024
Static IR drop, top             2.0%                   0.090%          024
Power, sustained workload,      goal 33.7 mW           29.35 mW        024
typical corner (1.20 V, 25 C)
==============================  =====================  ==============  ====

The IR-drop limit of 3% per rail is shared as 1.0% inside a tile and 2.0% at
the top, because a tile cell sees both drops. Both drops are estimates. The
tile's analysis sees the SRAM only as its abstract, and the top's sees the
tiles as theirs. The power is an estimate as well, because it was taken at the
typical corner only, with each tile counted at the 3.769 mW of its own run
(22.6 mW for the six). The figures are those of the 115 MHz grade of
release 1.3, and section Speed grades and the release sections give the
others.

Layers over the block
---------------------

The LEF obstructs every layer from Metal1 to TopMetal2 over the whole
outline, and the chip must route nothing over the block.

==============  ===================================================  ==========================================
Layer           Use in the block                                     What the chip must do
==============  ===================================================  ==========================================
Metal1          cell rails and signal routing, rail ends as supply   keep its cells and rails off the west edge
                pins on the west edge                                by its usual halo
Metal2 to 5     signal routing at the top, routing and the grid      keep off
                inside the tiles
TopMetal1       vertical power straps, 6 um wide on a 60 um pitch    keep off
TopMetal2       horizontal supply straps, the block's supply pins    land its bumps on the straps at the
                                                                     positions above
==============  ===================================================  ==========================================

The Metal1 rails of the top's rows end at the west edge and are part of the
supply pins (the pin table lists them), so a chip row that abuts that edge
could join its own rails to them.

TopMetal2 lines wider than 5 um must be at least 5 um apart where they run
side by side for more than 50 um (the kit's rule TM2.bR). The block's straps
are 20 um apart edge to edge, so a bump's landing shape may overhang its strap
by up to 15 um. The outer edges of the southmost and northmost straps lie
13.78 um and 5.62 um inside the outline, so a wide chip line that stays
outside the outline meets the rule. Inside the block the closest pair of wide
lines is 20.00 um apart (run 013).

Fill and density
----------------

The block contains filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) at
both levels and no decap cells, because decap cells break
the kit's rule M1.b. It contains no metal fill. Density was not checked by
the block at either level, so the chip must run its fill and its density
checks with the block in place, on the merged GDS, since the LEF hides every
layer of the block.

Scan
----

The block has 12 scan chains on ``scan_in[11:0]`` and ``scan_out[11:0]``,
with ``scan_en`` and ``test_mode``. All of these pins are on the south edge
beside ``clk``. Shift runs at 25 MHz (40 ns) on both clocks, so the tester
must drive both clock pins.

=========  ==============  =============================================  ======  ====
Chains     Clock           Flops                                          Length  Run
=========  ==============  =============================================  ======  ====
0 to 5     ``clk``         tile ``t`` is chain ``t``                      670     013
6 to 9     ``clk``         the top's ``clk`` flops, by location           661     013
10         ``clk``         the top's ``clk`` flops, by location           658     013
11         ``fabric_clk``  FIFO storage, write pointer, read-pointer      544     013
                           synchronizer, fabric-side flags
=========  ==============  =============================================  ======  ====

The lengths were traced on the final netlists. The top's chains are stitched
by location, so chains 6 to 11 change with the placement. At 40 ns a load of
the longest chain takes 26.8 us.

``test_mode`` must be high for the whole of a scan test, in shift and in
capture. It opens every clock gate and passes ``rst_n`` and ``fabric_rst_n``
straight to every register's reset. ``scan_en`` selects shift. In functional
use both are held low.

Scan capture
------------

In capture ``scan_en`` is low and ``test_mode`` stays high, so every clock
gate is open and the raw resets drive the registers' resets. The capture
mode is timed with both clocks at 40 ns, the shift period.

Each capture pattern must pulse exactly one of ``clk`` and ``fabric_clk``,
and the other clock must stay low until shifting resumes. The two trees are
balanced separately, and the ``fabric_clk`` tree is much shorter than the
``clk`` tree. At a common edge the FIFO's write pointer would change before
the first stage of its synchronizer in ``clk`` had sampled it, and hold
would fail there. With one clock a pattern the other domain keeps the state
that was shifted in, so no path between the clocks is launched and captured
by the same pulse. The paths between them therefore keep their functional
treatment in capture, a bound of one compute period and no hold check. A
fault on such a path is still tested, by a pattern that pulses only the
capturing clock. For example, a ``clk`` pattern captures the write pointer
that was shifted into the ``fabric_clk`` flops.

The capture constraints also assume the following:

* ``scan_en`` and ``test_mode`` change only while both clocks are stopped,
  at least one period before the next edge, because every mode holds them
  by case analysis.
* ``rst_n`` and ``fabric_rst_n`` are held high around every capture pulse.
  They keep the bound of their functional use and have no removal check. A
  pattern that tests a reset pulses it with both clocks stopped and changes
  it at least 10 ns away from any clock edge at the pins.
* The edge ports keep their budgets (see Ports and budgets), because in
  capture they still face the neighbours' scan flops on the same tester
  clock.
* The scan ports get 10.0 ns in and out, as in shift, because they run to
  the chip's test pins and the tester.

Capture at the functional clock (at-speed test) is not timed.

Timing models
-------------

The Liberty views carry the block's clock tree in their arcs. Their setup
and hold arcs include the 5% derate on cells and nets that the block was
closed with (0.95 early, 1.05 late), but their clock-to-output arcs do not,
so the chip must derate the output arcs like its own cells. For example,
``act_valid`` follows ``clk`` by 3.234 to 3.492 ns in the slow model and by
1.383 to 1.495 ns in the fast one, at an input slew of 0.15 ns and a load of
10 fF (run 013). The view check found these figures equal to the routed
top's own timing without derate.

The views were written from the functional constraints with the test pins
free, so ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` have arcs of
the shift paths as well. Path exceptions between ``clk`` and ``fabric_clk``
are left out of the views, which is harmless because they bound only paths
between registers inside the block. ``make check-views`` holds the LEF,
Liberty and netlists to the layouts, and the top's Liberty to the routed top's
own timing as described below.

The top's models hold over the range that a chip is expected to use: clock
and input slews of 0.05 to 0.5 ns at the pins, or the specification's driver
(``sg13g2_buf_4``) with 0.05 to 0.5 ns at its input, and output loads of 5 to
50 fF. At each corner the view check times the routed top and the model,
the model as an instance in a small chip netlist, with four clock slews
(0.05, 0.15, 0.3 and 0.5 ns) against the same four input slews at the pins,
four at the driver's input and four loads (5, 10, 25 and 50 fF), and
compares every arc. A model may be pessimistic, by up to 0.2 ns on setup and
hold and 0.025 ns on clock-to-output, but never optimistic by more than
0.005 ns, which covers the interpolation between its table points.

The models as the layout tool writes them are optimistic on the long inputs,
for two reasons. The writer takes the delay of the wire from an input pin to
its first cell at a step, while the timer lets that delay grow toward the
wire's Elmore delay as the slew grows, so setup comes out short at large
slews. A chip's timer also loads its driver with the pin's whole
capacitance, up to 0.38 pF here (``wgt_data[0]``), where the routed top
shields part of it behind the wire's resistance. The data then arrives later
in the chip's view, so hold comes out short behind the driver and setup
pessimistic. The hand-off therefore moves every setup, hold and
clock-to-output table by its own largest shortfall over the range, measured
against the routed top when the views are written, and a comment in the
file gives each table's margin. The margins reach 0.064 ns on setup and
0.130 ns on hold at the slow corner, and 0.003 ns on clock-to-output.

The errors over the range, model less routed top, are below for the views of
release 1.0. A negative error is optimistic.

===============  ======  ===================  ===================
Arcs             Corner  As written (ns)      Handed off (ns)
===============  ======  ===================  ===================
setup            slow    -0.064 to +0.098     0.000 to +0.162
setup            fast    -0.058 to +0.048     0.000 to +0.105
hold             slow    -0.130 to +0.006     0.000 to +0.131
hold             fast    -0.056 to +0.002     0.000 to +0.058
clock-to-output  slow    -0.002 to +0.005     0.000 to +0.005
clock-to-output  fast    -0.002 to +0.002     0.000 to +0.003
===============  ======  ===================  ===================

Between the check's points, and down to slews of 0.02 ns and no load, the
handed-off models were at most 0.0005 ns optimistic. Outside the range they
are not safe. Behind a weaker driver the hold margins fall short on the long
inputs, by up to 0.031 ns behind ``sg13g2_buf_2`` and 0.055 ns behind
``sg13g2_buf_1``, while stronger drivers (``sg13g2_buf_8`` and
``sg13g2_buf_16``) were covered. At a pin slew of 1.0 ns setup was up to
0.026 ns optimistic, and at a load of 200 fF an early clock-to-output
0.009 ns.

Hand-off views
--------------

``make handoff`` collects the views in ``build/handoff``. It builds the top on
the routed tile's views and takes each level's parasitics and netlist from
its sign-off run, so it must follow ``make signoff``, and it stops if that run
read another layout than the one in ``build``. The Target column names the
file whose rule writes the view. The views of release 1.0 were built by its
release run, run 014, from the commit that the release notes name. From
release 1.2 the top's views are those of the error-mask ECO's top (section
Release 1.2 below).

The parasitics come from one extraction of each final layout, with the
capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one.
The SDC files were written out on the final layout with both corners loaded.
Their port budgets refer to a register clock pin near the mean clock arrival
(``-reference_pin``), and they need no other file.

========================  =========================================  =====================  ==========  ==========
File                      Contents                                   Target                 Corner      Mode
========================  =========================================  =====================  ==========  ==========
``ssc_top.gds``           layout of the top, with the six tiles and  ``ssc_top.gds``        \-          \-
                          their SRAMs merged in
``ssc_top.lef``           abstract, with antenna data on the pins    ``ssc_top.lef``        \-          \-
``ssc_top.v``             sign-off's netlist of the final layout,    ``ssc_top.gds``        \-          \-
                          which matches its SPEF
``ssc_top_lvs.v``         netlist with supply pins, for the chip's   ``ssc_top_lvs.v``      \-          \-
                          LVS
``ssc_top_synth.v``       synthesized netlist                        ``ssc_top_synth.v``    \-          \-
``ssc_top_slow.lib``      timing model                               ``ssc_top_slow.lib``   slow        func, test
                                                                                                        pins free
``ssc_top_fast.lib``      timing model                               ``ssc_top_fast.lib``   fast        func, test
                                                                                                        pins free
``ssc_top_slow.spef``     parasitics                                 ``ssc_top.gds``        slow        \-
``ssc_top_fast.spef``     parasitics                                 ``ssc_top.gds``        fast        \-
``ssc_top_func.sdc``      constraints                                ``ssc_top_func.sdc``   slow, fast  func
``ssc_top_shift.sdc``     constraints                                ``ssc_top_shift.sdc``  slow, fast  shift
``ssc_top_capture.sdc``   constraints                                ``ssc_top.gds``        slow, fast  capture
``ssc_tile.gds``          layout of the tile, with its SRAM          ``ssc_tile.lef``       \-          \-
``ssc_tile.lef``          abstract                                   ``ssc_tile.lef``       \-          \-
``ssc_tile.v``            sign-off's netlist of the final layout,    ``ssc_tile.lef``       \-          \-
                          which matches its SPEF
``ssc_tile_lvs.v``        netlist with supply pins                   ``ssc_tile_lvs.v``     \-          \-
``ssc_tile_synth.v``      synthesized netlist                        ``ssc_tile_synth.v``   \-          \-
``ssc_tile_slow.lib``     timing model                               ``ssc_tile.lef``       slow        func, test
                                                                                                        pins free
``ssc_tile_typ.lib``      timing model                               ``ssc_tile.lef``       typical     func, test
                                                                                                        pins free
``ssc_tile_fast.lib``     timing model                               ``ssc_tile.lef``       fast        func, test
                                                                                                        pins free
``ssc_tile_slow.spef``    parasitics                                 ``ssc_tile.lef``       slow        \-
``ssc_tile_fast.spef``    parasitics                                 ``ssc_tile.lef``       fast        \-
========================  =========================================  =====================  ==========  ==========

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C for the cells and -55 C for the SRAM). The tile's views are
needed only where the chip opens the top's hierarchy.

Speed grades
------------

The block comes in two speed grades from the same RTL: 115 MHz (8.695 ns,
release 1.0) and 135 MHz (7.407 ns). The 135 MHz grade is a drop-in. Both
levels have the same outline, the same pins on the same layers at the same
places and the same bump array, and the port budgets, the cycle counts
(112 cycles of latency, at most 1,150 cycles of occupancy) and the resets'
minimum lengths are the same. ``make GRADE=135 handoff`` writes the faster
grade's views into ``build/grade135/handoff``. What differs is below, from
the sign-off runs and the flat timing check of each grade of releases 1.0
and 1.1 (runs 014 to 018). Section Release 1.3 gives both grades' figures
of the gated layouts.

=============================  ======================  ======================
Figure                         115 MHz                 135 MHz
=============================  ======================  ======================
``clk`` period in func         8.695 ns                7.407 ns
crossing and reset bounds      8.695 ns                7.407 ns
``clk`` insertion, slow        2.359 ns                2.413 ns
``clk`` insertion, fast        1.036 ns                1.072 ns
``clk`` skew, every sink       0.203 ns slow           0.269 ns slow
``fabric_clk`` insertion,      0.955 ns                0.949 ns
slow
``fabric_clk`` insertion,      0.432 ns                0.432 ns
fast
``fabric_clk`` skew            0.022 ns slow           0.032 ns slow
power, sustained workload      39.6 mW at 100 kHz      43.6 mW at 117 kHz
IR drop, tile / top            0.024% / 0.109%         0.027% / 0.122%
=============================  ======================  ======================

The chip must balance its ``fabric_clk`` tree against the insertion above,
as it does for ``clk``, so that the crossbar's registers and the FIFO's
write side stay within the 8.0 ns refill budget. Both clocks' insertion is
the latest arrival at a register of that clock, with the 5% late derate.

The Liberty views and the SDC differ as well. The 135 MHz grade's SDC
declares ``clk`` at 7.407 ns, with the same 0.261 ns of setup uncertainty,
and bounds the crossings and the raw resets to 7.407 ns. Its models carry
the faster grade's clock tree and margins, so they must not be mixed with
the 115 MHz views. The test cases of the testbench pace their samples in
compute cycles, so the 135 MHz power was taken at 117 kHz and is an upper
bound for 100 kHz.

Release 1.2: the error-mask ECO
-------------------------------

Release 1.2 changes the error clear: header bits 3:0 of an error-clear
packet now select the flags of ``stat_error`` that it clears, and a mask of
zero clears all four as before (interface specification, section Errors).
The fabric software should read ``stat_error`` and send a clear with the
flags that it read, so that a flag that is set in between is kept. A fabric
that sends the mask as zero sees the behaviour of releases 1.0 and 1.1.

The change was made as a functional ECO on the routed, signed-off top of
each grade (plan, section Error-mask ECO). The block has no spare cells, so
the ECO added about 360 new cells in the spine beside the decoder and
removed 15 or 16, and it is not a metal-only change:

* The top's GDS changes on every layer, the base layers included. The chip
  must take the new ``ssc_top.gds`` on all masks and run its DRC and LVS
  again.
* The top's abstract is unchanged. ``make check-eco-abstract`` (at release
  1.2's commit) holds the ECO top's LEF equal to one written from the
  released top in size and in
  every pin's name, direction, layer and shape, and the pin table and the
  bump array are those of release 1.0. A chip floorplan built on release
  1.0 or 1.1 stays valid.
* The top's netlists, SPEF, Liberty models and SDC files are new, written
  from the ECO's layout in the same way as before. The ports, budgets,
  modes and clocks are the same, and the models differ from 1.1's by a
  few picoseconds (figures below).
* The tile is not touched. Its GDS, LEF, Liberty, netlists and SPEF are
  those of releases 1.0 (115 MHz) and 1.1 (135 MHz).
* The scan chains, their lengths and the clock tree's cells and sinks are
  unchanged, so scan patterns need only be generated again for the new
  netlist's logic.

At release 1.2's commit, ``make handoff`` and ``make GRADE=135 handoff``
write the views of the ECO's top, and ``TOP_SHIPPED=released`` selects the
released top of the grade instead. From release 1.3 the change is in the
RTL, and ``make handoff`` writes the views of the new layouts.

The figures below are from the sign-off runs and the flat timing check of
the ECO's tops (run 020). Setup is at the slow corner and hold at the fast
corner.

==============================  =====================  =====================
Figure, ECO top                 115 MHz                135 MHz
==============================  =====================  =====================
setup, top / flat               +0.585 / +0.586 ns     +0.168 / +0.159 ns
hold, top / flat                +0.099 / +0.023 ns     +0.046 / +0.041 ns
``clk`` insertion, slow         2.366 ns (1.0: 2.359)  2.421 ns (1.1: 2.413)
``clk`` skew, every sink        0.205 ns slow          0.269 ns slow
``fabric_clk`` insertion, slow  0.965 ns (1.0: 0.955)  0.953 ns (1.1: 0.949)
power, sustained workload       39.7 mW at 100 kHz     43.6 mW at 117 kHz
IR drop, top                    0.109%                 0.123%
==============================  =====================  =====================

Release 1.3: clock gating
-------------------------

Release 1.3 puts most of the top's registers and each tile's refill write
register behind clock gates (plan, section Power). The interface, the cycle
timing, the outline, the pins, the pin order and the bump array are those of
release 1.2, so a chip floorplan built on release 1.0, 1.1 or 1.2 stays
valid. What changes for the chip:

* Both levels are new layouts in both grades. The chip takes the new
  ``ssc_top.gds`` and ``ssc_tile.gds`` on every layer and runs its DRC and
  LVS again.
* The abstracts are those of release 1.2. ``make check-released-views``
  holds both levels' LEFs equal to release 1.2's in size and in every pin's
  name, direction, layer and shape (``checks/released/``).
* The netlists, SPEF, Liberty models and SDC files are new, written from the
  new layouts in the same way as before, and the models' arcs differ from
  release 1.2's (figures below).
* ``fabric_clk`` reaches its registers later than before, because the FIFO's
  word gates and their trees set the latest branch and the write side's
  other registers are padded to it. The chip must balance its
  ``fabric_clk`` tree against the new insertion.
* The scan chains keep their clocks and order by placement, but their
  lengths and members follow the new layout, so scan patterns must be
  generated again. In capture ``test_mode`` holds every gate open, so the
  patterns do not observe the gates' enables.
* The power on the sustained workload falls by about a quarter, and the IR
  drop with it.

The figures below are from the sign-off runs and the flat timing check of
release 1.3 (runs 023 and 024), with release 1.2's in parentheses. Setup is
at the slow corner and hold at the fast corner. The clock-to-output figures
are the routed top's own, at an input slew of 0.15 ns and a load of 10 fF,
without derate.

==============================  =========================  =========================
Figure                          115 MHz                    135 MHz
==============================  =========================  =========================
setup, top / flat               +1.022 / +1.029 ns         +0.243 / +0.149 ns
hold, top / flat                +0.082 / +0.066 ns         +0.071 / +0.059 ns
``clk`` insertion, slow         2.660 ns (2.366)           2.729 ns (2.421)
``clk`` insertion, fast         1.157 ns (1.038)           1.201 ns (1.075)
``clk`` skew, every sink        0.257 ns slow (0.205)      0.382 ns slow (0.269)
``fabric_clk`` insertion, slow  1.373 ns (0.965)           1.709 ns (0.953)
``fabric_clk`` insertion, fast  0.611 ns (0.433)           0.746 ns (0.434)
``fabric_clk`` skew             0.217 ns slow              0.283 ns slow
``act_valid`` after ``clk``,    4.191 / 1.673 ns           4.263 / 1.709 ns
slow / fast                     (3.386 / 1.440)            (3.524 / 1.512)
``refill_ready`` after          3.714 / 1.432 ns           3.834 / 1.503 ns
``fabric_clk``, slow / fast     (3.123 / 1.204)            (2.369 / 0.973)
power, sustained workload       29.35 mW at 100 kHz        32.90 mW at 117 kHz
                                (39.66)                    (43.62)
power of one tile               3.769 mW (4.447)           4.179 mW (4.817)
IR drop, tile / top             0.024% / 0.090%            0.025% / 0.106%
==============================  =========================  =========================


Release 1.4: spare cells and the map re-send ECO
------------------------------------------------

Release 1.4 accepts a map write that repeats the valid map of its bank slot
for slot, even while the bank is in use, and raises no flag for it
(interface specification, sections Slots, maps and validity and Errors). A
fabric whose sender has been reset can therefore send the maps of both
banks again, and its software no longer has to tell flag 2 or 3 from such a
re-send apart from a real fault. Release 1.3 drops the re-send into a bank
in use with flag 2 and one with a stale slot with flag 3. Every other map
write, packet, flag, latency and occupancy is as in release 1.3.

Both levels of both grades carry spare cells from this release on: clusters
of 21 gates, two antenna diodes and a scan flop, eight clusters in each
tile and 18 along the top's spine (plan, section Spare cells and metal-only
ECO). The re-send rule was made as a metal-only ECO on 40 to 43 of the top's
spares, and the ECO's top ships. What changes for the chip:

* Both levels are new layouts against release 1.3, since the spares are
  placed with the rest. The chip takes the new ``ssc_tile.gds`` and
  ``ssc_top.gds`` on every layer once.
* Between the base top and the shipped ECO top only metal and via masks
  change. ``make eco-masks`` compares the two GDS files layer by layer (each
  cell's own shapes and its instances, so that a via counts on the layers
  that it holds):

  ==========================================  ====================  ====================
  Layer                                       115 MHz               135 MHz
  ==========================================  ====================  ====================
  Activ, GatPoly, Cont, NWell, pSD and the    unchanged             unchanged
  other cell layers
  Metal1 (via landings only) and Via1         changed, 139 vias     changed, 142 vias
  Metal2, Via2                                changed               changed
  Metal3, Via3                                changed               changed
  Metal4, Via4                                changed               changed
  Metal5                                      changed               changed
  TopVia1, TopMetal1, TopVia2, TopMetal2      unchanged             unchanged
  ==========================================  ====================  ====================

  No cell instance differs. A later metal-only fix on this base can use
  the remaining spares in the same way.
* The abstracts of both levels are those of release 1.3 (and so of 1.2), in
  size and in every pin's name, direction, layer and shape (``make
  check-released-views``). The pin table and the bump array are unchanged.
* The top's netlists, SPEF, Liberty models and SDC files are new, written
  from the ECO's layout. ``make handoff`` writes the ECO top's views, and
  ``make handoff CHECKED_TOP=base`` those of the base top under
  ``build/handoff_base``.
* The spare cells are in the netlists. Their inputs are tied low, their
  outputs are open, and the spare scan flops are on no chain, so the chains
  have release 1.3's order and lengths. The flops' clock pins are on
  ``clk``, so they are sinks of the tile's and the top's trees.
* Scan capture observes the clock gates' enables only where a cone cell
  also feeds a register: 1 cell in a tile and 8 in the top are covered only
  by the testbench (``make enable-cones``, release notes).

The figures below are from the sign-off runs and the flat timing check of
the shipped ECO tops (runs 025 and 026), with release 1.3's in parentheses.
Setup is at the slow corner and hold at the fast corner. The
clock-to-output figures are the routed top's own, at an input slew of
0.15 ns and a load of 10 fF, without derate.

==============================  =========================  =========================
Figure                          115 MHz                    135 MHz
==============================  =========================  =========================
setup, top / flat               +0.537 / +0.569 ns         +0.155 / +0.140 ns
hold, top / flat                +0.085 / +0.066 ns         +0.062 / +0.013 ns
``clk`` insertion, slow         2.566 ns (2.660)           2.769 ns (2.729)
``clk`` insertion, fast         1.126 ns (1.157)           1.218 ns (1.201)
``clk`` skew, every sink        0.214 ns slow (0.257)      0.430 ns slow (0.382)
``fabric_clk`` insertion, slow  1.293 ns (1.373)           1.492 ns (1.709)
``fabric_clk`` insertion, fast  0.571 ns (0.611)           0.663 ns (0.746)
``act_valid`` after ``clk``,    3.826 / 1.620 ns           4.078 / 1.690 ns
slow / fast                     (4.191 / 1.673)            (4.263 / 1.709)
``refill_ready`` after          3.129 / 1.250 ns           2.661 / 1.142 ns
``fabric_clk``, slow / fast     (3.714 / 1.432)            (3.834 / 1.503)
power, sustained workload       30.94 mW at 100 kHz        34.55 mW at 117 kHz
                                (29.35)                    (32.90)
power of one tile               4.044 mW (3.769)           4.428 mW (4.179)
IR drop, tile / top             0.025% / 0.129%            0.029% / 0.118%
==============================  =========================  =========================

The power rose by 1.6 mW at both grades, almost all of it in the tiles'
clock trees, which now reach the eight spare flops of each tile.

Release 1.5: the row derivative
-------------------------------

Release 1.5 adds a second top level, ``ssc_top_row``, for a chip that has
room for the engine only in a strip along its edge, at most 740 um high.
It holds the same six released 115 MHz tiles in one row and the top's own
logic in a spine along the row's north side (plan, section Row
derivative). Its function is release 1.4's, map re-send included, laid out
from the RTL with that change applied, and it exists at 115 MHz only. The
two-row top of releases 1.0 to 1.4 is unchanged and stays the product for
chips with room for its outline. The derivative is not a drop-in for it:
its outline, pins and bumps are its own.

The macro keeps the module name ``ssc_top``, so a chip uses one of the two
tops, not both. ``make handoff TOP_LAYOUT=row`` writes its views into
``build/handoff_row``, with the same files as the two-row top (section
Hand-off views). The tile's views, GDS and netlist are release 1.4's
115 MHz tile, unchanged: ``make check-released-views TOP_LAYOUT=row``
compares its abstract with the released one.

Outline and pins
~~~~~~~~~~~~~~~~

The outline is 5,537.60 x 737.10 um (4.08 mm2), origin at the southwest
corner. The tiles stand R0 on the south edge at x = 29.76 um and every
919.20 um after it, with their pins facing north, and the spine runs from
y = 563.22 um to the north edge. Every pin is listed in Bellingham-SSC row
derivative pins (``doc/pins_row.rst``), which ``make pin-table
TOP_LAYOUT=row`` writes from the final layout and ``make check-pin-table
TOP_LAYOUT=row`` compares with it.

==========================================  =====  ==============================================
Pins                                        Edge   Where
==========================================  =====  ==============================================
``sens_``, ``wgt_``, ``rst_n``              west   y = 621 to 677 um, at the spine's height
``act_``, ``stat_error``                    east   y = 625 to 662 um, at the spine's height
``refill_``, ``fabric_clk``,                north  x = 2,768 to 2,799 um, above the middle of the
``fabric_rst_n``                                   row
``scan_in``, ``scan_out``, ``scan_en``,     north  x = 2,801 to 2,821 um, beside the refill pins
``test_mode``
``clk``                                     south  x = 1.92 um, at the southwest corner
==========================================  =====  ==============================================

The scan and test pins are on the north edge, not on the south edge as in
the two-row top, so that the chains start in the middle of the row. The
port budgets, the drivers and loads, and the resets' bounds are those of
the two-row top (section Ports and budgets).

Bumps
~~~~~

The grid is the two-row top's, with TopMetal2 straps as the supply pins:
VSS centred at y = 18.78 um and VDD at y = 48.78 um, every 60 um, twelve
of each. The bumps follow the same rule: VDD on every third VDD strap
from y = 108.78 um (4 rows) and VSS on every third VSS strap from
y = 198.78 um (3 rows), every 180 um along x from x = 90 um (VDD) and
x = 180 um (VSS). That is 124 VDD and 90 VSS bumps, which
``signoff/ssc_top_row_bumps.toml`` lists and sign-off feeds its IR
analysis at.

Clocks
~~~~~~

``clk`` enters at the southwest corner and runs up the west margin and
along the spine to the middle of the row, from where one line serves the
three tiles on each side and a tree serves the top's registers. The chip
balances its clock against the insertion below. ``fabric_clk`` enters
above the FIFO in the middle of the north edge and reaches it directly.

The figures are the flat timing check's on the final layout (run 029),
through the hierarchy, with the two-row ECO top's of release 1.4 beside
them:

==============================  ===================  ===================
Figure                          Row derivative       Two-row ECO top
==============================  ===================  ===================
``clk`` insertion, slow / fast  3.429 / 1.571 ns     2.566 / 1.126 ns
``clk`` skew, every sink, slow  0.299 ns             0.214 ns
skew shares, slow: tile, top,   0.117, 0.136,        0.117, 0.124,
tile pins                       0.042 ns             0.052 ns
``fabric_clk`` insertion,       1.407 / 0.558 ns     1.293 / 0.571 ns
slow / fast
``fabric_clk`` skew, slow       0.353 ns             n/a
==============================  ===================  ===================

What differs from the two-row top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The outline (5,537.60 x 737.10 um against 2,818.80 x 1,409.40 um), the
  pins, the bump array and every view of the top are new. The tile is the
  same.
* The scan and test pins are on the north edge. The chains through the
  tiles are as before, and the top's six chains are stitched again by
  location, in the same lengths (661, 661, 661, 661, 658 and 544 flops).
* The function is release 1.4's, laid out directly from the patched RTL.
  The spare clusters (23 along the spine) are all free.
* The clock insertion is 3.429 ns at the slow corner, against 2.566 ns
  for the two-row top, because the trunk runs to the middle of a 5.5 mm row
  before it turns to the tiles.
* The power on the sustained workload is 33.36 mW against 30.94 mW.

Release 1.6: the 12-slot derivative
-----------------------------------

Release 1.6 adds a derivative for a chip that needs the engine to hold more
of the grid around the stage: twelve grid-point slots a tile instead of
six, so that the fabric can load the grid points of the next crossings well
ahead while four stay in use (interface specification, section 12-slot
derivative). Each tile's 512x64 SRAM becomes a 1024x64. The levels have
names of their own, ``ssc_tile_12slot`` (six instances) and
``ssc_top_12slot``, so that their views can stand in one library with the
released products'. It runs at 115 MHz only and keeps the two-row outline's
plan: two rows of three tiles and the spine between them (plan, section
12-slot derivative). The released two-row top and row top are unchanged,
and both keep the module name ``ssc_top``, so a chip still uses one of
those two.

``make handoff SLOTS=12`` writes the derivative's views into
``build/12slot/handoff``: the same set as the two-row top's (section
Hand-off views), named after the new levels.

Outline and pins
~~~~~~~~~~~~~~~~

The outline is 3,239.28 x 1,619.64 um (5.25 mm2), origin at the southwest
corner. The tiles are 1,049.76 x 680.40 um, at x = 29.76, 1,109.28 and
2,188.80 um, the lower row R0 on the south edge and the upper row MX at
y = 910.98 um, so both rows face the spine between y = 680.40 and
910.98 um. Every pin is listed in Bellingham-SSC 12-slot derivative pins
(``doc/pins_12slot.rst``), which ``make pin-table SLOTS=12`` writes from
the final layout and ``make check-pin-table SLOTS=12`` compares with it.

==========================================  =====  ==============================================
Pins                                        Edge   Where
==========================================  =====  ==============================================
``sens_``, ``wgt_``, ``rst_n``              west   y = 763 to 901 um, at the spine's height
``act_``, ``stat_error``                    east   y = 783 to 854 um, at the spine's height
``refill_``, ``fabric_clk``,                north  x = 1,091 to 1,108 um, above the channel
``fabric_rst_n``                                   between the upper tiles of columns 0 and 1
``scan_in``, ``scan_out``, ``scan_en``,     south  x = 17 to 30 um, beside the clock
``test_mode``
``clk``                                     south  x = 1.92 um, at the southwest corner
==========================================  =====  ==============================================

The edges are the two-row top's, but the positions are not: the outline is
larger and the pins are placed from the tiles and the spine. The port
budgets, the drivers and loads, and the resets' bounds are those of the
two-row top (section Ports and budgets), at 115 MHz.

Bumps
~~~~~

The grid is the two-row top's, with TopMetal2 straps as the supply pins:
VSS centred at y = 18.78 um and VDD at y = 48.78 um, every 60 um. The bumps
follow the same rule: VDD on every third VDD strap from y = 108.78 um and
VSS on every third VSS strap from y = 198.78 um, every 180 um along x from
x = 90 um (VDD) and x = 180 um (VSS). That is 162 VDD and 136 VSS bumps,
which ``signoff/ssc_top_12slot_bumps.toml`` lists and sign-off feeds its
IR analysis at.

Clocks
~~~~~~

``clk`` enters at the southwest corner and runs up the west margin and
east along the spine, as in the two-row top. ``fabric_clk`` enters above the
refill channel and reaches the FIFO's write side at its foot. The figures
are the flat timing check's on the final layout, through the hierarchy
(run 033):

==============================  ===================  ===================
Figure                          12-slot top          Two-row ECO top
==============================  ===================  ===================
``clk`` insertion, slow / fast  3.291 / 1.435 ns     2.566 / 1.126 ns
``clk`` skew, every sink, slow  0.366 ns             0.214 ns
skew shares, slow: tile, top,   0.174, 0.172,        0.117, 0.124,
tile pins                       0.039 ns             0.052 ns
``fabric_clk`` insertion,       1.813 / 0.779 ns     1.293 / 0.571 ns
slow / fast
==============================  ===================  ===================

What differs from the released products
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The packet fields: bit 55 of a slot refill's header and bits 15, 11, 7
  and 3 of a map write name slots 8 to 15, and slot codes 6 to 11 are
  slots. A fabric that uses only slots 0 to 5 and sends reserved bits as
  zero sees release 1.4's behaviour, but codes 6 and 7 no longer set
  flag 1 (range): codes 12 to 15 do.
* The tile's ``cfg_slot_map`` is 16 bits and its ``wr_addr`` 10 bits.
  Neither is a pin of the top.
* The outline, the pins, the bump array and every view of both levels are
  new, and so are the module names.
* The derivative exists at 115 MHz only, because the 1024x64's read
  (7.33 ns in the slow Liberty) does not fit the 135 MHz grade's period.
* The power on the sustained workload is 33.31 mW in sign-off's figure
  (goal 34.5 mW), against 30.94 mW for the two-row ECO top. With the SRAMs'
  power counted from their accesses it is 46.69 mW (release notes, Known
  weaknesses).

Release 1.7: power on two measures, and the row top's new layout
----------------------------------------------------------------

Sign-off's power figure prices each SRAM's clock by the separate duties of
its enables and so puts a read-heavy SRAM at about a third of the energy
that its accesses take (plan, section Power, Goals on two measures). Every
product's power is therefore given on two measures. The chip's power
budget should take the counted one, which follows the SRAMs' accesses. Both
are at the typical corner (1.20 V, 25 C) on the sustained workload.

==================================  ==============  ===============  ==========
Product                             Sign-off's, mW  Counted SRAMs,   Runs
                                    (goal)          mW (goal)
==================================  ==============  ===============  ==========
two-row top, 115 MHz, 100 kHz       30.94 (33.7)    40.87 (42.157)   027, 038
two-row top, 135 MHz, 117 kHz       34.55 (37.0)    46.05 (46.841)   027, 038
row top, 115 MHz, 100 kHz           31.74 (33.7)    41.68 (42.157)   037, 038
12-slot top, 115 MHz, 100 kHz       33.31 (34.5)    46.69 (46.992)   033, 038
==================================  ==============  ===============  ==========

The first run named made the layout and the second, the release run,
signed it off again from a clean checkout.

The row top of release 1.7 replaces release 1.5's in the same floorplan:
its outline, pins, abstract (checked against release 1.5's) and bump
array are unchanged, and so are the tile and the function. What a chip
sees differently is its clock and its power:

* The clock's insertion through the tiles is 3.816 ns at the slow corner
  and 1.608 ns at the fast one (release 1.5: 3.429 ns slow), within the
  5.9 ns limit. The chip's tree takes the top's latency from the new
  Liberty views (``make handoff TOP_LAYOUT=row``), not from release 1.5's.
* The ports' timing differs by the new layout's buffers: take every arc
  from the new views.
* The power is 31.74 mW on sign-off's measure and 41.68 mW with the counted
  SRAMs (release 1.5: 33.36 and 43.30 mW).

Release 1.8: the row at 135 MHz
-------------------------------

The row derivative now comes in both grades. The row at 135 MHz has the
same outline, pins on the same layers at the same places, bump array,
abstract and function as the row at 115 MHz, so it drops into the same
floorplan. ``make handoff GRADE=135 TOP_LAYOUT=row`` writes its views into
``build/grade135/handoff_row``. Release 1.8 also lays the row at 115 MHz
out again, with the same outline, pins and function as release 1.7's row:
a chip takes its new views in place of release 1.7's.

What differs from the row at 115 MHz, from the row runs of release 1.8
(runs 041 and 042):

=====================================  ======================  ======================
Figure                                 Row, 115 MHz            Row, 135 MHz
=====================================  ======================  ======================
tile inside                            the 115 MHz tile        the 135 MHz tile
``clk`` period in func                 8.695 ns                7.407 ns
``clk`` insertion, slow / fast         4.017 / 1.674 ns        4.366 / 1.804 ns
``clk`` skew, every sink, slow         0.247 ns                0.367 ns
power, sign-off's measure              31.79 mW at 100 kHz     35.31 mW at 117 kHz
power, counted SRAMs                   41.72 mW                46.80 mW
IR drop, top                           0.113%                  0.144%
=====================================  ======================  ======================

* The tile's views are the 135 MHz tile's, with its own clock tree and
  margins. Neither the tile views nor the top views of the two grades may
  be mixed.
* The chip's tree takes the top's latency from the grade's own Liberty
  views. Both grades' insertion is within the 5.9 ns limit.
* The ports have the same budgets in both grades, but the 135 MHz views
  carry their own arcs and a 7.407 ns clock: take every arc from them.
* The power is at the typical corner on the sustained workload. The
  chip's power budget should take the counted figure.

Not checked
-----------

* Metal density and fill, at both levels.
* Crosstalk delay and noise, and current density in the grid and the bumps.
* Capture at the functional clock (at-speed test), which no mode times,
  and reset removal in the test modes.
* A chip-level run that reads the top's LEF and timing models.
