Bellingham-SSC integration notes
================================

Bellingham-SSC is delivered as one hard block, ``ssc_top``, which holds six
instances of the hardened tile ``ssc_tile``. The planned outline is about
3,060 x 1,530 um and is corrected after trial synthesis (plan, section
Floorplan). The block sits between the sensor-interface block on its west
edge and the amplifier-interface block on its east edge. The refill stream
comes in on the north edge from the fabric crossbar, and the compute clock
enters at the southwest corner.

Ports
-----

The ports, their clocks and their edges are listed in the interface
specification (section Top ports). The block is timed against the following
external budgets, which the neighbours and the chip's wiring must meet. An
input delay is the time after the clock edge at which the input settles at
the pin. An output delay is the time that the outside needs after the pin,
including the setup of the register that captures it.

===============  ==============  ===========  ============
Interface        Clock           Inputs       Outputs
===============  ==============  ===========  ============
``sens_``        ``clk``         3.5 ns       3.9 ns
``wgt_``         ``clk``         3.5 ns       3.9 ns
``act_``         ``clk``         3.5 ns       3.9 ns
``stat_error``   ``clk``                      3.9 ns
``refill_``      ``fabric_clk``  8.0 ns       8.0 ns
===============  ==============  ===========  ============

The handshake signals take the budget of their direction. ``sens_ready`` and
``wgt_ready`` are outputs at 3.9 ns, and ``act_ready`` is an input at 3.5 ns.
``refill_ready`` gets 8.0 ns, because it crosses the die to the fabric
crossbar like the data. The sensor, weight and actuator budgets assume that
the neighbours are placed against the block's edges. The block's inputs are
constrained as driven by ``sg13g2_buf_4`` and its outputs as loaded by 10 fF
(plan, section Timing budgets). A neighbour further away must buffer its side
of the wire to keep within these figures.

Samples
-------

The sensor and weight streams are independent, but the weights of a sample
must arrive no later than its last sensor word. The latency bound of 120
cycles counts from the last sensor word, and a sample whose weights come
later starts only after its last weight word. Its latency then grows by the
delay. For example, weights that finish 10 cycles after the last sensor word
make that sample's latency 10 cycles longer.

``wgt_bank`` is read with the first weight word of each sample and selects
the slot-map bank for the sample. The weight source switches it at the
sample where the stage crosses into a new grid cell, after the fabric has
refilled the new grid points and written the map. A crossing needs about 2.3
sample periods of refill at the full fabric rate (plan, section Memories and
refill).

Resets
------

``rst_n`` must also reset the sensor-interface and amplifier-interface
blocks. The sensor and actuator streams carry no sample framing, so after a
compute reset the engine takes the next sensor word as sensor 0 of a new
sample and the neighbours must do the same. Likewise ``fabric_rst_n`` must
reset the fabric's sender, which then starts with a header.

Both resets may be asserted asynchronously and released at any time, because
the block synchronizes the release in each domain. The minimum lengths are
given in the interface specification (section Resets), and both of their
clock counts must be met. At the functional clocks the fabric clock decides,
with 6 cycles of 16 ns (96 ns) against 70 ns for 8 cycles of ``clk``. Both
clocks must be running while either reset is low, because the block clears
its state in the other domain through synchronizers that count clock edges.

Clocks
------

``clk`` enters at the southwest corner, where its pin is placed. The chip's
clock should come from its clock pad to that corner without crossing the
block. The block's insertion budget of 5.9 ns and skew budget of 0.6 ns count
from this pin. ``fabric_clk`` enters on the north edge above the refill
channel.

The two clocks are asynchronous, and every path between them inside the block
goes through a synchronizer or the refill FIFO. The chip's constraints should
declare the two clocks asynchronous to each other, so that no path between
them is timed at the chip level.

Power
-----

The block's grid uses TopMetal1 and TopMetal2 for power only, and its supply
pins are the TopMetal2 straps. The chip feeds them from its bumps. The static
IR-drop limit of 3% per rail is shared as 1.0% inside a tile and 2.0% at the
top, from the bumps to every cell. That figure holds only for the feed points
that the block was analysed with, so the chip's bumps must land on the
block's TopMetal2 straps at those positions.

