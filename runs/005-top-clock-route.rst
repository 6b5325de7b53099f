005: clock trunk, routing and a first sign-off of the top on the placed tile
============================================================================

This run took ``ssc_top`` from its placed database through its own clock
trunk, global and detailed routing, the ECO stage and GDS, with the tiles
still timed by the abstract of the placed tile. It decided the structure of
the clock tree, the routing settings and the way the ECO stage reads its
parasitics, and a partial sign-off showed what the placed abstract could not
answer. Every figure that involves a tile is an estimate.

Commands::

    make final-top
    signoff run signoff/ssc_top.toml --only slack,clocks,electrical \
      -D tile_views=build/ssc_top/abstract --out build/signoff/top_timing

Until the tile's GDS existed the top's GDS was written with the tiles empty
(``GDS_ALLOW_EMPTY``). From the placed database to GDS the flow took about
two minutes on six threads, of which detailed routing took 4 s.

Clock tree
----------

``flow/ssc_top/clock_trunk.tcl`` builds the trunk before the tree builder
runs. A root buffer sits in the west margin one row above the ``clk`` pin,
and a line of ``sg13g2_buf_16`` climbs the margin to the middle of the spine
and runs east along it, with a node at each tile column. Each tile clock pin
gets its own tap on the spine's edge next to it. The top's registers hang
from a binary tree along the spine, which starts at the middle column's
node and splits down to eight slices of 382 um, so every tap lies the same
way from the root. The four clock gates get taps of their own from the
tree's root, because the operand buffers behind two of them hold 960
registers each. ``fabric_clk`` has a line of its own down the refill
channel to a tap at the FIFO's write side. The tree builder then builds
the 11 leaf trees below the taps (``-clk_nets``), with at most 8 sinks a
buffer.

``flow/ssc_top/balance_tree.tcl`` then evens out the branches. A tile's
branch counts with the tile's own insertion delay from its slow view, and
each early branch gets buffers until it lies within half a buffer of the
latest. The first version took 71 buffers and overshot, because a single
pad can move a branch by 70 to 160 ps. With each pad sized for the nearest
landing and the gate taps moved up to the tree's root, it took 36::

    [INFO FLW-0947] 36 pad buffers behind the taps of clk
    [INFO FLW-0948] top registers of clk within 0.108 ns at the slow corner, latest branch 2.188 ns

Routing
-------

With the tracks put on the cells' grid (0.48 um for the vertical layers and
0.42 um for the horizontal ones, where the platform swaps the two), the
first global route ended with 408 gcell edges over their adjusted capacity
by 691 tracks, all in the refill channel and the north margin, though none
was over its tracks. 557 of the 691 tracks were on Metal2.
The Metal2 reserve of 0.65 for pin access had been set for the whole die,
although the channel holds only the 69 refill wires and a few repeaters.
The reserve now applies to the spine alone as a region, and the rest of the
die keeps 0.15. A first try with the spine split in three regions, to leave
the channel's mouth out, put a column of overflow on the line where two
regions met, because touching regions cut their common gcell edges twice.
The spine is now one region, which stops 20 um short of the upper tiles.
The adjustments also moved from ``FASTROUTE_TCL`` to the hook before global
routing, so that the placer no longer inflates cells for them.

=====================================  ===========================  =========================
Global route                           Over the adjusted capacity   Over the tracks
=====================================  ===========================  =========================
reserve over the whole die             691 tracks on 408 edges      none
three spine regions                    14 tracks on 10 edges        none
one spine region                       1 to 3 tracks on 1 to 3      none
                                       edges
=====================================  ===========================  =========================

Detailed routing ended with no violations. It found 113 antenna violations,
which its repair cleared with jumpers and diodes. Before global routing,
``tile_antennas.tcl`` had put 1,032 diodes at the tile inputs and 295 at the
gates that the tiles drive.

ECO stage
---------

The ECO script first read 0.12 ns of hold violation, repaired nothing and
then reported 1.5 ns less setup slack after an unchanged route. Both
readings were wrong. The router's extraction reaches the timer only through
a SPEF file, as the router's log says, so the script had timed without
wires. It now
writes and reads a SPEF after each extraction, reads it again after the
incremental route starts, and writes the database before the last
extraction. On the routed database it then read 1.145 ns of setup and
0.100 ns of hold, with nothing to repair.

Partial sign-off
----------------

==========================  ===============  ===========================
Item                        Figure           Verdict
==========================  ===============  ===========================
setup, slow                 +1.885 ns        met
hold, fast                  +0.102 ns        met
latency, skew of ``clk``    2.05 ns, 0.105   met
pulse width at tile clock   -10.905 ns       failed
slew at tile clock pins     1.103 ns         failed, limit 0.595 ns
port buffers                2 ports          failed
==========================  ===============  ===========================

The pulse width and slew failures came from the placed abstract, which
gives the tile's ``clk`` a minimum pulse width of 13.96 ns and lumps the
whole clock net into a pin capacitance of 0.34 pF. The routed tile's views
give 0.46 ns and 28 fF, and the next run took those. ``refill_valid`` and
``fabric_rst_n`` had lost their port buffers to repair, which takes out
buffers that gain no time. ``post_cts.tcl`` now gives every port that has
lost its buffer a new one and keeps all port buffers under dont_touch.

Open
----

The tiles were timed by the placed tile's abstract, and the top's GDS had
no tile layout in it, so no DRC, LVS or IR analysis was run here.