Over the block, TopMetal1 and TopMetal2 belong to its grid, and Metal1 to
Metal5 to its signal routing. The chip must not route over the block on any of
these layers. Where a chip-level TopMetal2 line wider than 5 um runs beside one
of the block's straps for more than 50 um, the two must be at least 5 um
apart (the kit's rule TM2.bR).

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

===================  =====================  ==================================================
View                 Levels                 Contents
===================  =====================  ==================================================
GDS                  ``ssc_top``,           layout, the top with the six tiles and the SRAMs
                     ``ssc_tile``           merged in
LEF                  ``ssc_top``,           abstract with outline, pins, obstructions and
                     ``ssc_tile``           supply pins (TopMetal2 at the top, Metal5 in a
                                            tile)
Liberty              ``ssc_top``            timing model at the slow corner (1.08 V, 125 C)
                                            and the fast corner (1.32 V)
Verilog netlist      ``ssc_top``,           gate-level netlist with the scan chains
                     ``ssc_tile``
SPEF                 ``ssc_top``,           extracted parasitics
                     ``ssc_tile``
SDC                  ``ssc_top``            constraints for the ``func`` and ``shift``
                                            modes
===================  =====================  ==================================================

Hand-off files
--------------

``make handoff`` collects the views in ``build/handoff``. It builds the top on
the routed tile's views and takes the parasitics from the sign-off run of each
level, so it must follow ``make signoff``. It stops if that run read another
layout than the one in ``build``.

======================  ================================================================
File                    Contents
======================  ================================================================
``ssc_top.gds``         layout of the top, with the six tiles and their SRAMs merged in
``ssc_top.lef``         abstract of the top, with antenna data on the pins
``ssc_top.v``           final netlist of the top, with six instances of ``ssc_tile``
``ssc_top_slow.lib``    timing model of the top at the slow corner
``ssc_top_fast.lib``    timing model of the top at the fast corner
``ssc_top_slow.spef``   parasitics of the top at the slow corner
``ssc_top_fast.spef``   parasitics of the top at the fast corner
``ssc_top_func.sdc``    constraints of the functional mode
``ssc_top_shift.sdc``   constraints of the scan shift mode
``ssc_tile.gds``        layout of the tile, with its SRAM
``ssc_tile.lef``        abstract of the tile
``ssc_tile.v``          final netlist of the tile
``ssc_tile_slow.lib``   timing model of the tile at the slow corner
``ssc_tile_typ.lib``    timing model of the tile at the typical corner (1.20 V, 25 C)
``ssc_tile_fast.lib``   timing model of the tile at the fast corner
``ssc_tile_slow.spef``  parasitics of the tile at the slow corner
``ssc_tile_fast.spef``  parasitics of the tile at the fast corner
======================  ================================================================

Each timing model was written in a session that had only its own corner's
libraries and parasitics loaded. Its arcs include the block's clock tree but
no on-chip variation, so the chip must derate them like its own cells. For
example, ``act_valid`` follows ``clk`` by 3.57 to 3.81 ns in the slow model
and by 1.43 to 1.55 ns in the fast one, at a sharp clock edge and no load.
The models leave the test pins free, so ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out`` have arcs for the shift mode as well.

The parasitics come from one extraction of the final layout, with the
capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one. The
SDC files were written out on the final layout. Their port budgets refer to a
register clock pin near the mean clock arrival (``-reference_pin``), and they
need no other file.

Scan
----

The block has 12 scan chains on ``scan_in[11:0]`` and ``scan_out[11:0]``,
with ``scan_en`` and ``test_mode``, all on the south edge beside ``clk``.
Chains 0 to 10 shift on ``clk`` and chain 11 on ``fabric_clk``, so the tester
must drive both clock pins. Shift runs at 25 MHz (40 ns) on both. The longest
chain has about 700 flops, which is about 28 us a load (plan, section Scan).

``test_mode`` must be high for the whole of a scan test, in shift and in
capture. It opens every clock gate and gives ``rst_n`` and ``fabric_rst_n``
direct control of every register's reset. ``scan_en`` selects shift. In
functional use both are held low.
